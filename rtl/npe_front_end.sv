// Front end of the slice: from the input stream to the reduced field at edge 5.
// The stages run without stalls, one register group per stage behind its own clock gate: IN (port flops), ALN
// (slot), LOC (character classes and scans), EXT (digits, q, table index, text escalations), RED1 and RED2 (w).
module npe_front_end
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic [8*BEAT_BYTES-1:0] in_tdata,
  input  logic [BEAT_BYTES-1:0] in_tkeep,
  input  logic [USER_BITS-1:0] in_tuser,
  input  logic in_tvalid,
  input  logic in_tready,

  output logic table_read_valid,
  output logic [TABLE_INDEX_BITS-1:0] table_read_index,

  output logic ext_escalate_request,
  output logic [QUEUE_ENTRY_BITS-1:0] ext_escalate_entry,
  input  logic ext_escalate_grant,

  output reduced_field_t reduced_field
);

  // IN
  logic beat_valid;
  logic [4*BEAT_BYTES-1:0] beat_codes;
  logic [4*BEAT_BYTES-1:0] beat_nulls_before;
  logic [9:0] beat_half_nulls;
  logic [6:0] beat_base;
  logic [6:0] beat_length;
  logic beat_last;
  logic beat_lost;
  logic [TAG_BITS-1:0] beat_tag;

  npe_input_stage u_input_stage (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .beat_valid(beat_valid),
    .beat_codes(beat_codes),
    .beat_nulls_before(beat_nulls_before),
    .beat_half_nulls(beat_half_nulls),
    .beat_base(beat_base),
    .beat_length(beat_length),
    .beat_last(beat_last),
    .beat_lost(beat_lost),
    .beat_tag(beat_tag)
  );

  // ALN
  logic field_valid;
  logic [4*SLOT_CHARS-1:0] slot_codes;
  logic [5:0] field_length;
  logic field_overlong;
  logic field_lost;
  logic [TAG_BITS-1:0] field_tag;

  npe_field_aligner u_field_aligner (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .beat_valid(beat_valid),
    .beat_codes(beat_codes),
    .beat_nulls_before(beat_nulls_before),
    .beat_lower_nulls(beat_half_nulls[4:0]),
    .beat_base(beat_base),
    .beat_length(beat_length),
    .beat_last(beat_last),
    .beat_lost(beat_lost),
    .beat_tag(beat_tag),
    .field_valid(field_valid),
    .slot_codes(slot_codes),
    .field_length(field_length),
    .field_overlong(field_overlong),
    .field_lost(field_lost),
    .field_tag(field_tag)
  );

  // LOC
  logic located_valid;
  logic [4*SLOT_CHARS-1:0] located_codes;
  logic [5:0] located_length;
  logic [TAG_BITS-1:0] located_tag;
  logic located_sign;
  logic located_unfinished;
  logic located_malformed;
  logic located_zero;
  logic located_exponent_large;
  logic located_exponent_negative;
  logic [11:0] located_exponent_digits;
  logic [5:0] located_fraction_count;
  logic [5:0] located_significant_count;
  logic [5:0] located_mantissa_shift;
  logic [SLOT_CHARS-1:0] located_mantissa;
  logic [SLOT_CHARS-1:0] located_point_after;

  npe_locator u_locator (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .field_valid(field_valid),
    .slot_codes(slot_codes),
    .field_length(field_length),
    .field_overlong(field_overlong),
    .field_lost(field_lost),
    .field_tag(field_tag),
    .located_valid(located_valid),
    .located_codes(located_codes),
    .located_length(located_length),
    .located_tag(located_tag),
    .located_sign(located_sign),
    .located_unfinished(located_unfinished),
    .located_malformed(located_malformed),
    .located_zero(located_zero),
    .located_exponent_large(located_exponent_large),
    .located_exponent_negative(located_exponent_negative),
    .located_exponent_digits(located_exponent_digits),
    .located_fraction_count(located_fraction_count),
    .located_significant_count(located_significant_count),
    .located_mantissa_shift(located_mantissa_shift),
    .located_mantissa(located_mantissa),
    .located_point_after(located_point_after)
  );

  // EXT
  logic extracted_valid;
  field_kind_t extracted_kind;
  logic extracted_sign;
  logic [TAG_BITS-1:0] extracted_tag;
  logic [75:0] extracted_digits;
  logic signed [10:0] extracted_power;
  logic extracted_exact_candidate;

  npe_digit_extractor u_digit_extractor (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .located_valid(located_valid),
    .located_codes(located_codes),
    .located_length(located_length),
    .located_tag(located_tag),
    .located_sign(located_sign),
    .located_unfinished(located_unfinished),
    .located_malformed(located_malformed),
    .located_zero(located_zero),
    .located_exponent_large(located_exponent_large),
    .located_exponent_negative(located_exponent_negative),
    .located_exponent_digits(located_exponent_digits),
    .located_fraction_count(located_fraction_count),
    .located_significant_count(located_significant_count),
    .located_mantissa_shift(located_mantissa_shift),
    .located_mantissa(located_mantissa),
    .located_point_after(located_point_after),
    .ext_escalate_request(ext_escalate_request),
    .ext_escalate_entry(ext_escalate_entry),
    .ext_escalate_grant(ext_escalate_grant),
    .table_read_valid(table_read_valid),
    .table_read_index(table_read_index),
    .extracted_valid(extracted_valid),
    .extracted_kind(extracted_kind),
    .extracted_sign(extracted_sign),
    .extracted_tag(extracted_tag),
    .extracted_digits(extracted_digits),
    .extracted_power(extracted_power),
    .extracted_exact_candidate(extracted_exact_candidate)
  );

  // RED1, RED2
  npe_digit_reducer u_digit_reducer (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .extracted_valid(extracted_valid),
    .extracted_kind(extracted_kind),
    .extracted_sign(extracted_sign),
    .extracted_tag(extracted_tag),
    .extracted_digits(extracted_digits),
    .extracted_power(extracted_power),
    .extracted_exact_candidate(extracted_exact_candidate),
    .reduced_field(reduced_field)
  );

endmodule
