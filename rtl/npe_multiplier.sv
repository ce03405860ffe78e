// Three-stage 64 x 64 unsigned multiplier of the scaler.
// Radix-4 Booth recoding of the multiplier gives 33 partial product rows, which a carry-save tree of 3:2 and 4:2
// compressors reduces to six rows in stage 1 and to two rows in stage 2. Stage 3 adds the two rows with a prefix adder.
// The sideband travels beside the data, and every stage register is clock gated by the valid of the stage it captures.
module npe_multiplier #(
  parameter int SIDEBAND_BITS = 1
) (
  input logic clock,
  input logic reset,
  input logic scan_enable,
  input logic issue_valid,
  input logic [63:0] multiplicand,
  input logic [63:0] multiplier,
  input logic [SIDEBAND_BITS-1:0] issue_sideband,
  output logic product_valid,
  output logic [127:0] product,
  output logic [SIDEBAND_BITS-1:0] product_sideband
);

  // The operands come straight from the scaler's issue registers, which load only for fields that use the
  // multiplier, so the array is still between such fields. Forcing them to zero there instead made every field of
  // a sparse stream switch the array twice.

  // booth digits
  // The multiplier is unsigned, so the top digit (window 0, 0, bit 63) is 0 or +1 and selects the plain multiplicand.
  logic [64:0] booth_window;
  logic [31:0] digit_one;
  logic [31:0] digit_two;
  logic [31:0] digit_negative;

  assign booth_window = {multiplier, 1'b0};

  for (genvar i = 0; i < 32; i++) begin : g_digit
    npe_booth_encoder encoder (
      .window(booth_window[2*i+2:2*i]),
      .one(digit_one[i]),
      .two(digit_two[i]),
      .negative(digit_negative[i])
    );
  end

  // partial product rows
  // A negative digit inverts its row, and its +1 goes into the next row two bits below that row's start. The sign
  // extension is folded into the constant bits above each row (~s s s on row 0, 1 ~s on the others).
  logic [64:0] selected [32];
  logic [127:0] partial_product [33];

  for (genvar i = 0; i < 32; i++) begin : g_select
    assign selected[i] = (({65{digit_one[i]}} & {1'b0, multiplicand}) | ({65{digit_two[i]}} & {multiplicand, 1'b0})) ^ {65{digit_negative[i]}};
  end

  assign partial_product[0] = {60'd0, ~digit_negative[0], digit_negative[0], digit_negative[0], selected[0]};

  for (genvar i = 1; i < 32; i++) begin : g_row
    assign partial_product[i] = 128'({1'b1, ~digit_negative[i], selected[i], 1'b0, digit_negative[i-1]}) << (2 * i - 2);
  end

  assign partial_product[32] = {multiplicand & {64{multiplier[63]}}, 1'b0, digit_negative[31], 62'd0};

  // tree level 1, 33 rows to 22
  logic [127:0] level1 [22];

  for (genvar g = 0; g < 11; g++) begin : g_level1
    npe_compressor_3to2 #(.WIDTH(128)) compressor (
      .first(partial_product[3*g]),
      .second(partial_product[3*g+1]),
      .third(partial_product[3*g+2]),
      .sum(level1[2*g]),
      .carry(level1[2*g+1])
    );
  end

  // tree level 2, 22 rows to 12
  logic [127:0] level2 [12];

  for (genvar g = 0; g < 5; g++) begin : g_level2
    npe_compressor_4to2 #(.WIDTH(128)) compressor (
      .first(level1[4*g]),
      .second(level1[4*g+1]),
      .third(level1[4*g+2]),
      .fourth(level1[4*g+3]),
      .sum(level2[2*g]),
      .carry(level2[2*g+1])
    );
  end

  assign level2[10] = level1[20];
  assign level2[11] = level1[21];

  // tree level 3, 12 rows to 6
  logic [127:0] level3 [6];

  for (genvar g = 0; g < 3; g++) begin : g_level3
    npe_compressor_4to2 #(.WIDTH(128)) compressor (
      .first(level2[4*g]),
      .second(level2[4*g+1]),
      .third(level2[4*g+2]),
      .fourth(level2[4*g+3]),
      .sum(level3[2*g]),
      .carry(level3[2*g+1])
    );
  end

  // stage 1 registers
  logic stage1_valid;
  logic stage1_clock;
  logic [127:0] stage1_rows [6];
  logic [SIDEBAND_BITS-1:0] stage1_sideband;

  npe_clock_gate stage1_gate (
    .clock(clock),
    .enable(issue_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage1_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_rows <= level3;
    stage1_sideband <= issue_sideband;
  end

  // tree level 4, 6 rows to 4
  logic [127:0] level4 [4];

  npe_compressor_3to2 #(.WIDTH(128)) level4_low (
    .first(stage1_rows[0]),
    .second(stage1_rows[1]),
    .third(stage1_rows[2]),
    .sum(level4[0]),
    .carry(level4[1])
  );

  npe_compressor_3to2 #(.WIDTH(128)) level4_high (
    .first(stage1_rows[3]),
    .second(stage1_rows[4]),
    .third(stage1_rows[5]),
    .sum(level4[2]),
    .carry(level4[3])
  );

  // tree level 5, 4 rows to 2
  logic [127:0] level5_sum;
  logic [127:0] level5_carry;

  npe_compressor_4to2 #(.WIDTH(128)) level5 (
    .first(level4[0]),
    .second(level4[1]),
    .third(level4[2]),
    .fourth(level4[3]),
    .sum(level5_sum),
    .carry(level5_carry)
  );

  // stage 2 registers
  logic stage2_valid;
  logic stage2_clock;
  logic [127:0] stage2_sum;
  logic [127:0] stage2_carry;
  logic [SIDEBAND_BITS-1:0] stage2_sideband;

  npe_clock_gate stage2_gate (
    .clock(clock),
    .enable(stage1_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage2_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_sum <= level5_sum;
    stage2_carry <= level5_carry;
    stage2_sideband <= stage1_sideband;
  end

  // final adder
  logic [127:0] total;

  npe_product_adder #(.WIDTH(128)) adder (
    .first(stage2_sum),
    .second(stage2_carry),
    .sum(total)
  );

  // stage 3 registers
  logic stage3_clock;

  npe_clock_gate stage3_gate (
    .clock(clock),
    .enable(stage2_valid),
    .scan_enable(scan_enable),
    .gated_clock(stage3_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    product <= total;
    product_sideband <= stage2_sideband;
  end

endmodule
