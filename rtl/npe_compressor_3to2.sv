// Row of full adders reducing three rows to a sum row and a carry row
module npe_compressor_3to2 #(
  parameter int WIDTH = 128
) (
  input logic [WIDTH-1:0] first,
  input logic [WIDTH-1:0] second,
  input logic [WIDTH-1:0] third,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // the carry of the top bit falls outside the row and is dropped
  logic [WIDTH-2:0] majority;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    assign sum[b] = first[b] ^ second[b] ^ third[b];
    if (b < WIDTH - 1) begin : g_carry
      assign majority[b] = (first[b] & second[b]) | (third[b] & (first[b] ^ second[b]));
    end
  end

  assign carry = {majority, 1'b0};

endmodule
