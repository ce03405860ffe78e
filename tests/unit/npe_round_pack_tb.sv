// Self-checking testbench of the round and pack stage
module npe_round_pack_tb;
  import npe_pkg::*;

  logic clock = 1'b0;
  logic reset;
  logic scan_enable;
  rounding_field_t field;
  logic result_valid;
  result_t result;
  logic escalate_request;
  logic [255:0] escalate_entry;
  logic escalate_grant;
  logic queue_room;

  npe_round_pack dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .field(field),
    .result_valid(result_valid),
    .result(result),
    .escalate_request(escalate_request),
    .escalate_entry(escalate_entry),
    .escalate_grant(escalate_grant)
  );

  always #5 clock = ~clock;

  // the exception queue answers in the same cycle
  assign escalate_grant = escalate_request & queue_room;

  int passed = 0;
  int failed = 0;
  int scaled_checked = 0;
  int subnormal_checked = 0;
  int overflow_checked = 0;
  int rollover_checked = 0;
  int halfway_checked = 0;
  int ties_to_even = 0;
  int ambiguous_skipped = 0;

  function automatic void check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL at %0t: %s", $time, message);
      end
    end
  endfunction

  // power table
  // Entries follow the method: 5^q truncated to 128 bits for q >= 0, floor(2^b / 5^-q) + 1 cut to 128 bits below 0.
  localparam int WIDE = 1800;
  logic [127:0] power_table [TABLE_ENTRIES];

  function automatic int bit_length(input logic [WIDE-1:0] value);
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (value[i]) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  task automatic build_power_table();
    logic [WIDE-1:0] power;
    logic [WIDE-1:0] quotient;
    int length;
    int z;
    int b;
    power = WIDE'(1);
    for (int q = 0; q <= LARGEST_POWER; q++) begin
      length = bit_length(power);
      if (length > 128) begin
        power_table[q - SMALLEST_POWER] = 128'(power >> (length - 128));
      end else begin
        power_table[q - SMALLEST_POWER] = 128'(power << (128 - length));
      end
      power = power * WIDE'(5);
    end
    power = WIDE'(5);
    for (int q = -1; q >= SMALLEST_POWER; q--) begin
      z = bit_length(power);
      b = (q >= -27) ? z + 127 : 2 * z + 128;
      quotient = ((WIDE'(1) << b) / power) + WIDE'(1);
      length = bit_length(quotient);
      if (length > 128) begin
        quotient = quotient >> (length - 128);
      end
      power_table[q - SMALLEST_POWER] = quotient[127:0];
      power = power * WIDE'(5);
    end
  endtask

  function automatic int leading_zero_count(input logic [63:0] value);
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) begin
        return 63 - i;
      end
    end
    return 64;
  endfunction

  // biased exponent that RND delivers, before the top product bit is added
  function automatic logic signed [12:0] exponent_base_of(input int q, input int lz);
    return 13'(((217706 * q) >>> 16) + 63 - lz + 1023);
  endfunction

  // reference rounding, written step by step from the method
  function automatic logic [63:0] reference_value(input logic [63:0] high, input logic [63:0] low, input int q, input int lz, input logic sign);
    int upperbit;
    int power2;
    logic [63:0] mantissa;
    logic [63:0] sign_word;
    sign_word = {sign, 63'd0};
    upperbit = int'(high[63]);
    mantissa = high >> (upperbit + 9);
    power2 = ((217706 * q) >>> 16) + 63 + upperbit - lz + 1023;
    if (power2 <= 0) begin
      if (1 - power2 >= 64) begin
        return sign_word;
      end
      mantissa = mantissa >> (1 - power2);
      mantissa = mantissa + (mantissa & 64'd1);
      mantissa = mantissa >> 1;
      power2 = (mantissa < (64'd1 << 52)) ? 0 : 1;
      return sign_word | (64'(power2) << 52) | (mantissa & ((64'd1 << 52) - 64'd1));
    end
    if (low <= 64'd1 && q >= -4 && q <= 23 && (mantissa & 64'd3) == 64'd1 && (mantissa << (upperbit + 9)) == high) begin
      mantissa = mantissa & ~64'd1;
    end
    mantissa = mantissa + (mantissa & 64'd1);
    mantissa = mantissa >> 1;
    if (mantissa >= (64'd1 << 53)) begin
      mantissa = 64'd1 << 52;
      power2 = power2 + 1;
    end
    mantissa = mantissa & ~(64'd1 << 52);
    if (power2 >= 2047) begin
      return sign_word | 64'h7FF0_0000_0000_0000;
    end
    return sign_word | (64'(power2) << 52) | mantissa;
  endfunction

  // first and second product of the fast path, as the multiplier and the round decision deliver them
  function automatic logic scale_field(input logic [63:0] w, input int q, input logic sign, output rounding_field_t scaled);
    logic [127:0] entry;
    logic [127:0] product;
    logic [127:0] second;
    logic [63:0] high;
    logic [63:0] low;
    logic [63:0] normalized;
    int lz;
    logic second_pass;
    entry = power_table[q - SMALLEST_POWER];
    lz = leading_zero_count(w);
    normalized = w << lz;
    product = {64'd0, normalized} * {64'd0, entry[127:64]};
    high = product[127:64];
    low = product[63:0];
    second_pass = (high[8:0] == 9'h1FF) && (entry[63:0] != 64'd0);
    if (second_pass) begin
      second = {64'd0, normalized} * {64'd0, entry[63:0]};
      low = low + second[127:64];
      if (second[127:64] > low) begin
        high = high + 64'd1;
      end
    end
    scaled = '0;
    scaled.valid = 1'b1;
    scaled.kind = KIND_SCALE;
    scaled.sign = sign;
    scaled.tag = 16'($urandom());
    scaled.power = 11'(q);
    scaled.leading_zeros = 6'(lz);
    scaled.exponent_base = exponent_base_of(q, lz);
    scaled.normalized = normalized;
    scaled.product_high = high;
    scaled.product_low = low;
    return !(second_pass && high[8:0] == 9'h1FF && low == 64'hFFFF_FFFF_FFFF_FFFF && (q < -27 || q > 55));
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_significand();
    logic [63:0] limit;
    int digits;
    digits = 1 + ($urandom() % 19);
    limit = 64'd1;
    for (int i = 0; i < digits; i++) begin
      limit = limit * 64'd10;
    end
    return limit / 64'd10 + random_word() % (limit - limit / 64'd10);
  endfunction

  function automatic int random_power();
    case ($urandom() % 6)
      0: return SMALLEST_POWER + int'($urandom() % 40);
      1: return LARGEST_POWER - int'($urandom() % 30);
      2: return -30 + int'($urandom() % 60);
      default: return SMALLEST_POWER + int'($urandom() % TABLE_ENTRIES);
    endcase
  endfunction

  function automatic rounding_field_t random_field();
    rounding_field_t value;
    value = '0;
    value.valid = 1'b1;
    value.kind = KIND_SCALE;
    value.reason = 3'($urandom());
    value.sign = 1'($urandom());
    value.tag = 16'($urandom());
    value.power = 11'(random_power());
    value.leading_zeros = 6'($urandom());
    value.exponent_base = exponent_base_of(int'(value.power), int'(value.leading_zeros));
    value.normalized = random_word();
    value.product_high = random_word() | 64'h4000_0000_0000_0000;
    value.product_low = random_word();
    return value;
  endfunction

  // expected outcome of the field in the result register
  logic expected_valid;
  result_t expected_result;
  result_t previous_result;
  logic previous_capture;
  logic scan_next = 1'b0;

  function automatic result_t expected_for(input rounding_field_t value, input logic room);
    result_t outcome;
    outcome.tag = value.tag;
    outcome.data = 64'd0;
    case (value.kind)
      KIND_SCALE: begin
        if (value.escalate) begin
          outcome.status = room ? STATUS_ESCALATED : STATUS_UNFINISHED;
        end else begin
          outcome.status = STATUS_VALUE;
          outcome.data = reference_value(value.product_high, value.product_low, int'(value.power), int'(value.leading_zeros), value.sign);
        end
      end
      KIND_ZERO: begin
        outcome.status = STATUS_VALUE;
        outcome.data = {value.sign, 63'd0};
      end
      KIND_INFINITY: begin
        outcome.status = STATUS_VALUE;
        outcome.data = {value.sign, 63'h7FF0_0000_0000_0000};
      end
      KIND_MALFORMED: begin
        outcome.status = STATUS_MALFORMED;
      end
      KIND_ESCALATED: begin
        outcome.status = STATUS_ESCALATED;
      end
      default: begin
        outcome.status = STATUS_UNFINISHED;
      end
    endcase
    return outcome;
  endfunction

  // one cycle: check the registered result, drive the next field after the falling edge, check the request
  task automatic cycle(input rounding_field_t value, input logic room, input logic reset_value);
    logic [255:0] entry;
    @(negedge clock);
    check(result_valid === expected_valid, $sformatf("result_valid %b, expected %b", result_valid, expected_valid));
    if (expected_valid && result_valid === 1'b1) begin
      check(result === expected_result, $sformatf("result status %0d tag %h data %h, expected status %0d tag %h data %h",
        result.status, result.tag, result.data, expected_result.status, expected_result.tag, expected_result.data));
    end
    if (!previous_capture) begin
      check(result === previous_result, "result register changed while its clock was gated");
    end
    previous_result = result;

    reset = reset_value;
    scan_enable = scan_next;
    previous_capture = value.valid || scan_next;
    field = value;
    queue_room = room;
    expected_valid = value.valid && !reset_value;
    if (value.valid) begin
      expected_result = expected_for(value, room);
    end
    #1;
    check(escalate_request === (value.valid && value.escalate), $sformatf("escalate_request %b for valid %b escalate %b", escalate_request, value.valid, value.escalate));
    if (value.valid && value.escalate) begin
      entry = '0;
      entry[255:253] = value.reason;
      entry[252] = value.sign;
      entry[251:236] = value.tag;
      entry[74:64] = value.power;
      entry[63:0] = value.normalized >> value.leading_zeros;
      check(escalate_entry === entry, $sformatf("escalate_entry %h, expected %h", escalate_entry, entry));
    end
  endtask

  task automatic scaled_cycle(input rounding_field_t value);
    logic [63:0] expected_data;
    logic [63:0] mantissa;
    int power2;
    // the loops below set q and leading_zeros after the field is drawn
    value.exponent_base = exponent_base_of(int'(value.power), int'(value.leading_zeros));
    expected_data = reference_value(value.product_high, value.product_low, int'(value.power), int'(value.leading_zeros), value.sign);
    power2 = ((217706 * int'(value.power)) >>> 16) + 1086 + int'(value.product_high[63]) - int'(value.leading_zeros);
    scaled_checked++;
    if (power2 <= 0) begin
      subnormal_checked++;
    end
    if (expected_data[62:52] == 11'h7FF) begin
      overflow_checked++;
    end
    if (power2 > 0 && value.product_low <= 64'd1 && value.power >= -11'sd4 && value.power <= 11'sd23) begin
      mantissa = value.product_high >> (int'(value.product_high[63]) + 9);
      if (mantissa[1:0] == 2'b01 && (mantissa << (int'(value.product_high[63]) + 9)) == value.product_high) begin
        ties_to_even++;
      end
    end
    cycle(value, 1'b0, 1'b0);
  endtask

  // known conversions (IEEE 754 binary64 bit patterns)
  task automatic known_conversion(input logic [63:0] w, input int q, input logic [63:0] expected_bits);
    rounding_field_t value;
    logic finished;
    finished = scale_field(w, q, 1'b0, value);
    check(finished, $sformatf("%0de%0d is ambiguous in the fast path", w, q));
    check(reference_value(value.product_high, value.product_low, q, int'(value.leading_zeros), 1'b0) == expected_bits,
      $sformatf("reference gives %h for %0de%0d, expected %h", reference_value(value.product_high, value.product_low, q, int'(value.leading_zeros), 1'b0), w, q, expected_bits));
    scaled_cycle(value);
    cycle('0, 1'b0, 1'b0);
    check(result.data === expected_bits && result.status === STATUS_VALUE, $sformatf("%0de%0d gives %h, expected %h", w, q, result.data, expected_bits));
  endtask

  initial begin
    rounding_field_t value;
    logic [63:0] mantissa;
    int target;
    int lz;

    build_power_table();
    reset = 1'b1;
    scan_enable = 1'b0;
    field = '0;
    queue_room = 1'b0;
    expected_valid = 1'b0;
    expected_result = '0;
    repeat (3) @(negedge clock);
    previous_capture = 1'b1;
    cycle('0, 1'b0, 1'b0);

    // table spot checks against published entries
    check(power_table[0] == 128'heef453d6923bd65a_113faa2906a13b3f, "table entry for q = -342");
    check(power_table[342] == 128'h8000000000000000_0000000000000000, "table entry for q = 0");
    check(power_table[343] == 128'ha000000000000000_0000000000000000, "table entry for q = 1");

    // known conversions
    known_conversion(64'd1, 0, 64'h3FF0000000000000);
    known_conversion(64'd1, -1, 64'h3FB999999999999A);
    known_conversion(64'd25, -1, 64'h4004000000000000);
    known_conversion(64'd75, -2, 64'h3FE8000000000000);
    known_conversion(64'd1225, -2, 64'h4028800000000000);
    known_conversion(64'd3, -1, 64'h3FD3333333333333);
    known_conversion(64'd123456789, 0, 64'h419D6F3454000000);
    known_conversion(64'd1, 23, 64'h44B52D02C7E14AF6);
    known_conversion(64'd45035996273704975, -1, 64'h4330000000000002);
    known_conversion(64'd9007199254740993, 0, 64'h4340000000000000);
    known_conversion(64'd90071992547409950, -1, 64'h4340000000000002);
    known_conversion(64'd72057594037927933, 0, 64'h4370000000000000);
    known_conversion(64'd314159265358979323, -17, 64'h400921FB54442D18);
    known_conversion(64'd9999999999999999999, 0, 64'h43E158E460913D00);
    known_conversion(64'd1, -300, 64'h01A56E1FC2F8F359);
    known_conversion(64'd49, -325, 64'h0000000000000001);
    known_conversion(64'd5, -324, 64'h0000000000000001);
    known_conversion(64'd1, -320, 64'h00000000000007E8);
    known_conversion(64'd22250738585072014, -324, 64'h0010000000000000);
    known_conversion(64'd22250738585072011, -324, 64'h000FFFFFFFFFFFFF);
    known_conversion(64'd24703282292062328, -340, 64'h0000000000000001);
    known_conversion(64'd24703282292062327, -340, 64'h0000000000000000);
    known_conversion(64'd17976931348623157, 292, 64'h7FEFFFFFFFFFFFFF);
    known_conversion(64'd17976931348623159, 292, 64'h7FF0000000000000);
    known_conversion(64'd898846567431158, 293, 64'h7FE0000000000000);
    known_conversion(64'd18, 307, 64'h7FF0000000000000);

    // random significands through the fast path
    for (int i = 0; i < 40000; i++) begin
      if (scale_field(random_significand(), random_power(), 1'($urandom()), value)) begin
        scaled_cycle(value);
      end else begin
        ambiguous_skipped++;
      end
    end

    // every power and leading zero count, with and without a rollover
    for (int q = SMALLEST_POWER; q <= LARGEST_POWER; q++) begin
      for (int z = 0; z < 64; z++) begin
        value = random_field();
        value.power = 11'(q);
        value.leading_zeros = 6'(z);
        if (z % 2 == 1) begin
          value.product_high = value.product_high | (value.product_high[63] ? 64'hFFFF_FFFF_FFFF_FC00 : 64'h7FFF_FFFF_FFFF_FE00);
          rollover_checked++;
        end
        scaled_cycle(value);
      end
    end

    // subnormal boundary: power2 from -66 to 2
    for (int i = 0; i < 20000; i++) begin
      value = random_field();
      value.power = 11'(SMALLEST_POWER + int'($urandom() % 40));
      target = -66 + int'($urandom() % 69);
      lz = ((217706 * int'(value.power)) >>> 16) + 1086 + int'(value.product_high[63]) - target;
      if (lz >= 0 && lz <= 63) begin
        value.leading_zeros = 6'(lz);
        if ($urandom() % 3 == 0) begin
          value.product_high = value.product_high | 64'h7FFF_FFFF_FFFF_FFFF;
        end
        scaled_cycle(value);
      end
    end

    // 2^52 rollover and overflow to infinity: power2 from 2043 to 2048
    for (int i = 0; i < 20000; i++) begin
      value = random_field();
      value.power = 11'(LARGEST_POWER - int'($urandom() % 25));
      target = 2043 + int'($urandom() % 6);
      lz = ((217706 * int'(value.power)) >>> 16) + 1086 + int'(value.product_high[63]) - target;
      if (lz >= 0 && lz <= 63) begin
        value.leading_zeros = 6'(lz);
        if ($urandom() % 2 == 0) begin
          value.product_high = value.product_high | (value.product_high[63] ? 64'hFFFF_FFFF_FFFF_FC00 : 64'h7FFF_FFFF_FFFF_FE00);
          rollover_checked++;
        end
        scaled_cycle(value);
      end
    end

    // halfway cases around the exact window of q (-4 to 23)
    for (int i = 0; i < 20000; i++) begin
      value = random_field();
      value.power = 11'(-7 + int'($urandom() % 34));
      mantissa = {10'd1, 54'($urandom()) << 2} | 64'd1 | random_word() << 2;
      value.product_high = value.product_high[63] ? {mantissa[53:0], 10'd0} : {1'b0, mantissa[53:0] | 54'h20_0000_0000_0000, 9'd0};
      if ($urandom() % 4 == 0) begin
        value.product_high[$urandom() % 10] = 1'b1;
      end
      case ($urandom() % 4)
        0: value.product_low = 64'd0;
        1: value.product_low = 64'd1;
        2: value.product_low = 64'd2;
        default: value.product_low = random_word();
      endcase
      value.leading_zeros = 6'($urandom() % 64);
      halfway_checked++;
      scaled_cycle(value);
    end

    // every kind, escalations with and without queue room, gaps, back to back
    for (int i = 0; i < 30000; i++) begin
      value = random_field();
      value.kind = field_kind_t'($urandom() % 6);
      value.escalate = ($urandom() % 4 == 0);
      value.valid = ($urandom() % 5 != 0);
      if (value.kind != KIND_SCALE || value.escalate) begin
        value.exponent_base = 13'($urandom());
      end
      cycle(value, 1'($urandom()), 1'b0);
    end

    // scan enable must not change any result
    for (int i = 0; i < 2000; i++) begin
      scan_next = 1'($urandom());
      value = random_field();
      value.kind = field_kind_t'($urandom() % 6);
      value.valid = 1'($urandom());
      cycle(value, 1'($urandom()), 1'b0);
    end
    scan_next = 1'b0;

    // reset in mid-traffic and a field in the first cycle after it
    for (int i = 0; i < 100; i++) begin
      repeat (1 + ($urandom() % 3)) begin
        cycle(random_field(), 1'($urandom()), 1'b0);
      end
      repeat (1 + ($urandom() % 2)) begin
        cycle(random_field(), 1'($urandom()), 1'b1);
      end
      cycle(random_field(), 1'($urandom()), 1'b0);
    end
    cycle('0, 1'b0, 1'b0);
    cycle('0, 1'b0, 1'b0);

    check(scaled_checked > 100000, $sformatf("only %0d scaled fields were checked", scaled_checked));
    check(subnormal_checked > 1000, $sformatf("only %0d subnormal results were checked", subnormal_checked));
    check(overflow_checked > 1000, $sformatf("only %0d overflows were checked", overflow_checked));
    check(ties_to_even > 1000, $sformatf("only %0d exact halfway cases were checked", ties_to_even));
    check(ambiguous_skipped < 100, $sformatf("%0d random fields were ambiguous", ambiguous_skipped));
    $display("npe_round_pack_tb: %0d scaled fields, %0d subnormal, %0d infinite, %0d with a forced rollover, %0d near halfway, %0d ties to even, %0d ambiguous skipped",
      scaled_checked, subnormal_checked, overflow_checked, rollover_checked, halfway_checked, ties_to_even, ambiguous_skipped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "npe_round_pack_tb failed");
    end
    $finish;
  end

endmodule
