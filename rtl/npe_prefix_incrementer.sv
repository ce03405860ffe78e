// Incrementer with a Kogge-Stone carry tree
module npe_prefix_incrementer #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] value,
  input  logic increment,
  output logic [WIDTH-1:0] sum,
  output logic carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Bit i of a level is the AND of the increment and every value bit below i inside its span.
  logic [WIDTH:0] all_ones [LEVELS+1];

  always_comb begin
    all_ones[0] = {value, increment};
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i <= WIDTH; i++) begin
        if (i >= (1 << l)) begin
          all_ones[l+1][i] = all_ones[l][i] & all_ones[l][i - (1 << l)];
        end else begin
          all_ones[l+1][i] = all_ones[l][i];
        end
      end
    end
  end

  assign sum = value ^ all_ones[LEVELS][WIDTH-1:0];
  assign carry_out = all_ones[LEVELS][WIDTH];

endmodule
