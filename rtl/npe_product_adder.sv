// Sklansky parallel-prefix adder for the multiplier's final sum, modulo 2^WIDTH
module npe_product_adder #(
  parameter int WIDTH = 128
) (
  input logic [WIDTH-1:0] first,
  input logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign propagate_bit = first ^ second;
  assign group_generate[0] = first & second;
  assign group_propagate[0] = propagate_bit;

  // at level k, a bit in the upper half of its 2^(k+1) block joins the top bit of the lower half
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (((b >> k) & 1) == 1) begin : g_join
        localparam int SOURCE = ((b >> k) << k) - 1;
        assign group_generate[k+1][b] = group_generate[k][b] | (group_propagate[k][b] & group_generate[k][SOURCE]);
        assign group_propagate[k+1][b] = group_propagate[k][b] & group_propagate[k][SOURCE];
      end else begin : g_pass
        assign group_generate[k+1][b] = group_generate[k][b];
        assign group_propagate[k+1][b] = group_propagate[k][b];
      end
    end
  end

  // carry into bit b is the group generate of bits b-1 to 0
  assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
