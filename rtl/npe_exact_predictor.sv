// Divisibility test that predicts the second pass of exact binary fractions. For a
// candidate (w < 2^57, n = -q from 1 to 27) w is a multiple of 5^n exactly when
// w * inverse(5^n) mod 2^57 is at most floor((2^57 - 1) / 5^n), because multiplying by
// the inverse permutes the residues and maps the multiples onto the lowest ones. Stage A
// forms that product from radix-4 Booth digits of w and reduces it to carry-save form
// (registered at 6), and stage B adds and compares in the next cycle. The compare drives
// the slot request and one flop at edge 7, which carries the mark to the scaler.
module npe_exact_predictor #(
  parameter int CONTEXT_BITS = 4
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic candidate,
  input  logic candidate_held,
  input  logic [56:0] significand,
  input  logic [4:0] power_low,
  input  logic [CONTEXT_BITS-1:0] context_in,
  output logic divisible,
  output logic predicted,
  output logic [CONTEXT_BITS-1:0] context_out
);

  localparam int WIDTH = 57;
  localparam int DIGITS = (WIDTH + 2) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic logic [63:0] power_of_five(int n);
    logic [63:0] value;
    value = 64'd1;
    for (int i = 0; i < n; i++) begin
      value = value * 64'd5;
    end
    return value;
  endfunction

  // Newton steps double the correct low bits, starting from 3 (d * d = 1 mod 8).
  function automatic logic [WIDTH-1:0] inverse_of_power(int n);
    logic [63:0] divisor;
    logic [63:0] inverse;
    divisor = power_of_five(n);
    inverse = divisor;
    for (int i = 0; i < 6; i++) begin
      inverse = inverse * (64'd2 - divisor * inverse);
    end
    return inverse[WIDTH-1:0];
  endfunction

  function automatic logic [WIDTH-1:0] bound_of_power(int n);
    return WIDTH'(((64'd1 << WIDTH) - 64'd1) / power_of_five(n));
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  // carry out of first + second + carry_in, by a Sklansky prefix tree
  function automatic logic carry_out(input logic [WIDTH-1:0] first, input logic [WIDTH-1:0] second,
                                     input logic carry_in);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    generate_bits = first & second;
    propagate_bits = first | second;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i / span) % 2 == 1) begin
          generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[(i / span) * span - 1]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[(i / span) * span - 1];
        end
      end
    end
    return generate_bits[WIDTH-1];
  endfunction

  localparam int LEVELS = level_count();

  // Tables are indexed by the low five bits of q, which run from 5 (q = -27) to 31 (q = -1).
  logic [WIDTH-1:0] inverses [32];
  logic [WIDTH-1:0] bounds [32];

  for (genvar index = 0; index < 32; index++) begin : g_table
    if (index < 5) begin : g_unused
      assign inverses[index] = '0;
      assign bounds[index] = '0;
    end else begin : g_power
      localparam logic [WIDTH-1:0] INVERSE = inverse_of_power(32 - index);
      localparam logic [WIDTH-1:0] BOUND = bound_of_power(32 - index);

      assign inverses[index] = INVERSE;
      assign bounds[index] = BOUND;
    end
  end

  // stage A operands: zero for a field that is not a candidate, and between fields the last
  // field's, since candidate_held and the significand are held in their registers while no
  // field is valid. Stage A loads only when candidate is high, when the two masks agree; the
  // held mask keeps the product array still around an isolated field.
  logic [WIDTH-1:0] operand;
  logic [WIDTH+1:0] padded;
  logic [WIDTH-1:0] inverse;

  assign operand = significand & {WIDTH{candidate_held}};
  assign padded = {1'b0, operand, 1'b0};
  assign inverse = inverses[power_low];

  // Radix-4 Booth digits of w select 0, 1 or 2 times the inverse, inverted when negative.
  // The +1 of each negative digit goes into one extra row at the digit's own weight.
  logic [DIGITS-1:0] negative;

  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic one;
    logic two;
    logic [WIDTH-1:0] magnitude;

    assign one = padded[2*j+1] ^ padded[2*j];
    assign two = (padded[2*j+2] & ~padded[2*j+1] & ~padded[2*j]) | (~padded[2*j+2] & padded[2*j+1] & padded[2*j]);
    assign negative[j] = padded[2*j+2];
    assign magnitude = ({WIDTH{one}} & inverse) | ({WIDTH{two}} & {inverse[WIDTH-2:0], 1'b0});
  end

  // stage A partial products and 3:2 rows, modulo 2^57
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] rows [rows_at(level)];

    if (level == 0) begin : g_products
      for (genvar j = 0; j < DIGITS; j++) begin : g_row
        assign rows[j] = (g_digit[j].magnitude ^ {WIDTH{negative[j]}}) << (2 * j);
      end
      for (genvar k = 0; k < WIDTH; k++) begin : g_correction
        if (k % 2 == 0) begin : g_negative
          assign rows[DIGITS][k] = negative[k/2];
        end else begin : g_zero
          assign rows[DIGITS][k] = 1'b0;
        end
      end
    end else begin : g_compress
      localparam int COUNT = rows_at(level - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].rows[3*g];
        assign second = g_level[level-1].rows[3*g+1];
        assign third = g_level[level-1].rows[3*g+2];
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                          | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign rows[2*g] = first ^ second ^ third;
        assign rows[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[level-1].rows[r];
      end
    end
  end

  // stage A register
  logic stage_a_clock;
  logic check_valid;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [4:0] index;
  logic [CONTEXT_BITS-1:0] context_a;

  npe_clock_gate u_stage_a_gate (
    .clock(clock),
    .enable(candidate),
    .scan_enable(scan_enable),
    .gated_clock(stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    sum_row <= g_level[LEVELS].rows[0];
    carry_row <= g_level[LEVELS].rows[1];
    index <= power_low;
    context_a <= context_in;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= candidate;
    end
  end

  // stage B
  // The residue (sum + carry) mod 2^57 is at most the bound when the margin
  // bound - sum - carry + 2^58 reaches 2^58, or 2^57 when sum + carry wrapped past 2^57.
  // The margin is one carry-save step and an add, and only two carries of it are needed,
  // so the add and the compare become two prefix carry trees side by side.
  logic [WIDTH-1:0] bound;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] majority;
  logic [WIDTH-1:0] partial_carry;
  logic wrapped;
  logic margin_carry;
  logic margin_top;

  assign bound = bounds[index];
  assign partial_sum = bound ^ ~sum_row ^ ~carry_row;
  assign majority = (bound & ~sum_row) | (bound & ~carry_row) | (~sum_row & ~carry_row);

  // The constant 2 of the margin enters as bit 0 of the shifted carry row plus a carry-in.
  assign partial_carry = {majority[WIDTH-2:0], 1'b1};
  assign margin_top = majority[WIDTH-1];

  assign wrapped = carry_out(sum_row, carry_row, 1'b0);
  assign margin_carry = carry_out(partial_sum, partial_carry, 1'b1);
  assign divisible = check_valid & ((margin_top & margin_carry) | (wrapped & (margin_top ^ margin_carry)));

  // stage B register
  // The compare result feeds only the slot request and this flop, so that stage B can be
  // placed next to the input control. The scaler merges the mark into the field's record
  // one cycle later.
  logic stage_b_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      predicted <= 1'b0;
    end else begin
      predicted <= divisible;
    end
  end

  npe_clock_gate u_stage_b_gate (
    .clock(clock),
    .enable(check_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    context_out <= context_a;
  end

endmodule
