// Field records, queue entry formats and fast-path arithmetic of the slice testbench
package npe_tb_pkg;

  import npe_pkg::*;

  localparam int RECORD_BITS = 1280;
  localparam int RECORD_LINES = 4096;

  // One vector line of the reference model, unpacked
  typedef struct {
    logic [1023:0] text;
    int length;
    logic [63:0] data;
    logic [1:0] status;
    logic [2:0] reason;
    bit second_pass;
    bit predicted;
    logic [63:0] significand;
    int power;
    string origin;
  } field_record_t;

  // Frame seen on or sent to the ring
  class ring_frame;
    byte unsigned bytes[$];
    int start;
  endclass

  typedef byte unsigned byte_queue_t[$];

  function automatic field_record_t unpack_record(logic [RECORD_BITS-1:0] line, string origin);
    field_record_t record;
    record.text = line[1023:0];
    record.length = int'(line[1031:1024]);
    record.data = line[1095:1032];
    record.status = line[1097:1096];
    record.reason = line[1100:1098];
    record.second_pass = line[1101];
    record.predicted = line[1102];
    record.significand = line[1167:1104];
    record.power = int'($signed(line[1178:1168]));
    record.origin = origin;
    return record;
  endfunction

  function automatic byte unsigned text_byte(field_record_t record, int index);
    return record.text[8*index +: 8];
  endfunction

  function automatic string text_string(field_record_t record);
    string result;
    byte unsigned character;
    result = "";
    for (int i = 0; i < record.length; i++) begin
      character = record.text[8*i +: 8];
      if (character >= 8'h20 && character < 8'h7F) begin
        result = {result, $sformatf("%c", character)};
      end else begin
        result = {result, $sformatf("\\x%02h", character)};
      end
    end
    return result;
  endfunction

  function automatic bit text_is_negative(field_record_t record);
    return record.length > 0 && record.text[7:0] == "-";
  endfunction

  function automatic logic [3:0] character_code(byte unsigned character);
    if (character >= "0" && character <= "9") begin
      return 4'(character - "0");
    end
    case (character)
      ".": return CODE_POINT;
      "e", "E": return CODE_EXPONENT;
      "+": return CODE_PLUS;
      "-": return CODE_MINUS;
      default: return 4'hE;
    endcase
  endfunction

  function automatic logic [255:0] digit_entry(field_record_t record, logic [15:0] tag, logic [2:0] reason);
    logic [255:0] entry;
    entry = '0;
    entry[255:253] = reason;
    entry[252] = text_is_negative(record);
    entry[251:236] = tag;
    entry[235:230] = 6'(record.length);
    for (int i = 0; i < SLOT_CHARS; i++) begin
      entry[4*i +: 4] = (i < record.length) ? character_code(record.text[8*i +: 8]) : CODE_EMPTY;
    end
    return entry;
  endfunction

  function automatic logic [255:0] value_entry(field_record_t record, logic [15:0] tag, logic [2:0] reason);
    logic [255:0] entry;
    entry = '0;
    entry[255:253] = reason;
    entry[252] = text_is_negative(record);
    entry[251:236] = tag;
    entry[74:64] = 11'(record.power);
    entry[63:0] = record.significand;
    return entry;
  endfunction

  // Result of the Eisel-Lemire fast path for one entry
  typedef struct packed {
    logic [63:0] data;
    logic second_pass;
    logic still_ambiguous;
  } fast_path_t;

  function automatic fast_path_t fast_path(logic sign, logic [63:0] significand, int power, logic [127:0] entry);
    fast_path_t result;
    logic [63:0] high_half;
    logic [63:0] low_half;
    logic [63:0] normalized;
    logic [63:0] upper_word;
    logic [63:0] lower_word;
    logic [63:0] mantissa;
    logic [127:0] product;
    logic [127:0] correction;
    int leading;
    int upper_bit;
    int exponent;

    result = '0;
    high_half = entry[127:64];
    low_half = entry[63:0];

    if (significand == 0 || power < SMALLEST_POWER) begin
      result.data = {sign, 63'd0};
      return result;
    end
    if (power > LARGEST_POWER) begin
      result.data = {sign, 11'h7FF, 52'd0};
      return result;
    end

    leading = 0;
    while (!significand[63 - leading]) begin
      leading++;
    end
    normalized = significand << leading;
    product = {64'd0, normalized} * {64'd0, high_half};
    upper_word = product[127:64];
    lower_word = product[63:0];

    // second product only when the first ends in nine ones
    if (upper_word[8:0] == 9'h1FF && low_half != 0) begin
      result.second_pass = 1'b1;
      correction = {64'd0, normalized} * {64'd0, low_half};
      lower_word = lower_word + correction[127:64];
      if (correction[127:64] > lower_word) begin
        upper_word = upper_word + 64'd1;
      end
      if (upper_word[8:0] == 9'h1FF && lower_word == '1 && (power < -27 || power > 55)) begin
        result.still_ambiguous = 1'b1;
      end
    end

    upper_bit = int'(upper_word[63]);
    mantissa = upper_word >> (upper_bit + 9);
    exponent = ((217706 * power) >>> 16) + 63 + upper_bit - leading + 1023;

    // subnormal results
    if (exponent <= 0) begin
      if (1 - exponent >= 64) begin
        result.data = {sign, 63'd0};
        return result;
      end
      mantissa = mantissa >> (1 - exponent);
      mantissa = mantissa + (mantissa & 64'd1);
      mantissa = mantissa >> 1;
      exponent = (mantissa < 64'h0010_0000_0000_0000) ? 0 : 1;
      result.data = {sign, 11'(exponent), mantissa[51:0]};
      return result;
    end

    // exact halfway rounds to even
    if (lower_word <= 64'd1 && power >= -4 && power <= 23 && mantissa[1:0] == 2'b01
        && (mantissa << (upper_bit + 9)) == upper_word) begin
      mantissa[0] = 1'b0;
    end
    mantissa = mantissa + (mantissa & 64'd1);
    mantissa = mantissa >> 1;
    if (mantissa >= 64'h0020_0000_0000_0000) begin
      mantissa = 64'h0010_0000_0000_0000;
      exponent++;
    end
    mantissa[52] = 1'b0;
    if (exponent >= 2047) begin
      result.data = {sign, 11'h7FF, 52'd0};
    end else begin
      result.data = {sign, 11'(exponent), mantissa[51:0]};
    end
    return result;
  endfunction

  // Records that go through the fast path and read the table
  function automatic bit uses_table(field_record_t record);
    return record.status == STATUS_VALUE && record.reason == REASON_NONE
      && record.significand != 0 && record.power >= SMALLEST_POWER && record.power <= LARGEST_POWER;
  endfunction

  function automatic bit has_text_escalation(field_record_t record);
    return record.reason == REASON_DIGITS || record.reason == REASON_EXPONENT;
  endfunction

  // Fields whose first product asks for the multiplier again
  function automatic bit wants_second_pass(field_record_t record);
    return record.second_pass && (record.reason == REASON_NONE || record.reason == REASON_AMBIGUOUS)
      && record.status != STATUS_MALFORMED && !(record.status == STATUS_UNFINISHED && record.reason == REASON_NONE);
  endfunction

endpackage
