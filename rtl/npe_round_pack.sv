// PACK stage: turns the corrected product of a scaled field into its binary64 result, and gives every other kind of
// field its fixed result. The 54 leading product bits are rounded to nearest even, with ties only inside the exact
// window of q. RND delivers the biased exponent before the top-bit correction, so the exponent takes one small add
// and the subnormal and overflow decisions are compares against constants. An escalating field asks the exception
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
  logic signed [12:0] exponent_base;
  logic upper;

  assign high = field.product_high;
  assign low = field.product_low;
  assign power = field.power;
  assign leading_zeros = field.leading_zeros;
  assign exponent_base = field.exponent_base;
  assign upper = high[63];

  // normal mantissa and halfway test
  logic [53:0] mantissa;
  logic dropped_zero;
  logic exact_window;
  logic exact_halfway;
  logic round_up;
  logic [52:0] rounded;
  logic rollover;

  assign mantissa = upper ? high[63:10] : high[62:9];
  assign dropped_zero = upper ? (high[9:0] == 10'd0) : (high[8:0] == 9'd0);
  assign exact_window = (power >= -11'sd4) && (power <= 11'sd23);
  assign exact_halfway = (low <= 64'd1) && exact_window && (mantissa[1:0] == 2'b01) && dropped_zero;
  assign round_up = mantissa[0] & ~exact_halfway;

  npe_prefix_incrementer #(.WIDTH(53)) u_mantissa_incrementer (
    .value(mantissa[53:1]),
    .increment(round_up),
    .sum(rounded[52:0]),
    .carry_out(rollover)
  );

  // binary exponent
  // A rollover to 2^53 leaves the fraction bits at zero and adds one to the exponent.
  logic [10:0] normal_exponent;

  assign normal_exponent = 11'(exponent_base) + {10'd0, upper} + {10'd0, rollover};

  // exponent limits
  // The result is subnormal when exponent_base + upper is at most zero, and it overflows when that sum reaches 2047.
  // A rollover from 2046 gives exponent 2047 with a zero fraction, which is already infinity, so the overflow test
  // leaves the rollover out.
  logic overflow;
  logic subnormal;

  assign overflow = (exponent_base >= 13'sd2047) | ((exponent_base == 13'sd2046) & upper);
  assign subnormal = upper ? (exponent_base <= -13'sd1) : (exponent_base <= 13'sd0);

  // subnormal shift and rounding
  // The mantissa shift (upper + 9) and the subnormal shift (1 - upper - exponent_base) add up to one shift of the
  // product word by 10 - exponent_base. A shift of 64 or more leaves zero, which is also the result the method asks
  // for, and below that the low six bits of the shift are enough.
  logic [5:0] subnormal_shift;
  logic [53:0] subnormal_mantissa;
  logic [52:0] subnormal_rounded;

  assign subnormal_shift = 6'd10 - exponent_base[5:0];
  assign subnormal_mantissa = (exponent_base < -13'sd53) ? 54'd0 : 54'(high >> subnormal_shift);

  npe_prefix_incrementer #(.WIDTH(53)) u_subnormal_incrementer (
    .value(subnormal_mantissa[53:1]),
    .increment(subnormal_mantissa[0]),
    .sum(subnormal_rounded),
    .carry_out()
  );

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
