// Locator (LOC): classifies the slot characters and finds the parts of the number.
// Prefix OR scans mark what lies behind the exponent mark, the point and the first non-zero digit, and give the
// malformed flag. The positions of the mark, the point and the first significant digit give the significant digit
// count, the fraction digit count and the shift that right-aligns the mantissa. Mark and point positions are encoded
// without a scan, because a field with two of either is malformed anyway. The exponent is read from the last three
// characters, which hold its last digits whenever it has at most three significant ones.
module npe_locator
  import npe_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,

  input  logic field_valid,
  input  logic [4*SLOT_CHARS-1:0] slot_codes,
  input  logic [5:0] field_length,
  input  logic field_overlong,
  input  logic field_lost,
  input  logic [TAG_BITS-1:0] field_tag,

  output logic located_valid,
  output logic [4*SLOT_CHARS-1:0] located_codes,
  output logic [5:0] located_length,
  output logic [TAG_BITS-1:0] located_tag,
  output logic located_sign,
  output logic located_unfinished,
  output logic located_malformed,
  output logic located_zero,
  output logic located_exponent_large,
  output logic located_exponent_negative,
  output logic [11:0] located_exponent_digits,
  output logic [5:0] located_fraction_count,
  output logic [5:0] located_significant_count,
  output logic [5:0] located_mantissa_shift,
  output logic [SLOT_CHARS-1:0] located_mantissa,
  output logic [SLOT_CHARS-1:0] located_point_after
);

  localparam int S = SLOT_CHARS;
  localparam logic [3:0] CODE_OTHER = 4'hE;

  // character classes
  // Positions past the text hold the empty code, written by the aligner.
  logic [3:0] code [S];
  logic [S-1:0] present;
  logic [S-1:0] digit;
  logic [S-1:0] nonzero;
  logic [S-1:0] point;
  logic [S-1:0] mark;
  logic [S-1:0] sign;
  logic [S-1:0] minus;
  logic [S-1:0] other;

  always_comb begin
    for (int j = 0; j < S; j++) begin
      code[j] = slot_codes[4*j +: 4];
      present[j] = code[j] != CODE_EMPTY;
      digit[j] = code[j] <= 4'd9;
      nonzero[j] = digit[j] && code[j] != 4'd0;
      point[j] = code[j] == CODE_POINT;
      mark[j] = code[j] == CODE_EXPONENT;
      minus[j] = code[j] == CODE_MINUS;
      sign[j] = minus[j] || code[j] == CODE_PLUS;
      other[j] = code[j] == CODE_OTHER;
    end
  end

  // prefix scans
  logic [S-1:0] mark_seen;
  logic [S-1:0] point_seen;
  logic [S-1:0] nonzero_seen;

  npe_prefix_or #(.WIDTH(S)) u_mark_scan (
    .data_in(mark),
    .data_out(mark_seen)
  );

  npe_prefix_or #(.WIDTH(S)) u_point_scan (
    .data_in(point),
    .data_out(point_seen)
  );

  npe_prefix_or #(.WIDTH(S)) u_nonzero_scan (
    .data_in(nonzero),
    .data_out(nonzero_seen)
  );

  logic [S-1:0] mark_before;
  logic [S-1:0] point_before;
  logic [S-1:0] nonzero_before;
  logic any_mark;
  logic any_point;

  assign mark_before = {mark_seen[S-2:0], 1'b0};
  assign point_before = {point_seen[S-2:0], 1'b0};
  assign nonzero_before = {nonzero_seen[S-2:0], 1'b0};
  assign any_mark = mark_seen[S-1];
  assign any_point = point_seen[S-1];

  // parts of the number
  logic [S-1:0] mantissa;
  logic [S-1:0] exponent_digit;
  logic [S-1:0] first_nonzero;
  logic [S-1:0] sign_allowed;

  assign mantissa = digit & ~mark_before;
  assign exponent_digit = digit & mark_before;
  assign first_nonzero = nonzero & ~nonzero_before;
  assign sign_allowed = {mark[S-2:0], 1'b1};

  // grammar
  logic malformed;

  assign malformed = (|other)
                   | (|(mark & mark_before))
                   | (|(point & (point_before | mark_before)))
                   | (|(sign & ~sign_allowed))
                   | ~(|mantissa)
                   | (any_mark & ~(|exponent_digit));

  // exponent
  // More than three significant exponent digits shows as a non-zero exponent digit ahead of the last three places.
  logic [S+2:0] present_wide;
  logic [S-1:0] last;
  logic [S-1:0] second_last;
  logic [S-1:0] third_last;
  logic exponent_large;
  logic exponent_negative;
  logic [3:0] exponent_value [S];
  logic [3:0] units;
  logic [3:0] tens;
  logic [3:0] hundreds;

  assign present_wide = {3'b000, present};

  always_comb begin
    units = 4'd0;
    tens = 4'd0;
    hundreds = 4'd0;
    for (int j = 0; j < S; j++) begin
      last[j] = present_wide[j] && !present_wide[j+1];
      second_last[j] = present_wide[j+1] && !present_wide[j+2];
      third_last[j] = present_wide[j+2] && !present_wide[j+3];
      exponent_value[j] = exponent_digit[j] ? code[j] : 4'd0;
      units = units | (last[j] ? exponent_value[j] : 4'd0);
      tens = tens | (second_last[j] ? exponent_value[j] : 4'd0);
      hundreds = hundreds | (third_last[j] ? exponent_value[j] : 4'd0);
    end
  end

  assign exponent_large = |(exponent_digit & nonzero & present_wide[S+2:3]);
  assign exponent_negative = |(mark[S-2:0] & minus[S-1:1]);

  // positions and counts
  logic [5:0] mark_position;
  logic [5:0] point_position;
  logic [5:0] nonzero_position;
  logic [5:0] mantissa_end;
  logic point_after_nonzero;
  logic [5:0] significant_count;
  logic [5:0] fraction_count;
  logic [5:0] mantissa_shift;

  always_comb begin
    mark_position = 6'd0;
    point_position = 6'd0;
    nonzero_position = 6'd0;
    for (int j = 0; j < S; j++) begin
      mark_position = mark_position | (mark[j] ? 6'(j) : 6'd0);
      point_position = point_position | (point[j] ? 6'(j) : 6'd0);
      nonzero_position = nonzero_position | (first_nonzero[j] ? 6'(j) : 6'd0);
    end
  end

  assign mantissa_end = any_mark ? mark_position : field_length;
  assign point_after_nonzero = |(point & nonzero_before);
  assign significant_count = mantissa_end - nonzero_position - {5'd0, point_after_nonzero};
  assign fraction_count = any_point ? mantissa_end - point_position - 6'd1 : 6'd0;
  assign mantissa_shift = 6'(S) - mantissa_end;

  // registers
  logic located_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      located_valid <= 1'b0;
    end else begin
      located_valid <= field_valid;
    end
  end

  npe_clock_gate u_located_gate (
    .clock(clock),
    .enable(field_valid),
    .scan_enable(scan_enable),
    .gated_clock(located_clock)
  );

  always_ff @(posedge located_clock) begin
    located_codes <= slot_codes;
    located_length <= field_length;
    located_tag <= field_tag;
    located_sign <= minus[0];
    located_unfinished <= field_lost | field_overlong;
    located_malformed <= malformed;
    located_zero <= ~(|(nonzero & ~mark_before));
    located_exponent_large <= exponent_large;
    located_exponent_negative <= exponent_negative;
    located_exponent_digits <= {hundreds, tens, units};
    located_fraction_count <= fraction_count;
    located_significant_count <= significant_count;
    located_mantissa_shift <= mantissa_shift;
    located_mantissa <= mantissa;
    located_point_after <= ~point_before & {S{any_point}};
  end

endmodule
