// Digit reducer (RED1, RED2): turns the 19 BCD digits into the binary significand w.
// Each digit selects its multiple of its power of ten as one row, and a tree of 3:2 carry-save adders takes the
// 19 rows down to two in six levels (RED1). A prefix adder adds the two rows in the next cycle (RED2). Because
// w is below 10^19, the sum fits 64 bits and carries out of bit 63 are dropped.
module npe_digit_reducer
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic extracted_valid,
  input  field_kind_t extracted_kind,
  input  logic extracted_sign,
  input  logic [TAG_BITS-1:0] extracted_tag,
  input  logic [75:0] extracted_digits,
  input  logic signed [10:0] extracted_power,
  input  logic extracted_exact_candidate,

  output reduced_field_t reduced_field
);

  localparam int DIGITS = 19;

  function automatic logic [63:0] decimal_weight(int position);
    logic [63:0] weight;
    weight = 64'd1;
    for (int i = 0; i < position; i++) begin
      weight = weight * 64'd10;
    end
    return weight;
  endfunction

  function automatic int level_rows(int level);
    int rows;
    rows = DIGITS;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (level_rows(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // digit rows
  logic [63:0] digit_rows [DIGITS];

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    localparam logic [63:0] WEIGHT = decimal_weight(i);

    // We decode and OR the multiples instead of writing a case. Synthesis turns such a case into a ROM and moves the
    // digit register behind it, which would put the lookup into EXT and add about 260 flops.
    always_comb begin
      digit_rows[i] = 64'd0;
      for (int value = 1; value <= 9; value++) begin
        if (extracted_digits[4*i +: 4] == 4'(value)) begin
          digit_rows[i] = digit_rows[i] | (64'(value) * WEIGHT);
        end
      end
    end
  end

  // carry-save levels
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS = level_rows(l);
    localparam int GROUPS = ROWS / 3;
    localparam int PASSED = ROWS % 3;

    logic [63:0] rows_in [ROWS];
    logic [63:0] rows_out [2*GROUPS+PASSED];

    if (l == 0) begin : g_digits
      assign rows_in = digit_rows;
    end else begin : g_previous
      assign rows_in = g_level[l-1].rows_out;
    end

    for (genvar k = 0; k < GROUPS; k++) begin : g_group
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;

      assign first = rows_in[3*k];
      assign second = rows_in[3*k+1];
      assign third = rows_in[3*k+2];
      assign rows_out[2*k] = first ^ second ^ third;
      assign rows_out[2*k+1] = {(first[62:0] & second[62:0]) | (first[62:0] & third[62:0]) | (second[62:0] & third[62:0]), 1'b0};
    end

    for (genvar r = 0; r < PASSED; r++) begin : g_pass
      assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
    end
  end

  // RED1 registers
  logic compressed_valid;
  logic compressed_clock;
  logic [63:0] sum_row;
  logic [63:0] carry_row;
  field_kind_t compressed_kind;
  logic compressed_sign;
  logic [TAG_BITS-1:0] compressed_tag;
  logic signed [10:0] compressed_power;
  logic compressed_exact_candidate;

  always_ff @(posedge clock) begin
    if (reset) begin
      compressed_valid <= 1'b0;
    end else begin
      compressed_valid <= extracted_valid;
    end
  end

  npe_clock_gate u_compressed_gate (
    .clock(clock),
    .enable(extracted_valid),
    .scan_enable(scan_enable),
    .gated_clock(compressed_clock)
  );

  always_ff @(posedge compressed_clock) begin
    sum_row <= g_level[LEVELS-1].rows_out[0];
    carry_row <= g_level[LEVELS-1].rows_out[1];
    compressed_kind <= extracted_kind;
    compressed_sign <= extracted_sign;
    compressed_tag <= extracted_tag;
    compressed_power <= extracted_power;
    compressed_exact_candidate <= extracted_exact_candidate;
  end

  // final add
  logic [63:0] significand;

  npe_prefix_adder #(.WIDTH(64)) u_final_adder (
    .addend(sum_row),
    .augend(carry_row),
    .sum(significand)
  );

  // RED2 registers
  logic reduced_valid;
  logic reduced_clock;
  field_kind_t reduced_kind;
  logic reduced_sign;
  logic [TAG_BITS-1:0] reduced_tag;
  logic [63:0] reduced_significand;
  logic signed [10:0] reduced_power;
  logic reduced_exact_candidate;

  always_ff @(posedge clock) begin
    if (reset) begin
      reduced_valid <= 1'b0;
    end else begin
      reduced_valid <= compressed_valid;
    end
  end

  npe_clock_gate u_reduced_gate (
    .clock(clock),
    .enable(compressed_valid),
    .scan_enable(scan_enable),
    .gated_clock(reduced_clock)
  );

  always_ff @(posedge reduced_clock) begin
    reduced_kind <= compressed_kind;
    reduced_sign <= compressed_sign;
    reduced_tag <= compressed_tag;
    reduced_significand <= significand;
    reduced_power <= compressed_power;
    reduced_exact_candidate <= compressed_exact_candidate;
  end

  always_comb begin
    reduced_field.valid = reduced_valid;
    reduced_field.kind = reduced_kind;
    reduced_field.sign = reduced_sign;
    reduced_field.tag = reduced_tag;
    reduced_field.significand = reduced_significand;
    reduced_field.power = reduced_power;
    reduced_field.exact_candidate = reduced_exact_candidate;
  end

endmodule
