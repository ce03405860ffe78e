// Unit testbench of the scaler, checked cycle by cycle against a behavioural model
module npe_scaler_tb;
  import npe_pkg::*;

  // device under test
  logic clock = 1'b0;
  logic reset = 1'b1;
  logic scan_enable = 1'b0;
  reduced_field_t reduced_field;
  logic [127:0] table_entry;
  logic predict_slot_request;
  logic recirculate_slot_request;
  rounding_field_t rounding_field;
  logic second_pass_event;
  logic deadline_event;

  npe_scaler dut (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .reduced_field(reduced_field),
    .table_entry(table_entry),
    .predict_slot_request(predict_slot_request),
    .recirculate_slot_request(recirculate_slot_request),
    .rounding_field(rounding_field),
    .second_pass_event(second_pass_event),
    .deadline_event(deadline_event)
  );

  always #5 clock = ~clock;

  // fields and their reference results
  typedef struct {
    field_kind_t kind;
    logic sign;
    logic [15:0] tag;
    logic [63:0] w;
    int q;
    logic candidate;
    logic [127:0] entry;
    logic [5:0] lz;
    logic [63:0] wn;
    logic [63:0] first_high;
    logic [63:0] first_low;
    logic [63:0] final_high;
    logic [63:0] final_low;
    logic needs_second;
    logic still_ambiguous;
    logic predicted;
    int arrival;
    int waited;
  } field_t;

  typedef struct {
    int id;
    logic escalate;
    logic [2:0] reason;
    logic [63:0] high;
    logic [63:0] low;
  } expected_t;

  typedef struct {
    int id;
    int waited;
  } waiting_t;

  field_t fields[$];
  logic [127:0] power_table [TABLE_ENTRIES];

  // model state, keyed by edge
  int arrival_id [int];
  int issued_id [int];
  bit issued_second [int];
  expected_t expect_round [int];
  bit expect_second_event [int];
  bit expect_deadline_event [int];
  bit expect_recirculate [int];
  bit expect_predict [int];
  waiting_t waiting[$];

  // results
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int grants = 0;
  int denials = 0;
  int ambiguous_escalations = 0;
  int predictions = 0;
  int max_waited = 0;
  int max_queue = 0;
  int max_latency = 0;
  int max_oldest_at_grant = 0;
  int oldest_limit_binding = 0;
  int outputs = 0;

  // Granted predicted fields by wait before the first issue (0, 1, 2, 3 or more), that is
  // issued at edge 6, 7, 8 or later, as the mark reaches each of them by another route.
  int predicted_grants [4] = '{0, 0, 0, 0};

  int last_grants;
  int last_denials;
  int last_predictions;
  int last_ambiguous;

  // input control model
  int owed = 0;
  bit in_ready = 1'b1;
  bit repay_slots = 1'b1;
  int requests_seen = 0;

  // arithmetic
  function automatic logic [127:0] power_entry(int q);
    logic [2047:0] power;
    logic [2047:0] value;
    int z;
    int b;
    power = 1;
    for (int i = 0; i < (q < 0 ? -q : q); i++) power = power * 2048'd5;
    if (q >= 0) begin
      value = power;
      while (value < (2048'd1 << 127)) value = value << 1;
      while (value >= (2048'd1 << 128)) value = value >> 1;
      return value[127:0];
    end
    z = 0;
    while ((2048'd1 << z) < power) z++;
    b = (q >= -27) ? z + 127 : 2 * z + 128;
    value = ((2048'd1 << b) / power) + 1;
    while (value >= (2048'd1 << 128)) value = value >> 1;
    return value[127:0];
  endfunction

  // biased binary exponent before the top product bit (algorithm step 8)
  function automatic logic signed [12:0] exponent_base_of(int q, logic [5:0] lz);
    return 13'(((217706 * q) >>> 16) + 63 - int'(lz) + 1023);
  endfunction

  function automatic logic [63:0] power_of(int base, int n);
    logic [63:0] value;
    value = 1;
    for (int i = 0; i < n; i++) value = value * 64'(base);
    return value;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_range(logic [63:0] low, logic [63:0] high);
    return low + random64() % (high - low + 64'd1);
  endfunction

  function automatic void evaluate(ref field_t f);
    logic [127:0] first;
    logic [127:0] second;
    logic [63:0] low_word;
    logic [63:0] high_word;
    f.lz = 0;
    for (int i = 63; i >= 0; i--) begin
      if (f.w[i]) begin
        f.lz = 6'(63 - i);
        break;
      end
    end
    f.wn = f.w << f.lz;
    first = {64'd0, f.wn} * {64'd0, f.entry[127:64]};
    f.first_high = first[127:64];
    f.first_low = first[63:0];
    f.final_high = f.first_high;
    f.final_low = f.first_low;
    f.needs_second = f.kind == KIND_SCALE && f.first_high[8:0] == 9'h1FF && f.entry[63:0] != 0;
    f.still_ambiguous = 1'b0;
    if (f.needs_second) begin
      second = {64'd0, f.wn} * {64'd0, f.entry[63:0]};
      low_word = f.first_low + second[127:64];
      high_word = f.first_high;
      if (second[127:64] > low_word) high_word = high_word + 1;
      f.final_high = high_word;
      f.final_low = low_word;
      f.still_ambiguous = high_word[8:0] == 9'h1FF && low_word == '1 && (f.q < -27 || f.q > 55);
    end
    f.predicted = f.candidate && f.w != 0 && f.q >= -27 && f.q <= -1 && f.w % power_of(5, -f.q) == 0;
  endfunction

  function automatic logic is_candidate(logic [63:0] w, int q);
    return w != 0 && w < power_of(10, 17) && q >= -27 && q <= -1;
  endfunction

  function automatic field_t new_field(field_kind_t kind, logic [63:0] w, int q, logic candidate);
    field_t f;
    f.kind = kind;
    f.sign = 1'($urandom);
    f.tag = 16'($urandom);
    f.w = w;
    f.q = q;
    f.candidate = candidate;
    f.entry = (kind == KIND_SCALE) ? power_table[q - SMALLEST_POWER] : {random64(), random64()};
    f.arrival = 0;
    f.waited = 0;
    evaluate(f);
    return f;
  endfunction

  // field generators
  function automatic field_t exact_fraction();
    int n;
    logic [63:0] factor;
    n = 1 + int'($urandom % 24);
    factor = power_of(5, n);
    return new_field(KIND_SCALE, factor * random_range(1, (power_of(10, 17) - 1) / factor), -n, 1'b1);
  endfunction

  function automatic field_t plain_field();
    int digits;
    logic [63:0] w;
    int q;
    digits = 1 + int'($urandom % 19);
    w = random_range(power_of(10, digits - 1), power_of(10, digits) - 1);
    q = int'($urandom % 651) - 342;
    return new_field(KIND_SCALE, w, q, is_candidate(w, q));
  endfunction

  function automatic field_t near_miss();
    int n;
    logic [63:0] factor;
    logic [63:0] multiple;
    n = 1 + int'($urandom % 24);
    factor = power_of(5, n - 1);
    multiple = random_range(1, (power_of(10, 17) - 1) / factor);
    if (multiple % 5 == 0) multiple = multiple - 1;
    if (multiple == 0) multiple = 1;
    return new_field(KIND_SCALE, factor * multiple, -n, 1'b1);
  endfunction

  // Exact fractions of 18 and 19 digits and random hits, none of them predicted.
  function automatic field_t unpredicted_ambiguous();
    field_t f;
    int n;
    logic [63:0] factor;
    if ($urandom % 2 == 0) begin
      n = 1 + int'($urandom % 27);
      factor = power_of(5, n);
      f = new_field(KIND_SCALE, factor * random_range((power_of(10, 17) + factor - 1) / factor,
                                                       (power_of(10, 19) - 1) / factor), -n, 1'b0);
      if (f.needs_second) return f;
    end
    do begin
      f = plain_field();
    end while (!f.needs_second || f.predicted);
    return f;
  endfunction

  function automatic field_t other_kind();
    field_kind_t kind;
    kind = field_kind_t'(3'(1 + $urandom % 5));
    return new_field(kind, (kind == KIND_ZERO) ? 64'd0 : random64(), int'($urandom % 2048) - 1024, 1'b0);
  endfunction

  // A made-up table entry whose first product is ambiguous. When asked, the low half is
  // chosen so that the corrected product is ambiguous too.
  function automatic field_t synthetic_entry(bit keep_ambiguous);
    int exact_bounds[4] = '{-28, -27, 55, 56};
    field_t f;
    logic [63:0] wn;
    logic [63:0] high;
    logic [63:0] low;
    logic [127:0] first;
    logic [127:0] target;
    logic [63:0] w;
    int q;
    int shift;
    forever begin
      shift = int'($urandom % 4);
      w = (random64() | 64'h8000_0000_0000_0000) >> shift;
      wn = w << shift;
      q = ($urandom % 3 == 0) ? exact_bounds[$urandom % 4] : int'($urandom % 651) - 342;
      do begin
        high = random64() | 64'h8000_0000_0000_0000;
        first = {64'd0, wn} * {64'd0, high};
      end while (first[72:64] != 9'h1FF);
      low = random64();
      if (keep_ambiguous) begin
        target = {~first[63:0], 64'd0};
        if (target[127:64] >= wn) continue;
        low = 64'((target + {64'd0, wn} - 128'd1) / {64'd0, wn});
      end
      if (low == 0) continue;
      f = new_field(KIND_SCALE, w, q, 1'b0);
      f.entry = {high, low};
      evaluate(f);
      if (f.needs_second) return f;
    end
  endfunction

  // checks
  task automatic fail(string message);
    failed++;
    if (reported < 20) begin
      reported++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  task automatic check_pulse(string name, bit actual, bit expected, int edge_index);
    if (actual || expected) begin
      if (actual == expected) passed++;
      else fail($sformatf("edge %0d: %s is %0d, expected %0d", edge_index, name, actual, expected));
    end
  endtask

  task automatic check_outputs(int edge_index);
    expected_t expected;
    field_t f;
    bit expect_valid;
    expect_valid = expect_round.exists(edge_index);
    if (rounding_field.valid !== expect_valid) begin
      fail($sformatf("edge %0d: rounding_field.valid is %0b, expected %0b", edge_index, rounding_field.valid,
                     expect_valid));
    end else if (expect_valid) begin
      expected = expect_round[edge_index];
      f = fields[expected.id];
      outputs++;
      if (edge_index - f.arrival > max_latency) max_latency = edge_index - f.arrival;
      if (rounding_field.kind !== f.kind || rounding_field.sign !== f.sign || rounding_field.tag !== f.tag
          || rounding_field.power !== 11'(f.q) || rounding_field.escalate !== expected.escalate
          || rounding_field.reason !== expected.reason
          || (f.kind == KIND_SCALE && (rounding_field.leading_zeros !== f.lz || rounding_field.normalized !== f.wn
              || rounding_field.exponent_base !== exponent_base_of(f.q, f.lz)
              || rounding_field.product_high !== expected.high || rounding_field.product_low !== expected.low))) begin
        fail($sformatf("edge %0d: field %0d (tag %h, w %0d, q %0d) got kind %0d escalate %0b reason %0d exponent %0d H %h L %h, expected kind %0d escalate %0b reason %0d exponent %0d H %h L %h",
                       edge_index, expected.id, f.tag, f.w, f.q, rounding_field.kind, rounding_field.escalate,
                       rounding_field.reason, rounding_field.exponent_base, rounding_field.product_high,
                       rounding_field.product_low, f.kind, expected.escalate, expected.reason,
                       exponent_base_of(f.q, f.lz), expected.high, expected.low));
      end else begin
        passed++;
      end
      expect_round.delete(edge_index);
    end
    check_pulse("second_pass_event", second_pass_event, expect_second_event.exists(edge_index), edge_index);
    check_pulse("deadline_event", deadline_event, expect_deadline_event.exists(edge_index), edge_index);
    check_pulse("predict_slot_request", predict_slot_request, expect_predict.exists(edge_index), edge_index);
  endtask

  // The slot request of an unpredicted grant is in the cycle that decides the grant, before the edge that issues it.
  task automatic check_decision(int edge_index);
    check_pulse("recirculate_slot_request", recirculate_slot_request, expect_recirculate.exists(edge_index),
                edge_index);
  endtask

  // operand isolation
  // The multiplier's operands may change only at an edge that issues a field to it, a scaled field's first pass or
  // a second pass, so that the array is still between such fields.
  logic [63:0] last_multiplicand = '0;
  logic [63:0] last_multiplier = '0;
  int isolation_checks = 0;

  always @(posedge clock) begin
    #2;
    if (!reset && !(dut.u_multiplier.issue_valid && (dut.issue_second || dut.issue_kind == KIND_SCALE))) begin
      isolation_checks++;
      if (dut.u_multiplier.multiplicand !== last_multiplicand || dut.u_multiplier.multiplier !== last_multiplier) begin
        fail($sformatf("multiplier operands changed without an issue to the multiplier (kind %0d)", dut.issue_kind));
      end else begin
        passed++;
      end
    end
    last_multiplicand = dut.u_multiplier.multiplicand;
    last_multiplier = dut.u_multiplier.multiplier;
  end

  // One cycle of the issue rule: a granted second pass, else the oldest waiting field, else
  // the arriving field, which otherwise waits.
  task automatic model_cycle(int edge_index);
    int arriving;
    int product;
    int issued;
    bit issued_is_second;
    bit grant;
    expected_t result;
    arriving = arrival_id.exists(edge_index) ? arrival_id[edge_index] : -1;
    product = issued_id.exists(edge_index - 3) ? issued_id[edge_index - 3] : -1;
    grant = 1'b0;

    if (arriving >= 0 && fields[arriving].predicted) begin
      expect_predict[edge_index + 1] = 1'b1;
      predictions++;
      if (!fields[arriving].needs_second) fail($sformatf("field %0d predicted without a second pass", arriving));
    end

    if (product >= 0) begin
      result.id = product;
      result.escalate = 1'b0;
      result.reason = REASON_NONE;
      if (!issued_second[edge_index - 3]) begin
        result.high = fields[product].first_high;
        result.low = fields[product].first_low;
        if (fields[product].needs_second) begin
          if (fields[product].waited <= 4 && waiting.size() > 0) begin
            if (waiting[0].waited > max_oldest_at_grant) max_oldest_at_grant = waiting[0].waited;
            if (waiting[0].waited >= 8) oldest_limit_binding++;
          end
          if (fields[product].waited <= 4 && (waiting.size() == 0 || waiting[0].waited < 8)) begin
            grant = 1'b1;
            grants++;
            expect_second_event[edge_index + 1] = 1'b1;
            if (!fields[product].predicted) expect_recirculate[edge_index] = 1'b1;
            else predicted_grants[fields[product].waited > 3 ? 3 : fields[product].waited]++;
          end else begin
            denials++;
            result.escalate = 1'b1;
            result.reason = REASON_DEADLINE;
            expect_deadline_event[edge_index + 1] = 1'b1;
          end
        end
      end else begin
        result.high = fields[product].final_high;
        result.low = fields[product].final_low;
        if (fields[product].still_ambiguous) begin
          ambiguous_escalations++;
          result.escalate = 1'b1;
          result.reason = REASON_AMBIGUOUS;
        end
      end
      if (!grant) expect_round[edge_index + 1] = result;
    end

    issued = -1;
    issued_is_second = 1'b0;
    if (grant) begin
      issued = product;
      issued_is_second = 1'b1;
    end else if (waiting.size() > 0) begin
      issued = waiting[0].id;
      fields[issued].waited = waiting[0].waited;
      void'(waiting.pop_front());
    end else if (arriving >= 0) begin
      issued = arriving;
      fields[issued].waited = 0;
    end
    if (issued >= 0) begin
      issued_id[edge_index + 1] = issued;
      issued_second[edge_index + 1] = issued_is_second;
      if (!issued_is_second && fields[issued].waited > max_waited) max_waited = fields[issued].waited;
    end

    foreach (waiting[i]) waiting[i].waited++;
    if (arriving >= 0 && issued != arriving) begin
      waiting.push_back('{id: arriving, waited: 1});
    end
    if (waiting.size() > max_queue) max_queue = waiting.size();
    if (waiting.size() > 0 && waiting[0].waited > 8) fail($sformatf("model wait %0d past 8", waiting[0].waited));
  endtask

  // stimulus
  task automatic drive(int edge_index);
    field_t f;
    if (arrival_id.exists(edge_index)) begin
      f = fields[arrival_id[edge_index]];
      reduced_field.valid <= 1'b1;
      reduced_field.kind <= f.kind;
      reduced_field.sign <= f.sign;
      reduced_field.tag <= f.tag;
      reduced_field.significand <= f.w;
      reduced_field.power <= 11'(f.q);
      reduced_field.exact_candidate <= f.candidate;
      table_entry <= f.entry;
    end else begin
      reduced_field <= {1'b0, 3'($urandom), 1'($urandom), 16'($urandom), random64(), 11'($urandom), 1'($urandom)};
      table_entry <= {random64(), random64()};
    end
  endtask

  // Fields are accepted at the ports five edges before they reach the scaler. A slot requested
  // in the cycle before an edge is owed from that edge, so only a later edge with no accepted
  // field repays it.
  task automatic accept(int edge_index, bit offered, field_t f);
    bit accepted;
    accepted = offered && (in_ready || !repay_slots);
    if (accepted) begin
      f.arrival = edge_index + 5;
      fields.push_back(f);
      arrival_id[edge_index + 5] = fields.size() - 1;
    end
    if (owed > 0 && !accepted) owed--;
    owed = owed + requests_seen;
    in_ready = owed == 0;
  endtask

  int edge_count = 0;
  bit release_reset = 1'b0;

  task automatic step(bit offered, field_t f);
    @(posedge clock);
    #1;
    check_outputs(edge_count);
    if (release_reset) begin
      reset <= 1'b0;
      release_reset = 1'b0;
    end
    accept(edge_count, offered, f);
    requests_seen = int'(predict_slot_request) + int'(recirculate_slot_request);
    drive(edge_count);
    model_cycle(edge_count);
    check_decision(edge_count);
    edge_count++;
  endtask

  task automatic idle(int cycles);
    field_t none;
    for (int i = 0; i < cycles; i++) step(1'b0, none);
  endtask

  // A synchronous reset over two edges drops every field in flight, in the model as well.
  // The next step releases it after the second edge.
  task automatic drop_from(int edge_index);
    int keys[$];
    keys.delete();
    foreach (expect_round[e]) if (e >= edge_index) keys.push_back(e);
    foreach (keys[i]) expect_round.delete(keys[i]);
    keys.delete();
    foreach (expect_second_event[e]) if (e >= edge_index) keys.push_back(e);
    foreach (keys[i]) expect_second_event.delete(keys[i]);
    keys.delete();
    foreach (expect_deadline_event[e]) if (e >= edge_index) keys.push_back(e);
    foreach (keys[i]) expect_deadline_event.delete(keys[i]);
    keys.delete();
    foreach (expect_recirculate[e]) if (e >= edge_index) keys.push_back(e);
    foreach (keys[i]) expect_recirculate.delete(keys[i]);
    keys.delete();
    foreach (expect_predict[e]) if (e >= edge_index) keys.push_back(e);
    foreach (keys[i]) expect_predict.delete(keys[i]);
  endtask

  task automatic reset_now();
    reset <= 1'b1;
    arrival_id.delete();
    waiting.delete();
    issued_id.delete();
    issued_second.delete();
    drop_from(edge_count);
    owed = 0;
    in_ready = 1'b1;
    @(posedge clock);
    #1;
    check_outputs(edge_count);
    drive(edge_count);
    check_decision(edge_count);
    edge_count++;
    requests_seen = 0;
    release_reset = 1'b1;
  endtask

  typedef enum int {
    MIX_EXACT,
    MIX_HALF_EXACT,
    MIX_UNPREDICTED,
    MIX_OTHER_KINDS,
    MIX_SYNTHETIC,
    MIX_ALL
  } mix_t;

  function automatic field_t pick(mix_t mix);
    int roll;
    roll = int'($urandom % 100);
    case (mix)
      MIX_EXACT: return exact_fraction();
      MIX_HALF_EXACT: return (roll < 50) ? exact_fraction() : ((roll < 60) ? near_miss() : plain_field());
      MIX_UNPREDICTED: return unpredicted_ambiguous();
      MIX_OTHER_KINDS: begin
        if (roll < 40) return other_kind();
        if (roll < 60) return exact_fraction();
        if (roll < 75) return unpredicted_ambiguous();
        return plain_field();
      end
      MIX_SYNTHETIC: return synthetic_entry(roll < 60);
      default: begin
        if (roll < 25) return exact_fraction();
        if (roll < 35) return unpredicted_ambiguous();
        if (roll < 45) return other_kind();
        if (roll < 50) return near_miss();
        if (roll < 53) return synthetic_entry(roll < 52);
        return plain_field();
      end
    endcase
  endfunction

  // Offers a field on a share of the cycles, in bursts of the given length.
  task automatic run_phase(string name, mix_t mix, int count, int load_percent, int burst, int gap);
    int offered_count;
    int grants_before;
    int denials_before;
    int predictions_before;
    int ambiguous_before;
    int first_field;
    int cycles;
    offered_count = 0;
    grants_before = grants;
    denials_before = denials;
    predictions_before = predictions;
    ambiguous_before = ambiguous_escalations;
    first_field = fields.size();
    max_waited = 0;
    max_queue = 0;
    max_oldest_at_grant = 0;
    cycles = 0;
    while (fields.size() - first_field < count) begin
      for (int i = 0; i < burst && fields.size() - first_field < count; i++) begin
        step(int'($urandom % 100) < load_percent, pick(mix));
        cycles++;
      end
      idle(gap);
      cycles += gap;
    end
    idle(30);
    $display("phase %-34s fields %5d cycles %6d grants %4d deadline %4d ambiguous %3d predicted %4d max wait %0d max queue %0d oldest at grant %0d",
             name, count, cycles, grants - grants_before, denials - denials_before,
             ambiguous_escalations - ambiguous_before, predictions - predictions_before, max_waited, max_queue,
             max_oldest_at_grant);
    last_grants = grants - grants_before;
    last_denials = denials - denials_before;
    last_predictions = predictions - predictions_before;
    last_ambiguous = ambiguous_escalations - ambiguous_before;
  endtask

  task automatic expect_that(bit condition, string message);
    if (condition) passed++;
    else fail(message);
  endtask

  initial begin
    int seed;
    field_t f;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int q = SMALLEST_POWER; q <= LARGEST_POWER; q++) power_table[q - SMALLEST_POWER] = power_entry(q);
    reduced_field = '0;
    table_entry = '0;
    reset = 1'b1;
    repeat (3) @(posedge clock);
    #1;
    reset = 1'b0;

    // A column of exact binary fractions, in which every field is predicted and takes its second pass.
    run_phase("exact column", MIX_EXACT, 600, 100, 1000, 0);
    expect_that(last_predictions == 600, "exact column: not every field predicted");
    expect_that(last_grants == 600 && last_denials == 0, "exact column: a second pass was not granted");

    run_phase("half exact, gaps", MIX_HALF_EXACT, 800, 80, 40, 3);

    // Unpredicted second passes in bursts, with the slots repaid and without.
    run_phase("unpredicted bursts", MIX_UNPREDICTED, 300, 100, 12, 20);
    repay_slots = 1'b0;
    run_phase("unpredicted bursts, no repayment", MIX_UNPREDICTED, 300, 100, 30, 25);
    expect_that(last_denials > 0, "no repayment: no deadline escalation seen");
    expect_that(max_waited == 8 && max_queue == 8, "no repayment: the queue never reached a wait of 8");
    expect_that(max_oldest_at_grant == 7, "no repayment: no grant with the oldest field at a wait of 7");
    repay_slots = 1'b1;

    run_phase("other kinds", MIX_OTHER_KINDS, 600, 90, 50, 2);
    run_phase("synthetic entries", MIX_SYNTHETIC, 300, 70, 20, 4);
    expect_that(last_ambiguous > 0, "synthetic entries: no ambiguous escalation seen");

    run_phase("mixed, slots repaid", MIX_ALL, 4000, 85, 64, 2);
    repay_slots = 1'b0;
    run_phase("mixed, full rate", MIX_ALL, 2000, 100, 200, 10);
    repay_slots = 1'b1;

    // Reset in mid-traffic, then a field in the first cycle after it.
    for (int i = 0; i < 20; i++) step(1'b1, pick(MIX_ALL));
    reset_now();
    f = exact_fraction();
    f.arrival = edge_count;
    fields.push_back(f);
    arrival_id[edge_count] = fields.size() - 1;
    run_phase("after reset", MIX_ALL, 200, 90, 50, 2);

    idle(40);
    expect_that(oldest_limit_binding == 0, $sformatf("the limit of 8 refused %0d grants", oldest_limit_binding));
    expect_that(expect_round.num() == 0, $sformatf("%0d fields never came out", expect_round.num()));
    expect_that(max_latency <= 13, $sformatf("latency %0d edges past arrival, over 13", max_latency));
    foreach (predicted_grants[i]) begin
      expect_that(predicted_grants[i] > 0, $sformatf("no granted predicted field with wait %0d%s", i,
                                                      i == 3 ? " or more" : ""));
    end
    $display("granted predicted fields by wait: 0: %0d, 1: %0d, 2: %0d, 3 or more: %0d", predicted_grants[0],
             predicted_grants[1], predicted_grants[2], predicted_grants[3]);
    $display("outputs %0d, largest latency %0d edges after arrival", outputs, max_latency);
    expect_that(isolation_checks > 1000, $sformatf("only %0d cycles checked for operand isolation", isolation_checks));
    $display("operand isolation checked on %0d cycles", isolation_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scaler unit test failed");
    $finish;
  end

endmodule
