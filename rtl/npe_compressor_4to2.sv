// Row of 4:2 compressors reducing four rows to a sum row and a carry row
module npe_compressor_4to2 #(
  parameter int WIDTH = 128
) (
  input logic [WIDTH-1:0] first,
  input logic [WIDTH-1:0] second,
  input logic [WIDTH-1:0] third,
  input logic [WIDTH-1:0] fourth,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // transfer_out does not depend on transfer_in, so nothing ripples along the row
  logic [WIDTH-1:0] parity;
  logic [WIDTH-2:0] transfer_out;
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-2:0] upper;

  assign transfer_in = {transfer_out, 1'b0};

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    assign parity[b] = (first[b] ^ second[b]) ^ (third[b] ^ fourth[b]);
    assign sum[b] = parity[b] ^ transfer_in[b];
    if (b < WIDTH - 1) begin : g_carry
      assign transfer_out[b] = (first[b] & second[b]) | (third[b] & (first[b] ^ second[b]));
      assign upper[b] = parity[b] ? transfer_in[b] : fourth[b];
    end
  end

  // carries of the top bit fall outside the row and are dropped
  assign carry = {upper, 1'b0};

endmodule
