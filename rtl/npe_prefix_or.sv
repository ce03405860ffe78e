// Inclusive prefix OR, Kogge-Stone
module npe_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int LEVELS = (WIDTH > 32) ? 6 : (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : 2;

  logic [WIDTH-1:0] level_value [LEVELS+1];

  always_comb begin
    level_value[0] = data_in;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << l)) begin
          level_value[l+1][i] = level_value[l][i] | level_value[l][i - (1 << l)];
        end else begin
          level_value[l+1][i] = level_value[l][i];
        end
      end
    end
  end

  assign data_out = level_value[LEVELS];

endmodule
