// PACK stage: turns the corrected product of a scaled field into its binary64 result, and gives every other kind of
// field its fixed result. The 54 leading product bits are rounded to nearest even, with ties only inside the exact
// window of q, and the exponent comes from q by the fixed-point estimate of log2(10). Subnormal and overflow decisions
// are taken from small tables on q, so they do not wait for that estimate. An escalating field asks the exception
// queue for an entry in the same cycle, and its status shows whether the entry was granted.
module npe_round_pack
  import npe_pkg::*;
(
  input logic clock,
  input logic reset,
  input logic scan_enable,
  input rounding_field_t field,
  output logic result_valid,
  output result_t result,
  output logic escalate_request,
  output logic [QUEUE_ENTRY_BITS-1:0] escalate_entry,
  input logic escalate_grant
);

  logic [63:0] high;
  logic [63:0] low;
  logic signed [10:0] power;
  logic [5:0] leading_zeros;
  logic upper;

  assign high = field.product_high;
  assign low = field.product_low;
  assign power = field.power;
  assign leading_zeros = field.leading_zeros;
  assign upper = high[63];

  // normal mantissa and halfway test
  logic [53:0] mantissa;
  logic dropped_zero;
  logic exact_window;
  logic exact_halfway;
  logic round_up;
  logic [53:0] rounded;
  logic rollover;

  assign mantissa = upper ? high[63:10] : high[62:9];
  assign dropped_zero = upper ? (high[9:0] == 10'd0) : (high[8:0] == 9'd0);
  assign exact_window = (power >= -11'sd4) && (power <= 11'sd23);
  assign exact_halfway = (low <= 64'd1) && exact_window && (mantissa[1:0] == 2'b01) && dropped_zero;
  assign round_up = mantissa[0] & ~exact_halfway;
  assign rounded = {1'b0, mantissa[53:1]} + {53'd0, round_up};
  assign rollover = rounded[53];

  // binary exponent
  // Bits 28..16 of q * 217706 are floor(q * log2(10)) for every q from -342 to 308. A rollover to 2^53 leaves the
  // fraction bits at zero and adds one to the exponent.
  logic signed [12:0] power_log;
  logic [10:0] normal_exponent;

  assign power_log = 13'((power * 29'sd217706) >>> 16);
  assign normal_exponent = 11'(power_log + 13'sd1086 - signed'({7'd0, leading_zeros}) + signed'({12'd0, upper}) + signed'({12'd0, rollover}));

  // exponent limits
  // Only q up to -308 can give a subnormal and only q from 289 can overflow, whatever leading_zeros, upper and the
  // rollover are. Inside those ranges both decisions come from 64-entry tables on the low six bits of q, which hold
  // the same floor(q * 217706 / 2^16) evaluated at elaboration for the 64 values of q sharing the range's low bits.
  localparam int SUBNORMAL_LIMIT = -308;
  localparam int OVERFLOW_LIMIT = 289;

  function automatic int power_log_of(input int q);
    return int'((longint'(q) * 217706) >>> 16);
  endfunction

  // product shift to the subnormal mantissa, less leading_zeros
  function automatic logic signed [8:0] subnormal_offset(input int index);
    int q;
    q = SMALLEST_POWER + (((index - SMALLEST_POWER) % 64) + 64) % 64;
    return 9'(-1076 - power_log_of(q));
  endfunction

  // largest leading_zeros that still overflows, less upper and the rollover
  function automatic logic signed [8:0] overflow_headroom(input int index);
    int q;
    q = OVERFLOW_LIMIT + (((index - OVERFLOW_LIMIT) % 64) + 64) % 64;
    return 9'(power_log_of(q) + 1086 - 2047);
  endfunction

  logic signed [8:0] offset_table [64];
  logic signed [8:0] headroom_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_table
    assign offset_table[i] = subnormal_offset(i);
    assign headroom_table[i] = overflow_headroom(i);
  end

  // overflow
  logic signed [9:0] overflow_margin;
  logic overflow;

  assign overflow_margin = headroom_table[power[5:0]] + signed'({9'd0, upper}) + signed'({9'd0, rollover});
  assign overflow = (power >= 11'(OVERFLOW_LIMIT)) && (overflow_margin >= signed'({4'd0, leading_zeros}));

  // subnormal shift and rounding
  // The mantissa shift (upper + 9) and the subnormal shift (1 - binary exponent) add up to one shift of the product
  // word, leading_zeros + offset. A shift of 64 or more leaves zero, which is also the result the method asks for.
  logic signed [9:0] subnormal_shift;
  logic [53:0] shifted_high;
  logic [53:0] subnormal_mantissa;
  logic [52:0] subnormal_rounded;
  logic subnormal;

  assign subnormal_shift = signed'({4'd0, leading_zeros}) + offset_table[power[5:0]];
  assign shifted_high = 54'(high >> subnormal_shift[5:0]);
  assign subnormal_mantissa = (subnormal_shift > 10'sd63) ? 54'd0 : shifted_high;
  assign subnormal_rounded = subnormal_mantissa[53:1] + {52'd0, subnormal_mantissa[0]};
  assign subnormal = (power <= 11'(SUBNORMAL_LIMIT)) && (subnormal_shift >= 10'sd10 + signed'({9'd0, upper}));

  // packed value
  // A subnormal that rounds up to 2^52 carries into the exponent field and gives the smallest normal number.
  logic [63:0] scaled_value;

  always_comb begin
    if (subnormal) begin
      scaled_value = {field.sign, 10'd0, subnormal_rounded};
    end else if (overflow) begin
      scaled_value = {field.sign, 11'h7FF, 52'd0};
    end else begin
      scaled_value = {field.sign, normal_exponent, rounded[51:0]};
    end
  end

  // escalation request
  logic [63:0] significand;

  assign significand = field.normalized >> leading_zeros;
  assign escalate_request = field.valid & field.escalate;
  assign escalate_entry = {field.reason, field.sign, field.tag, 161'd0, field.power, significand};

  // result by kind
  logic [1:0] next_status;
  logic [63:0] next_data;

  always_comb begin
    next_status = STATUS_UNFINISHED;
    next_data = 64'd0;
    case (field.kind)
      KIND_SCALE: begin
        if (field.escalate) begin
          next_status = escalate_grant ? STATUS_ESCALATED : STATUS_UNFINISHED;
        end else begin
          next_status = STATUS_VALUE;
          next_data = scaled_value;
        end
      end
      KIND_ZERO: begin
        next_status = STATUS_VALUE;
        next_data = {field.sign, 63'd0};
      end
      KIND_INFINITY: begin
        next_status = STATUS_VALUE;
        next_data = {field.sign, 11'h7FF, 52'd0};
      end
      KIND_MALFORMED: begin
        next_status = STATUS_MALFORMED;
      end
      KIND_ESCALATED: begin
        next_status = STATUS_ESCALATED;
      end
      default: begin
        next_status = STATUS_UNFINISHED;
      end
    endcase
  end

  // result register
  logic result_clock;

  npe_clock_gate result_gate (
    .clock(clock),
    .enable(field.valid),
    .scan_enable(scan_enable),
    .gated_clock(result_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= field.valid;
    end
  end

  always_ff @(posedge result_clock) begin
    result.status <= next_status;
    result.tag <= field.tag;
    result.data <= next_data;
  end

endmodule
