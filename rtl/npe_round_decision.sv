// RND grants a second pass with the low table half to a first product whose high word
// ends in nine ones, when that half is not zero and the field waited at most 4 cycles
// before its first issue, and escalates such a field on the deadline otherwise. The grant
// goes straight to the issue mux, so only the ones check and two flags sit between the
// product register and it. A second product is added into the first low word and checked
// once more for escalation.
module npe_round_decision
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic product_valid,
  input  logic [127:0] product,
  input  logic second_pass,
  input  field_kind_t kind,
  input  logic sign,
  input  logic [TAG_BITS-1:0] tag,
  input  logic signed [10:0] power,
  input  logic [5:0] leading_zeros,
  input  logic [63:0] normalized,
  input  logic may_recirculate,
  input  logic wait_ok,
  input  logic predicted,
  input  logic [54:0] first_high_top,
  input  logic [54:0] first_high_increment,
  input  logic [63:0] first_low,
  output logic grant,
  output rounding_field_t rounding_field,
  output logic recirculate_slot_request,
  output logic second_pass_event,
  output logic deadline_event
);

  localparam logic signed [10:0] EXACT_LOWEST_POWER = -11'sd27;
  localparam logic signed [10:0] EXACT_HIGHEST_POWER = 11'sd55;

  // decision
  logic ambiguous;
  logic needs_second;
  logic deadline;

  assign ambiguous = &product[72:64];
  assign needs_second = product_valid & ~second_pass & may_recirculate & ambiguous;

  // The oldest waiting field entered the queue after this one did, so it has waited at
  // most 3 cycles more than this field's own wait. A grant therefore never holds it past 8,
  // and that half of the rule needs no logic.
  assign grant = needs_second & wait_ok;
  assign deadline = needs_second & ~wait_ok;

  // The input control counts an unpredicted grant in the cycle it is decided, so that its slot is owed from the
  // grant edge and in_tready is already low at the next one.
  assign recirculate_slot_request = grant & ~predicted;

  // correction of a second product
  logic [63:0] second_high;
  logic [64:0] low_sum;
  logic [63:0] corrected_high;
  logic still_ambiguous;

  assign second_high = product[127:64];

  // The incremented high part comes with the field, so the low word's carry only selects it.
  npe_prefix_adder #(.WIDTH(65)) u_low_adder (
    .addend({1'b0, first_low}),
    .augend({1'b0, second_high}),
    .sum(low_sum)
  );

  assign corrected_high = low_sum[64] ? {first_high_increment, 9'h000} : {first_high_top, 9'h1FF};

  // The corrected words are all ones in the checked bits exactly when the low word and
  // the second high word are complements (no carry), so the check skips the adder.
  assign still_ambiguous = second_pass
                           & (&(first_low ^ second_high))
                           & (power < EXACT_LOWEST_POWER | power > EXACT_HIGHEST_POWER);

  // biased binary exponent
  // exponent_base = floor(q * 217706 / 2^16) + 1086 - leading_zeros, and bits 28..16 of q * 217706 are
  // floor(q * log2(10)) for every q from -342 to 308. We form it here, off the grant path, so that PACK only adds the
  // top product bit. The product is split into three constant tables on bits 10..8, 7..4 and 3..0 of q, with
  // 1087 * 2^16 folded into the first, and ~leading_zeros at bit 16 supplies the remaining -leading_zeros - 1.
  logic [28:0] top_table [8];
  logic [28:0] middle_table [16];
  logic [28:0] bottom_table [16];

  for (genvar i = 0; i < 8; i++) begin : g_top
    assign top_table[i] = 29'((i - 8 * (i / 4)) * 256 * 217706 + 1087 * 65536);
  end

  for (genvar i = 0; i < 16; i++) begin : g_middle
    assign middle_table[i] = 29'(i * 16 * 217706);
    assign bottom_table[i] = 29'(i * 217706);
  end

  logic [28:0] exponent_sum;
  logic signed [12:0] exponent_base;

  assign exponent_sum = top_table[power[10:8]] + middle_table[power[7:4]] + bottom_table[power[3:0]]
                        + {7'h7F, ~leading_zeros, 16'd0};
  assign exponent_base = signed'(exponent_sum[28:16]);

  // rounding field
  logic field_clock;
  logic field_valid;
  field_kind_t field_kind;
  logic field_escalate;
  logic [2:0] field_reason;
  logic field_sign;
  logic [TAG_BITS-1:0] field_tag;
  logic signed [10:0] field_power;
  logic [5:0] field_leading_zeros;
  logic signed [12:0] field_exponent_base;
  logic [63:0] field_normalized;
  logic [63:0] field_high;
  logic [63:0] field_low;
  logic [2:0] reason;

  assign reason = deadline ? REASON_DEADLINE : (still_ambiguous ? REASON_AMBIGUOUS : REASON_NONE);

  npe_clock_gate u_field_gate (
    .clock(clock),
    .enable(product_valid),
    .scan_enable(scan_enable),
    .gated_clock(field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_kind <= kind;
    field_escalate <= deadline | still_ambiguous;
    field_reason <= reason;
    field_sign <= sign;
    field_tag <= tag;
    field_power <= power;
    field_leading_zeros <= leading_zeros;
    field_exponent_base <= exponent_base;
    field_normalized <= normalized;
    field_high <= second_pass ? corrected_high : product[127:64];
    field_low <= second_pass ? low_sum[63:0] : product[63:0];
  end

  assign rounding_field.valid = field_valid;
  assign rounding_field.kind = field_kind;
  assign rounding_field.escalate = field_escalate;
  assign rounding_field.reason = field_reason;
  assign rounding_field.sign = field_sign;
  assign rounding_field.tag = field_tag;
  assign rounding_field.power = field_power;
  assign rounding_field.leading_zeros = field_leading_zeros;
  assign rounding_field.exponent_base = field_exponent_base;
  assign rounding_field.normalized = field_normalized;
  assign rounding_field.product_high = field_high;
  assign rounding_field.product_low = field_low;

  // valid and event pulses
  always_ff @(posedge clock) begin
    if (reset) begin
      field_valid <= 1'b0;
      second_pass_event <= 1'b0;
      deadline_event <= 1'b0;
    end else begin
      field_valid <= product_valid & ~grant;
      second_pass_event <= grant;
      deadline_event <= deadline;
    end
  end

endmodule
