// Carry-propagate adder with a Kogge-Stone carry tree
module npe_prefix_adder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] addend,
  input  logic [WIDTH-1:0] augend,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 32) ? 6 : (WIDTH > 16) ? 5 : (WIDTH > 8) ? 4 : (WIDTH > 4) ? 3 : 2;

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // group generate and propagate
  always_comb begin
    generate_bits[0] = addend & augend;
    propagate_bits[0] = addend ^ augend;
    for (int l = 0; l < LEVELS; l++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << l)) begin
          generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
          propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
        end else begin
          generate_bits[l+1][i] = generate_bits[l][i];
          propagate_bits[l+1][i] = propagate_bits[l][i];
        end
      end
    end
  end

  // sum bits
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
