// Unit testbench of the front end, self-checking against its own parse of every field and the model's vectors
module npe_front_end_tb;
  import npe_pkg::*;

  localparam int S = SLOT_CHARS;
  localparam int TEXT_BYTES = 256;
  localparam int RECORD_TEXT = 128;
  localparam int MOST_RECORDS = 3000;
  localparam int RING = 16;
  localparam int MOST_MESSAGES = 40;

  typedef logic [7:0] text_t [TEXT_BYTES];

  // What the front end must show for one field. Kind is the kind before the grant for a text escalation.
  typedef struct {
    logic [TAG_BITS-1:0] tag;
    field_kind_t kind;
    bit request;
    logic [QUEUE_ENTRY_BITS-1:0] entry;
    bit sign;
    bit check_sign;
    bit check_significand;
    bit check_power;
    logic [63:0] significand;
    int power;
    bit exact_candidate;
    bit failed;
    int accepted_edge;
  } expected_t;

  function automatic expected_t blank();
    expected_t expected;
    expected.tag = '0;
    expected.kind = KIND_UNFINISHED;
    expected.request = 1'b0;
    expected.entry = '0;
    expected.sign = 1'b0;
    expected.check_sign = 1'b0;
    expected.check_significand = 1'b0;
    expected.check_power = 1'b0;
    expected.significand = '0;
    expected.power = 0;
    expected.exact_candidate = 1'b0;
    expected.failed = 1'b0;
    expected.accepted_edge = 0;
    return expected;
  endfunction

  // clock, reset and ports
  logic clock = 1'b0;
  logic reset = 1'b1;
  logic scan_enable = 1'b0;
  logic [8*BEAT_BYTES-1:0] in_tdata = '0;
  logic [BEAT_BYTES-1:0] in_tkeep = '0;
  logic [USER_BITS-1:0] in_tuser = '0;
  logic in_tvalid = 1'b0;
  logic in_tready = 1'b0;
  logic table_read_valid;
  logic [TABLE_INDEX_BITS-1:0] table_read_index;
  logic ext_escalate_request;
  logic [QUEUE_ENTRY_BITS-1:0] ext_escalate_entry;
  logic ext_escalate_grant;
  reduced_field_t reduced_field;

  always #588 clock = ~clock;

  npe_front_end dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .table_read_valid(table_read_valid),
    .table_read_index(table_read_index),
    .ext_escalate_request(ext_escalate_request),
    .ext_escalate_entry(ext_escalate_entry),
    .ext_escalate_grant(ext_escalate_grant),
    .reduced_field(reduced_field)
  );

  // exception queue answer, refused about one time in four
  logic grant_allowed = 1'b1;

  always @(posedge clock) begin
    grant_allowed <= ($urandom_range(99) < 75);
  end

  assign ext_escalate_grant = ext_escalate_request & grant_allowed;

  // counters
  int passed = 0;
  int failed = 0;
  int messages = 0;
  int kind_count [8];
  int request_count = 0;
  int grant_count = 0;
  int multi_beat_count = 0;
  int sparse_beat_count = 0;
  int ignored_beat_count = 0;
  int empty_last_count = 0;
  int dropped_field_count = 0;
  int reference_mismatches = 0;

  function automatic void complain(string message);
    if (messages < MOST_MESSAGES) begin
      $display("FAIL: %s", message);
    end
    messages++;
  endfunction

  function automatic string show(text_t text, int length);
    string result;
    result = "";
    for (int i = 0; i < length && i < 48; i++) begin
      if (text[i] >= 8'h20 && text[i] < 8'h7F) begin
        result = {result, string'(text[i])};
      end else begin
        result = {result, $sformatf("\\x%02x", text[i])};
      end
    end
    return result;
  endfunction

  // reference parse
  function automatic logic [3:0] character_code(logic [7:0] character);
    if (character >= "0" && character <= "9") begin
      return character[3:0];
    end
    case (character)
      ".": return CODE_POINT;
      "e", "E": return CODE_EXPONENT;
      "+": return CODE_PLUS;
      "-": return CODE_MINUS;
      default: return 4'hE;
    endcase
  endfunction

  function automatic bit is_digit(logic [7:0] character);
    return character >= "0" && character <= "9";
  endfunction

  function automatic expected_t reference(text_t text, int length, logic [TAG_BITS-1:0] tag, bit lost);
    expected_t expected;
    int position;
    bit sign;
    bit saw_point;
    int mantissa_digits;
    int fraction_digits;
    int count;
    logic [63:0] value;
    bit exponent_negative;
    int exponent_digits;
    int exponent_significant;
    int exponent;
    int power;
    bit malformed;

    expected = blank();
    expected.tag = tag;

    // digit entry
    expected.entry[252] = length > 0 && text[0] == "-";
    expected.entry[251:236] = tag;
    expected.entry[235:230] = 6'(length);
    for (int i = 0; i < S; i++) begin
      expected.entry[4*i +: 4] = (i < length) ? character_code(text[i]) : CODE_EMPTY;
    end

    if (lost || length > S) begin
      expected.kind = KIND_UNFINISHED;
      return expected;
    end

    // mantissa
    position = 0;
    sign = 1'b0;
    if (length > 0 && (text[0] == "+" || text[0] == "-")) begin
      sign = text[0] == "-";
      position = 1;
    end
    saw_point = 1'b0;
    mantissa_digits = 0;
    fraction_digits = 0;
    count = 0;
    value = 64'd0;
    while (position < length && (is_digit(text[position]) || (text[position] == "." && !saw_point))) begin
      if (text[position] == ".") begin
        saw_point = 1'b1;
      end else begin
        mantissa_digits++;
        if (saw_point) begin
          fraction_digits++;
        end
        if (count > 0 || text[position] != "0") begin
          count++;
          value = value * 64'd10 + 64'(text[position] - "0");
        end
      end
      position++;
    end
    malformed = mantissa_digits == 0;

    // exponent
    exponent_negative = 1'b0;
    exponent_digits = 0;
    exponent_significant = 0;
    exponent = 0;
    if (position < length && (text[position] == "e" || text[position] == "E")) begin
      position++;
      if (position < length && (text[position] == "+" || text[position] == "-")) begin
        exponent_negative = text[position] == "-";
        position++;
      end
      while (position < length && is_digit(text[position])) begin
        exponent_digits++;
        if (exponent_significant > 0 || text[position] != "0") begin
          exponent_significant++;
          if (exponent_significant <= 6) begin
            exponent = exponent * 10 + int'(text[position] - "0");
          end
        end
        position++;
      end
      malformed = malformed || exponent_digits == 0;
    end
    malformed = malformed || position != length;

    if (malformed) begin
      expected.kind = KIND_MALFORMED;
      return expected;
    end

    expected.sign = sign;
    expected.check_sign = 1'b1;
    if (count == 0) begin
      expected.kind = KIND_ZERO;
      expected.check_significand = 1'b1;
      expected.significand = 64'd0;
      return expected;
    end

    if (count > 19 || exponent_significant > 3) begin
      expected.kind = KIND_ESCALATED;
      expected.request = 1'b1;
      expected.check_sign = 1'b0;
      expected.entry[255:253] = (count > 19) ? REASON_DIGITS : REASON_EXPONENT;
      return expected;
    end

    power = (exponent_negative ? -exponent : exponent) - fraction_digits;
    expected.significand = value;
    expected.power = power;
    expected.check_significand = 1'b1;
    expected.check_power = 1'b1;
    if (power < SMALLEST_POWER) begin
      expected.kind = KIND_ZERO;
    end else if (power > LARGEST_POWER) begin
      expected.kind = KIND_INFINITY;
    end else begin
      expected.kind = KIND_SCALE;
      expected.exact_candidate = count <= 17 && power >= -27 && power <= -1;
    end
    return expected;
  endfunction

  // driving beats
  // The driver works at falling edges. A beat is presented until a rising edge sees in_tready high.
  expected_t pending;
  int edge_count = 0;

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      in_tvalid = 1'b0;
      in_tready = ($urandom_range(99) < 50);
      @(negedge clock);
    end
  endtask

  task automatic present_beat(logic [8*BEAT_BYTES-1:0] data, logic [BEAT_BYTES-1:0] keep, logic [USER_BITS-1:0] user,
                              expected_t expected);
    while ($urandom_range(99) < 12) begin
      idle(1);
    end
    in_tdata = data;
    in_tkeep = keep;
    in_tuser = user;
    in_tvalid = 1'b1;
    pending = expected;
    forever begin
      in_tready = ($urandom_range(99) < 85);
      @(negedge clock);
      if (in_tready) begin
        break;
      end
    end
    in_tvalid = 1'b0;
  endtask

  function automatic logic [BEAT_BYTES-1:0] random_lanes(int kept);
    int lanes [BEAT_BYTES];
    logic [BEAT_BYTES-1:0] keep;
    for (int k = 0; k < BEAT_BYTES; k++) begin
      lanes[k] = k;
    end
    for (int k = BEAT_BYTES - 1; k > 0; k--) begin
      int other;
      int swap;
      other = $urandom_range(k);
      swap = lanes[k];
      lanes[k] = lanes[other];
      lanes[other] = swap;
    end
    keep = '0;
    for (int k = 0; k < kept; k++) begin
      keep[lanes[k]] = 1'b1;
    end
    return keep;
  endfunction

  // Sends the text as one or more beats with dropped bytes anywhere. Without finish the field stays open.
  task automatic send_field(text_t text, int length, logic [TAG_BITS-1:0] tag, bit first_bit, bit finish,
                            expected_t expected);
    int sent;
    int beats;
    bit first_pending;
    bit last;
    bit sparse;
    sent = 0;
    beats = 0;
    first_pending = first_bit;
    sparse = 1'b0;
    forever begin
      int room;
      int kept;
      logic [8*BEAT_BYTES-1:0] data;
      logic [BEAT_BYTES-1:0] keep;
      logic [USER_BITS-1:0] user;
      int next;

      room = length - sent;
      if (room > BEAT_BYTES) begin
        room = BEAT_BYTES;
      end
      if (room == 0) begin
        kept = 0;
      end else if ($urandom_range(99) < 55) begin
        kept = room;
      end else begin
        kept = $urandom_range(room);
      end
      keep = ($urandom_range(99) < 40) ? random_lanes(kept) : BEAT_BYTES'((64'd1 << kept) - 64'd1);
      if (keep != BEAT_BYTES'((64'd1 << kept) - 64'd1)) begin
        sparse = 1'b1;
      end
      for (int k = 0; k < BEAT_BYTES; k++) begin
        data[8*k +: 8] = 8'($urandom);
      end
      next = sent;
      for (int k = 0; k < BEAT_BYTES; k++) begin
        if (keep[k]) begin
          data[8*k +: 8] = text[next];
          next++;
        end
      end
      sent = next;
      last = finish && sent == length && (kept == 0 || $urandom_range(99) >= 8);
      if (last && kept == 0 && beats > 0) begin
        empty_last_count++;
      end
      user = '0;
      user[USER_START] = first_pending;
      user[USER_END] = last;
      user[TAG_BITS:1] = last ? tag : TAG_BITS'($urandom);
      present_beat(data, keep, user, expected);
      beats++;
      first_pending = 1'b0;
      if (last || (!finish && sent == length)) begin
        break;
      end

      // a beat with no kept byte and neither bit, which must be ignored
      if ($urandom_range(99) < 8) begin
        for (int k = 0; k < BEAT_BYTES; k++) begin
          data[8*k +: 8] = 8'($urandom);
        end
        user = '0;
        user[TAG_BITS:1] = TAG_BITS'($urandom);
        present_beat(data, '0, user, expected);
        ignored_beat_count++;
      end
    end
    if (beats > 1) begin
      multi_beat_count++;
    end
    if (sparse) begin
      sparse_beat_count++;
    end
  endtask

  task automatic run_field(text_t text, int length, bit lost);
    logic [TAG_BITS-1:0] tag;
    expected_t expected;
    tag = TAG_BITS'($urandom);
    expected = reference(text, length, tag, lost);
    send_field(text, length, tag, !lost, 1'b1, expected);
  endtask

  task automatic run_string(string value);
    text_t text;
    text = '{default: 8'h00};
    for (int i = 0; i < value.len(); i++) begin
      text[i] = value[i];
    end
    run_field(text, value.len(), 1'b0);
  endtask

  // acceptance of last beats
  expected_t ring [RING];
  bit ring_valid [RING];

  always @(posedge clock) begin
    edge_count = edge_count + 1;
    if (reset) begin
      for (int i = 0; i < RING; i++) begin
        ring_valid[i] = 1'b0;
      end
    end else if (in_tvalid && in_tready && in_tuser[USER_END]) begin
      ring[edge_count % RING] = pending;
      ring[edge_count % RING].accepted_edge = edge_count;
      ring_valid[edge_count % RING] = 1'b1;
    end
  end

  function automatic bit field_at(int accepted_edge, output int slot);
    slot = ((accepted_edge % RING) + RING) % RING;
    return accepted_edge > 0 && ring_valid[slot] && ring[slot].accepted_edge == accepted_edge;
  endfunction

  // checks at each falling edge: request in cycle 2, table read at edge 3, reduced field at edge 5
  always @(negedge clock) begin
    int slot;

    if (field_at(edge_count - 2, slot)) begin
      if (ext_escalate_request !== ring[slot].request) begin
        complain($sformatf("tag %h: escalation request %b, expected %b", ring[slot].tag, ext_escalate_request,
                           ring[slot].request));
        ring[slot].failed = 1'b1;
      end else if (ring[slot].request) begin
        request_count++;
        if (ext_escalate_entry !== ring[slot].entry) begin
          complain($sformatf("tag %h: entry %h, expected %h", ring[slot].tag, ext_escalate_entry, ring[slot].entry));
          ring[slot].failed = 1'b1;
        end
        if (ext_escalate_grant) begin
          grant_count++;
          ring[slot].kind = KIND_ESCALATED;
        end else begin
          ring[slot].kind = KIND_UNFINISHED;
        end
      end
    end else if (ext_escalate_request) begin
      complain("escalation request without a field");
      failed++;
    end

    if (field_at(edge_count - 3, slot)) begin
      if (table_read_valid !== (ring[slot].kind == KIND_SCALE)) begin
        complain($sformatf("tag %h: table read valid %b", ring[slot].tag, table_read_valid));
        ring[slot].failed = 1'b1;
      end else if (table_read_valid && table_read_index !== 10'(ring[slot].power - SMALLEST_POWER)) begin
        complain($sformatf("tag %h: table index %0d, expected %0d", ring[slot].tag, table_read_index,
                           ring[slot].power - SMALLEST_POWER));
        ring[slot].failed = 1'b1;
      end
    end else if (table_read_valid) begin
      complain("table read without a field");
      failed++;
    end

    if (field_at(edge_count - 5, slot)) begin
      expected_t expected;
      bit wrong;
      expected = ring[slot];
      wrong = !reduced_field.valid
           || reduced_field.kind !== expected.kind
           || reduced_field.tag !== expected.tag
           || reduced_field.exact_candidate !== expected.exact_candidate
           || (expected.check_sign && reduced_field.sign !== expected.sign)
           || (expected.check_significand && reduced_field.significand !== expected.significand)
           || (expected.check_power && reduced_field.power !== 11'(expected.power));
      if (wrong) begin
        complain($sformatf("tag %h: reduced kind %0d sign %b w %0d q %0d exact %b, expected kind %0d sign %b w %0d q %0d exact %b",
                           expected.tag, reduced_field.kind, reduced_field.sign, reduced_field.significand,
                           reduced_field.power, reduced_field.exact_candidate, expected.kind, expected.sign,
                           expected.significand, expected.power, expected.exact_candidate));
      end
      if (wrong || expected.failed) begin
        failed++;
      end else begin
        passed++;
      end
      kind_count[expected.kind]++;
      ring_valid[slot] = 1'b0;
    end else if (reduced_field.valid) begin
      complain("reduced field without a field");
      failed++;
    end
  end

  // model vectors
  // Record: text byte k at 8k, length at 1024, data at 1032, status at 1096, reason at 1098, w at 1104, q at 1168.
  logic [1279:0] records [MOST_RECORDS];

  task automatic run_case_file(string directory, string name);
    string path;
    int handle;
    int count;
    path = {directory, "/", name, ".memh"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      complain({"cannot open ", path});
      failed++;
      return;
    end
    $fclose(handle);
    for (int i = 0; i < MOST_RECORDS; i++) begin
      records[i] = '1;
    end
    $readmemh(path, records);
    count = 0;
    for (int i = 0; i < MOST_RECORDS; i++) begin
      text_t text;
      int length;
      logic [63:0] data;
      logic [1:0] status;
      logic [2:0] reason;
      logic [63:0] model_w;
      logic [10:0] model_q;
      int model_power;
      field_kind_t model_kind;
      bit model_request;
      logic [TAG_BITS-1:0] tag;
      expected_t expected;
      bit agrees;

      if (records[i] == '1) begin
        break;
      end
      count++;
      text = '{default: 8'h00};
      for (int k = 0; k < RECORD_TEXT; k++) begin
        text[k] = records[i][8*k +: 8];
      end
      length = int'(records[i][1031:1024]);
      data = records[i][1095:1032];
      status = records[i][1097:1096];
      reason = records[i][1100:1098];
      model_w = records[i][1167:1104];
      model_q = records[i][1178:1168];
      model_power = int'(signed'(model_q));

      // kind the model implies for the front end
      model_request = 1'b0;
      case (status)
        STATUS_UNFINISHED: model_kind = KIND_UNFINISHED;
        STATUS_MALFORMED: model_kind = KIND_MALFORMED;
        STATUS_ESCALATED: begin
          model_request = reason == REASON_DIGITS || reason == REASON_EXPONENT;
          model_kind = model_request ? KIND_ESCALATED : KIND_SCALE;
        end
        default: begin
          if (model_w == 64'd0) begin
            model_kind = KIND_ZERO;
          end else if (model_power >= SMALLEST_POWER && model_power <= LARGEST_POWER) begin
            model_kind = KIND_SCALE;
          end else if (data[62:52] == 11'h7FF) begin
            model_kind = KIND_INFINITY;
          end else begin
            model_kind = KIND_ZERO;
          end
        end
      endcase

      tag = TAG_BITS'($urandom);
      expected = reference(text, length, tag, 1'b0);
      agrees = expected.kind == model_kind && expected.request == model_request;
      if (model_request) begin
        agrees = agrees && expected.entry[255:253] == reason;
      end
      if (expected.check_power) begin
        agrees = agrees && expected.significand == model_w && 11'(expected.power) == model_q;
      end
      if (!agrees) begin
        complain($sformatf("%s record %0d \"%s\": testbench parse kind %0d w %0d q %0d, model status %0d reason %0d w %0d q %0d",
                           name, i, show(text, length), expected.kind, expected.significand, expected.power, status,
                           reason, model_w, model_power));
        reference_mismatches++;
        failed++;
      end

      // the model's values are the ones checked
      expected.kind = model_kind;
      expected.request = model_request;
      if (expected.check_power) begin
        expected.significand = model_w;
        expected.power = model_power;
      end
      send_field(text, length, tag, 1'b1, 1'b1, expected);
    end
    $display("case file %s: %0d records", name, count);
    if (count == 0) begin
      complain({"no records in ", path});
      failed++;
    end
  endtask

  // random text
  function automatic int random_digits(ref text_t text, input int position, input int most);
    int count;
    count = $urandom_range(most);
    for (int i = 0; i < count && position < TEXT_BYTES; i++) begin
      if ($urandom_range(99) < 15) begin
        text[position] = "0";
      end else begin
        text[position] = 8'("0" + $urandom_range(9));
      end
      position++;
    end
    return position;
  endfunction

  task automatic random_text(output text_t text, output int length);
    int position;
    text = '{default: 8'h00};
    position = 0;
    case ($urandom_range(5))
      0: begin
        text[position] = "-";
        position++;
      end
      1: begin
        text[position] = "+";
        position++;
      end
      default: ;
    endcase
    if ($urandom_range(99) < 30) begin
      position = random_digits(text, position, 4);
      for (int i = $urandom_range(3); i > 0; i--) begin
        text[position] = "0";
        position++;
      end
    end
    position = random_digits(text, position, (($urandom_range(99) < 20) ? 22 : 10));
    if ($urandom_range(99) < 60) begin
      text[position] = ".";
      position++;
      position = random_digits(text, position, (($urandom_range(99) < 20) ? 22 : 8));
    end
    if ($urandom_range(99) < 50) begin
      text[position] = ($urandom_range(1) == 0) ? "e" : "E";
      position++;
      case ($urandom_range(2))
        0: begin
          text[position] = "-";
          position++;
        end
        1: begin
          text[position] = "+";
          position++;
        end
        default: ;
      endcase
      position = random_digits(text, position, (($urandom_range(99) < 20) ? 6 : 3));
    end

    // an odd byte now and then
    if ($urandom_range(99) < 10) begin
      logic [7:0] odd [10];
      int place;
      odd = '{8'h20, 8'h00, 8'h2E, 8'h2B, 8'h2D, 8'h65, 8'h78, 8'hFF, 8'h2C, 8'h45};
      place = $urandom_range(position);
      for (int i = position; i > place; i--) begin
        text[i] = text[i-1];
      end
      text[place] = odd[$urandom_range(9)];
      position++;
    end
    length = position;
  endtask

  // scenarios
  string directed [] = '{
    "5", "-5.", ".5", "+0012.50e-003", "1E308", "0", "-0", "+0.000", "0e99999", "-0e-1234", "1e-342", "1e-343",
    "9999999999999999999e-342", "1e308", "1e309", "0.1e309", "12345678901234567890", "1234567890123456789",
    "0.0000000000000000000000000001", "1e999", "1e0999", "1e1000", "1e-0001", "7E+003", "2.5", "0.75", "12.25",
    "0.03125", "-2.5e-0", "123456789012345678.9", "12345678901234567.89", "", "+", "-", ".", "e", "1e", "1e+",
    "1.2.3", "1e3e4", "+-1", "1-", "1e+-2", " 1", "1 ", "abc", "1.5f", "5e-1.", "-.e1", "9223372036854775807",
    "18446744073709551615", "4503599627370497.5", "-4.9406564584124654e-324", "1.7976931348623157e308",
    "000000000000000000000000000000001", "0.000000000000000000000000000001", "1234567890123456789e-27",
    "12345678901234567e-27", "123456789012345678e-1"
  };

  task automatic run_directed();
    foreach (directed[i]) begin
      run_string(directed[i]);
    end
  endtask

  // slot-sized fields, filled with digits or broken at the end
  task automatic run_slot_lengths();
    for (int extra = -1; extra <= 2; extra++) begin
      for (int shape = 0; shape < 4; shape++) begin
        text_t text;
        int length;
        length = S + extra;
        text = '{default: "0"};
        case (shape)
          0: text[length-1] = "7";
          1: begin
            text[1] = ".";
            text[length-1] = "3";
          end
          2: begin
            text[0] = "-";
            text[length-3] = "e";
            text[length-2] = "-";
            text[length-1] = "5";
          end
          default: begin
            for (int i = 0; i < length; i++) begin
              text[i] = 8'("1" + i % 9);
            end
          end
        endcase
        run_field(text, length, 1'b0);
      end
    end
  endtask

  // fields far past the slot, whose length must not wrap
  task automatic run_long_fields();
    int lengths [] = '{100, 127, 128, 129, 130, 131, 140, 160, 192, 200, 255, 256};
    foreach (lengths[i]) begin
      text_t text;
      text = '{default: "0"};
      text[lengths[i]-1] = "1";
      run_field(text, lengths[i], 1'b0);
    end
  endtask

  task automatic pulse_reset(int cycles);
    reset = 1'b1;
    idle(cycles);
    reset = 1'b0;
  endtask

  // a field whose first beat is not seen, and an open field dropped by a new first beat
  task automatic run_protocol();
    text_t text;
    expected_t none;
    string good;
    none = blank();

    // lost start right after reset
    pulse_reset(3);
    text = '{default: "1"};
    run_field(text, 3, 1'b1);
    text[0] = ".";
    run_field(text, S + 5, 1'b1);

    // lost start after a complete field
    run_string("42");
    run_field(text, 7, 1'b1);

    // open fields dropped by a first beat
    for (int i = 0; i < 20; i++) begin
      text = '{default: "9"};
      text[1] = "x";
      send_field(text, $urandom_range(S + 4), 16'hDEAD, 1'b1, 1'b0, none);
      dropped_field_count++;
      good = $sformatf("%0d.%0de-%0d", $urandom_range(99999), $urandom_range(999), $urandom_range(300));
      run_string(good);
    end

    // reset in the middle of traffic, then the continuation of a field cut by it
    for (int i = 0; i < 10; i++) begin
      run_string("314159.26535e-7");
      run_string("-0.001");
      text = '{default: "5"};
      send_field(text, 40, 16'hBEEF, 1'b1, 1'b0, none);
      pulse_reset(1 + $urandom_range(3));
      run_field(text, 1 + $urandom_range(S - 1), 1'b1);
      run_string("6.02214076e23");
    end
  endtask

  // main sequence
  initial begin
    string case_directory;
    string case_sets [] = '{"random", "halfway", "edges", "exact_fractions", "unpredicted", "zeros", "malformed",
                            "long", "escalations"};
    int random_fields;

    if (!$value$plusargs("random=%d", random_fields)) begin
      random_fields = 4000;
    end

    idle(4);
    reset = 1'b0;
    idle(2);

    run_protocol();
    run_directed();
    run_slot_lengths();
    run_long_fields();

    if ($value$plusargs("cases=%s", case_directory)) begin
      foreach (case_sets[i]) begin
        run_case_file(case_directory, case_sets[i]);
      end
    end else begin
      $display("model vectors not given (+cases=DIRECTORY)");
    end

    for (int i = 0; i < random_fields; i++) begin
      text_t text;
      int length;
      random_text(text, length);
      run_field(text, length, 1'b0);
    end

    idle(10);
    $display("kinds: scale %0d, zero %0d, infinity %0d, malformed %0d, escalated %0d, unfinished %0d",
             kind_count[KIND_SCALE], kind_count[KIND_ZERO], kind_count[KIND_INFINITY], kind_count[KIND_MALFORMED],
             kind_count[KIND_ESCALATED], kind_count[KIND_UNFINISHED]);
    $display("requests %0d, granted %0d; multi-beat fields %0d, fields with dropped bytes %0d, ignored beats %0d, empty last beats %0d, dropped open fields %0d",
             request_count, grant_count, multi_beat_count, sparse_beat_count, ignored_beat_count, empty_last_count,
             dropped_field_count);
    if (reference_mismatches > 0) begin
      $display("testbench parse disagreed with the model on %0d records", reference_mismatches);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0 || passed == 0) begin
      $fatal(1, "front end unit test failed");
    end
    $finish;
  end

endmodule
