// Digit extractor (EXT): picks the significant digits and the decimal power, and decides how the field goes on.
// The mantissa digits, with the point squeezed out, are right-aligned by a logarithmic shifter, so the last 19 of them
// land in the BCD digit register (leading zeros among them add nothing to w). The exponent digits become q and the
// table index, and the field's kind follows in the fixed order of decisions. A field with too many digits asks the
// exception queue for an entry in this cycle and takes the answer into its kind.
module npe_digit_extractor
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic located_valid,
  input  logic [4*SLOT_CHARS-1:0] located_codes,
  input  logic [5:0] located_length,
  input  logic [TAG_BITS-1:0] located_tag,
  input  logic located_sign,
  input  logic located_unfinished,
  input  logic located_malformed,
  input  logic located_zero,
  input  logic located_exponent_large,
  input  logic located_exponent_negative,
  input  logic [11:0] located_exponent_digits,
  input  logic [5:0] located_fraction_count,
  input  logic [5:0] located_significant_count,
  input  logic [5:0] located_mantissa_shift,
  input  logic [SLOT_CHARS-1:0] located_mantissa,
  input  logic [SLOT_CHARS-1:0] located_point_after,

  output logic ext_escalate_request,
  output logic [QUEUE_ENTRY_BITS-1:0] ext_escalate_entry,
  input  logic ext_escalate_grant,

  output logic table_read_valid,
  output logic [TABLE_INDEX_BITS-1:0] table_read_index,

  output logic extracted_valid,
  output field_kind_t extracted_kind,
  output logic extracted_sign,
  output logic [TAG_BITS-1:0] extracted_tag,
  output logic [75:0] extracted_digits,
  output logic signed [10:0] extracted_power,
  output logic extracted_exact_candidate
);

  localparam int S = SLOT_CHARS;
  localparam int DIGITS = 19;
  localparam int EXACT_DIGITS = 17;

  // text escalation
  logic digits_over;
  logic text_escalation;

  assign digits_over = located_significant_count > 6'(DIGITS);
  assign text_escalation = !located_unfinished
                         && !located_malformed
                         && !located_zero
                         && (digits_over || located_exponent_large);
  assign ext_escalate_request = located_valid && text_escalation;

  always_comb begin
    ext_escalate_entry = '0;
    ext_escalate_entry[255:253] = digits_over ? REASON_DIGITS : REASON_EXPONENT;
    ext_escalate_entry[252] = located_sign;
    ext_escalate_entry[251:236] = located_tag;
    ext_escalate_entry[235:230] = located_length;
    ext_escalate_entry[4*S-1:0] = located_codes;
  end

  // mantissa digits without the point, reversed
  logic [3:0] mantissa_value [S];
  logic [4*S-1:0] reversed;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      mantissa_value[j] = located_mantissa[j] ? located_codes[4*j +: 4] : 4'd0;
    end
    for (int j = 0; j < S; j++) begin
      if (!located_point_after[j]) begin
        reversed[4*(S-1-j) +: 4] = mantissa_value[j];
      end else if (j > 0) begin
        reversed[4*(S-1-j) +: 4] = mantissa_value[j-1];
      end else begin
        reversed[4*(S-1-j) +: 4] = 4'd0;
      end
    end
  end

  // right alignment
  logic [4*S-1:0] aligned;
  logic [4*DIGITS-1:0] digits;

  assign aligned = reversed >> {located_mantissa_shift, 2'b00};
  assign digits = aligned[4*DIGITS-1:0];

  // decimal power and table index
  logic [3:0] hundreds;
  logic [3:0] tens;
  logic [3:0] units;
  logic [9:0] magnitude;
  logic signed [11:0] magnitude_signed;
  logic signed [11:0] fraction_signed;
  logic signed [11:0] exponent;
  logic signed [11:0] power;
  logic signed [11:0] index;
  logic below_table;
  logic above_table;

  assign hundreds = located_exponent_digits[11:8];
  assign tens = located_exponent_digits[7:4];
  assign units = located_exponent_digits[3:0];
  assign magnitude = {hundreds, 6'd0} + {1'b0, hundreds, 5'd0} + {4'd0, hundreds, 2'd0}
                   + {3'd0, tens, 3'd0} + {5'd0, tens, 1'b0} + {6'd0, units};
  assign magnitude_signed = {2'b00, magnitude};
  assign fraction_signed = {6'd0, located_fraction_count};
  assign exponent = located_exponent_negative ? -magnitude_signed : magnitude_signed;
  assign power = exponent - fraction_signed;
  assign index = power - 12'(SMALLEST_POWER);
  assign below_table = power < 12'(SMALLEST_POWER);
  assign above_table = power > 12'(LARGEST_POWER);

  // kind
  field_kind_t kind;

  always_comb begin
    if (located_unfinished) begin
      kind = KIND_UNFINISHED;
    end else if (located_malformed) begin
      kind = KIND_MALFORMED;
    end else if (located_zero) begin
      kind = KIND_ZERO;
    end else if ((digits_over || located_exponent_large) && ext_escalate_grant) begin
      kind = KIND_ESCALATED;
    end else if (digits_over || located_exponent_large) begin
      kind = KIND_UNFINISHED;
    end else if (below_table) begin
      kind = KIND_ZERO;
    end else if (above_table) begin
      kind = KIND_INFINITY;
    end else begin
      kind = KIND_SCALE;
    end
  end

  logic scale;
  logic exact_candidate;

  assign scale = kind == KIND_SCALE;
  assign exact_candidate = scale
                        && located_significant_count <= 6'(EXACT_DIGITS)
                        && power >= -12'sd27
                        && power <= -12'sd1;

  // registers
  logic extracted_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      extracted_valid <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      extracted_valid <= located_valid;
      table_read_valid <= located_valid && scale;
    end
  end

  npe_clock_gate u_extracted_gate (
    .clock(clock),
    .enable(located_valid),
    .scan_enable(scan_enable),
    .gated_clock(extracted_clock)
  );

  // A power below -1024 wraps in the 11-bit register. Only fields of kind zero get there, and their power is unused.
  always_ff @(posedge extracted_clock) begin
    extracted_kind <= kind;
    extracted_sign <= located_sign;
    extracted_tag <= located_tag;
    extracted_digits <= digits;
    extracted_power <= power[10:0];
    extracted_exact_candidate <= exact_candidate;
    table_read_index <= index[TABLE_INDEX_BITS-1:0];
  end

endmodule
