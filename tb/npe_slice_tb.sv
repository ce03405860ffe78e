// Self-checking top-level testbench of the parser slice
module npe_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npe_pkg::*;
  import npe_tb_pkg::*;

  localparam int OUTPUT_QUEUE_ENTRIES = 24;
  localparam int LATENCY_BOUND = 20;
  localparam int ONE_PASS_LATENCY = 12;
  localparam int MAX_ERRORS = 30;
  localparam int NEVER = 1 << 30;
  localparam int WINDOWS = 8;

  typedef field_record_t record_queue_t[$];
  typedef int int_queue_t[$];

  // ---------------------------------------------------------------------------------------------------------------
  // Clocks and ports

  string test_name = "";
  real core_period_ns = 1.176;
  real ring_period_ns = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an unrelated phase.
  initial begin
    #(3.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  logic core_rst_n = 1'b0;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [17:0] in_tuser = '0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] out_tdata;
  logic [17:0] out_tuser;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  npe_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // Error reporting and random numbers

  int error_count = 0;
  string first_error = "";

  function automatic void report_error(string message);
    error_count++;
    if (first_error == "") begin
      first_error = message;
    end
    $display("ERROR at %0.3f ns: %s", $realtime, message);

    // stop early, so that a broken design does not run into every time-out
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // xorshift, so that runs repeat exactly whatever the simulator seeds
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % limit);
  endfunction

  function automatic logic [255:0] random_wide();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random();
    end
    return value;
  endfunction

  // Filler for bytes outside a field, mostly characters that would change a value if they were kept
  function automatic byte unsigned filler_byte();
    string characters = "0123456789.eE+-";
    int pick = random_below(20);
    if (pick < characters.len()) begin
      return characters[pick];
    end
    return byte'(next_random());
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Vector sets and the power table

  logic [RECORD_BITS-1:0] vector_lines [RECORD_LINES];
  logic [127:0] power_table [TABLE_ENTRIES];

  record_queue_t set_random;
  record_queue_t set_halfway;
  record_queue_t set_edges;
  record_queue_t set_fractions;
  record_queue_t set_unpredicted;
  record_queue_t set_zeros;
  record_queue_t set_malformed;
  record_queue_t set_long;
  record_queue_t set_escalations;

  function automatic bit file_exists(string path);
    int descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic record_queue_t read_set(string name);
    record_queue_t records;
    string path = {"tests/cases/", name, ".memh"};
    if (!file_exists(path)) begin
      report_error($sformatf("vector set %s cannot be opened", path));
      return records;
    end
    for (int i = 0; i < RECORD_LINES; i++) begin
      vector_lines[i] = '1;
    end
    $readmemh(path, vector_lines);
    for (int i = 0; i < RECORD_LINES; i++) begin
      if (vector_lines[i] == '1) begin
        break;
      end
      records.push_back(unpack_record(vector_lines[i], $sformatf("%s[%0d]", name, i)));
    end
    if (records.size() == 0) begin
      report_error($sformatf("vector set %s holds no record", path));
    end
    return records;
  endfunction

  function automatic void read_power_table();
    string path = "tests/cases/power_table.memh";
    if (!file_exists(path)) begin
      report_error($sformatf("power table %s cannot be opened", path));
      return;
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      power_table[i] = '1;
    end
    $readmemh(path, power_table);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (power_table[i] == '1 || !power_table[i][127]) begin
        report_error($sformatf("power table line %0d (q = %0d) is missing or not normalized", i, i + SMALLEST_POWER));
        return;
      end
    end
  endfunction

  function automatic void read_all_sets();
    read_power_table();
    set_random = read_set("random");
    set_halfway = read_set("halfway");
    set_edges = read_set("edges");
    set_fractions = read_set("exact_fractions");
    set_unpredicted = read_set("unpredicted");
    set_zeros = read_set("zeros");
    set_malformed = read_set("malformed");
    set_long = read_set("long");
    set_escalations = read_set("escalations");
  endfunction

  function automatic logic [127:0] table_entry(int power);
    return power_table[power - SMALLEST_POWER];
  endfunction

  // The reference vectors must agree with the fast path of the specification on the loaded table.
  function automatic void check_record(field_record_t record);
    fast_path_t expected;
    if (!uses_table(record)) begin
      return;
    end
    expected = fast_path(text_is_negative(record), record.significand, record.power, table_entry(record.power));
    if (expected.data != record.data || expected.second_pass != record.second_pass || expected.still_ambiguous) begin
      report_error($sformatf("vector %s '%s' disagrees with the fast path: vector %h pass2 %0d, fast path %h pass2 %0d",
                             record.origin, text_string(record), record.data, record.second_pass, expected.data,
                             expected.second_pass));
    end
  endfunction

  function automatic record_queue_t select_records(record_queue_t from, int lowest, int highest, int second_pass,
                                                   int predicted);
    record_queue_t chosen;
    foreach (from[i]) begin
      if (from[i].power < lowest || from[i].power > highest) begin
        continue;
      end
      if (second_pass >= 0 && int'(from[i].second_pass) != second_pass) begin
        continue;
      end
      if (predicted >= 0 && int'(from[i].predicted) != predicted) begin
        continue;
      end
      chosen.push_back(from[i]);
    end
    if (chosen.size() == 0) begin
      report_error($sformatf("no vector with q in %0d..%0d, second pass %0d, predicted %0d", lowest, highest,
                             second_pass, predicted));
    end
    return chosen;
  endfunction

  function automatic record_queue_t select_text_escalations(record_queue_t from);
    record_queue_t chosen;
    foreach (from[i]) begin
      if (has_text_escalation(from[i]) && from[i].length <= SLOT_CHARS) begin
        chosen.push_back(from[i]);
      end
    end
    if (chosen.size() == 0) begin
      report_error("no text escalation vector");
    end
    return chosen;
  endfunction

  function automatic field_record_t find_text(record_queue_t from, string text);
    field_record_t none;
    foreach (from[i]) begin
      if (text_string(from[i]) == text) begin
        return from[i];
      end
    end
    report_error($sformatf("no vector holds the text '%s'", text));
    none.length = -1;
    return none;
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Core-side state: driver, monitors, issue model, exception queue model

  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    logic [17:0] user;
    int gap;
    bit hold_after;
  } beat_t;

  typedef struct {
    int gap;
    int chunk;
    int nulls;
    bit hold_after_first;
    int window;
    bit two_way;
    logic [63:0] old_data;
    int group;
    bit buffer_race;
  } send_options_t;

  // Fields are cut into beats by the core-side process, so that the simulator holds that code once.
  typedef struct {
    field_record_t record;
    send_options_t choice;
    int tag;
    bit raw;
    beat_t beat;
  } beat_request_t;

  typedef struct {
    field_record_t record;
    int window;
    bit two_way;
    logic [63:0] old_data;
    int group;
    bit buffer_race;
  } field_info_t;

  typedef struct {
    int tag;
    field_info_t info;
    int accept;
    real accept_ns;
    bit unseen;
    bit needs_second;
    int issue;
    int finish;
    bit granted;
    bit refused;
    bit decided;
    logic [1:0] room_status;
  } flight_t;

  typedef struct {
    int due;
    int tag;
    bit value;
  } room_event_t;

  int core_edge = 1;

  // driver
  beat_request_t beat_requests[$];
  beat_t beat_queue[$];
  beat_t current_beat;
  bit current_valid = 1'b0;
  int gap_left = 0;
  bit driver_hold = 1'b0;
  bit driver_held = 1'b0;
  bit pending_in_fire = 1'b0;
  bit aligned_beats = 1'b0;
  bit idle_garbage = 1'b0;

  // output handshake control
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_ONCE} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_once_edge = -1;

  // reset pins
  int core_reset_request = 0;
  int core_reset_left = 40;
  int core_reset_fall = 1;
  int core_reset_rise = NEVER;
  bit core_pin_low = 1'b1;

  // input monitor
  bit field_open = 1'b0;
  bit field_unseen = 1'b0;
  byte unsigned field_text[$];
  field_info_t queued_fields[int];
  flight_t flight[int];
  int next_tag = 1;
  int dropped_open_parts = 0;
  real first_accept_after_reset_ns = -1.0;
  // edge of the latest accepted beat, and whether that beat ended a field
  int last_accept_edge = -NEVER;
  bit last_accept_ended = 1'b0;

  // issue model
  int waiting_tags[$];
  int slot_tag[8];
  int slot_edge[8];

  // exception queue model
  room_event_t room_events[$];
  int same_cycle_escalations = 0;
  int double_decision_run = 0;
  int longest_double_run = 0;
  int buffer_refusals = 0;
  int queue_reserved = 0;
  logic [255:0] expected_entries[int];

  // counter model, cleared by a core reset
  int fields_accepted = 0;
  int results_by_status[4];
  int model_second_passes = 0;
  int deadline_with_room = 0;
  int deadline_without_room = 0;
  int entries_written = 0;
  int table_writes = 0;

  // output monitor
  bit output_clean = 1'b1;
  bit output_stalled = 1'b0;
  logic [63:0] stalled_data;
  logic [17:0] stalled_user;
  int last_finish = -NEVER;
  int worst_latency = 0;
  int latency_samples = 0;
  int max_outstanding = 0;
  bit outstanding_reported = 1'b0;

  // quiet check of the idle run
  bit expect_quiet = 1'b0;

  // enable bit as software sees it: 0 clear, 1 set, 2 changing
  int enable_state = 0;

  // throughput windows
  int window_first[WINDOWS];
  int window_last[WINDOWS];
  real window_first_ns[WINDOWS];
  real window_last_ns[WINDOWS];
  int window_fields[WINDOWS];
  int window_ambiguous[WINDOWS];
  int window_granted[WINDOWS];
  int window_refused[WINDOWS];
  int window_refused_predicted[WINDOWS];

  // table rewrite groups: acceptance times of fields that showed the old and the new entry
  real group_last_old_ns[int];
  real group_first_new_ns[int];
  int group_old_count[int];
  int group_new_count[int];

  // in_tready seen low while a beat waited
  int refused_beat_cycles = 0;

  // edge after which in_tready was first high once the core reset pin had risen
  int ready_return_edge = NEVER;

  // in_tready at each edge, recorded while a directed test looks at single edges
  bit trace_ready = 1'b0;
  bit ready_at_edge[int];

  function automatic void clear_windows();
    for (int i = 0; i < WINDOWS; i++) begin
      window_first[i] = -1;
      window_last[i] = -1;
      window_first_ns[i] = 0.0;
      window_last_ns[i] = 0.0;
      window_fields[i] = 0;
      window_ambiguous[i] = 0;
      window_granted[i] = 0;
      window_refused[i] = 0;
      window_refused_predicted[i] = 0;
    end
  endfunction

  function automatic void clear_counter_model();
    fields_accepted = 0;
    for (int i = 0; i < 4; i++) begin
      results_by_status[i] = 0;
    end
    model_second_passes = 0;
    deadline_with_room = 0;
    deadline_without_room = 0;
    entries_written = 0;
    table_writes = 0;
  endfunction

  function automatic string field_name(flight_t entry);
    return $sformatf("tag %0d (%s '%s', accepted at edge %0d)", entry.tag, entry.info.record.origin,
                     text_string(entry.info.record), entry.accept);
  endfunction

  // A core reset flushes everything in flight, empties the exception queue and clears the counters and the enable bit.
  function automatic void flush_core_state();
    flight.delete();
    waiting_tags.delete();
    for (int i = 0; i < 8; i++) begin
      slot_edge[i] = -NEVER;
    end
    room_events.delete();
    queue_reserved = 0;
    expected_entries.delete();
    clear_counter_model();
    field_open = 1'b0;
    field_unseen = 1'b0;
    field_text.delete();
    last_finish = -NEVER;
    enable_state = 0;
    output_stalled = 1'b0;
    output_clean = 1'b1;
    first_accept_after_reset_ns = -1.0;
  endfunction

  // Exception queue room is reserved in decision order, with value escalations at PACK ahead of text ones at EXT.
  function automatic void decide_room(room_event_t event_item);
    logic [2:0] reason;
    field_record_t record;
    if (!flight.exists(event_item.tag)) begin
      return;
    end
    record = flight[event_item.tag].info.record;
    if (event_item.value) begin
      reason = flight[event_item.tag].refused ? REASON_DEADLINE : REASON_AMBIGUOUS;
    end else begin
      reason = record.reason;
    end
    if (queue_reserved < QUEUE_ENTRIES) begin
      flight[event_item.tag].room_status = STATUS_ESCALATED;
      queue_reserved++;
      entries_written++;
      expected_entries[event_item.tag] = event_item.value ? value_entry(record, 16'(event_item.tag), reason)
                                                          : digit_entry(record, 16'(event_item.tag), reason);
      if (reason == REASON_DEADLINE) begin
        deadline_with_room++;
      end
    end else begin
      flight[event_item.tag].room_status = STATUS_UNFINISHED;
      if (reason == REASON_DEADLINE) begin
        deadline_without_room++;
      end
    end
    flight[event_item.tag].decided = 1'b1;
  endfunction

  function automatic void process_room(int edge_index);
    int value_decisions = 0;
    int text_decisions = 0;
    foreach (room_events[i]) begin
      if (room_events[i].due <= edge_index && flight.exists(room_events[i].tag)) begin
        if (room_events[i].value) begin
          value_decisions++;
        end else begin
          text_decisions++;
        end
      end
    end
    if (value_decisions > 0 && text_decisions > 0) begin
      same_cycle_escalations++;
      double_decision_run++;
      if (double_decision_run > longest_double_run) begin
        longest_double_run = double_decision_run;
      end
    end else begin
      double_decision_run = 0;
    end
    for (int pass = 0; pass < 2; pass++) begin
      int i = 0;
      while (i < room_events.size()) begin
        if (room_events[i].due <= edge_index && room_events[i].value == (pass == 0)) begin
          decide_room(room_events[i]);
          room_events.delete(i);
        end else begin
          i++;
        end
      end
    end
  endfunction

  function automatic void schedule_room(int due, int tag, bit value);
    room_event_t event_item;
    event_item.due = due;
    event_item.tag = tag;
    event_item.value = value;
    room_events.push_back(event_item);
  endfunction

  // Issue rule at the multiplier, in acceptance time. A field issued at s reaches RND at s + 4, where its second
  // pass takes the slot if it waited at most 4 cycles and no waiting field has waited 8.
  function automatic void model_step(int edge_index, int arrived_tag);
    bit slot_taken = 1'b0;
    int previous = (edge_index - 4) & 7;
    int tag;
    int own_wait;
    int oldest_wait;
    int window;
    if (arrived_tag >= 0) begin
      waiting_tags.push_back(arrived_tag);
    end
    // a read of a missing key would add it, so existence is tested on its own
    tag = -1;
    if (slot_edge[previous] == edge_index - 4 && flight.exists(slot_tag[previous])) begin
      if (flight[slot_tag[previous]].needs_second) begin
        tag = slot_tag[previous];
      end
    end
    if (tag >= 0) begin
      window = flight[tag].info.window;
      own_wait = flight[tag].issue - flight[tag].accept;
      oldest_wait = (waiting_tags.size() > 0) ? edge_index - flight[waiting_tags[0]].accept : -1;
      if (own_wait <= 4 && oldest_wait <= 7) begin
        flight[tag].granted = 1'b1;
        flight[tag].finish = edge_index;
        slot_taken = 1'b1;
        model_second_passes++;
        window_granted[window]++;
        if (flight[tag].info.record.reason == REASON_AMBIGUOUS) begin
          schedule_room(edge_index + 11, tag, 1'b1);
        end
      end else begin
        flight[tag].refused = 1'b1;
        window_refused[window]++;
        if (flight[tag].info.record.predicted) begin
          window_refused_predicted[window]++;
        end
        schedule_room(edge_index + 7, tag, 1'b1);
      end
    end
    if (!slot_taken && waiting_tags.size() > 0) begin
      tag = waiting_tags.pop_front();
      flight[tag].issue = edge_index;
      flight[tag].finish = edge_index;
      slot_tag[edge_index & 7] = tag;
      slot_edge[edge_index & 7] = edge_index;
    end
  endfunction

  // Input monitor: rebuilds fields from accepted beats as the specification defines them
  function automatic int accept_beat(beat_t beat, int edge_index);
    bit first = beat.user[USER_START];
    bit last = beat.user[USER_END];
    if (first) begin
      if (field_open) begin
        dropped_open_parts++;
      end
      field_open = 1'b1;
      field_unseen = 1'b0;
      field_text.delete();
    end else if (!field_open) begin
      if (beat.keep == '0 && !last) begin
        return -1;
      end
      field_open = 1'b1;
      field_unseen = 1'b1;
      field_text.delete();
    end
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (beat.keep[i]) begin
        field_text.push_back(beat.data[8*i +: 8]);
      end
    end
    if (!last) begin
      return -1;
    end
    field_open = 1'b0;
    return field_done(int'(beat.user[16:1]), edge_index);
  endfunction

  function automatic int field_done(int tag, int edge_index);
    flight_t entry;
    field_record_t record;
    bit same_text;
    if (!queued_fields.exists(tag)) begin
      report_error($sformatf("accepted a last beat with tag %0d that no queued field carries", tag));
      return -1;
    end
    if (flight.exists(tag)) begin
      report_error($sformatf("tag %0d accepted again while still in flight", tag));
    end
    entry.tag = tag;
    entry.granted = 1'b0;
    entry.refused = 1'b0;
    entry.decided = 1'b0;
    entry.room_status = STATUS_VALUE;
    entry.info = queued_fields[tag];
    queued_fields.delete(tag);
    record = entry.info.record;
    entry.unseen = field_unseen;
    if (!field_unseen) begin
      same_text = (field_text.size() == record.length);
      for (int i = 0; i < field_text.size() && same_text; i++) begin
        same_text = (field_text[i] == text_byte(record, i));
      end
      if (!same_text) begin
        report_error($sformatf("testbench driver: accepted text of tag %0d differs from %s", tag, record.origin));
      end
    end
    entry.needs_second = !field_unseen && wants_second_pass(record);
    entry.accept = edge_index;
    entry.accept_ns = $realtime;
    entry.issue = -1;
    entry.finish = -1;
    flight[tag] = entry;
    fields_accepted++;
    if (window_first[entry.info.window] < 0) begin
      window_first[entry.info.window] = edge_index;
      window_first_ns[entry.info.window] = $realtime;
    end
    window_last[entry.info.window] = edge_index;
    window_last_ns[entry.info.window] = $realtime;
    window_fields[entry.info.window]++;
    if (record.second_pass && !field_unseen) begin
      window_ambiguous[entry.info.window]++;
    end
    if (!field_unseen && has_text_escalation(record) && record.length <= SLOT_CHARS) begin
      schedule_room(edge_index + 3, tag, 1'b0);
    end
    return tag;
  endfunction

  // Where escalations are decided faster than one per cycle, the 4-place write buffer can be full while the queue
  // has room. The testbench does not model the buffer's cycle timing, so a field that found a queue entry may show
  // status 3 instead, and its reservation is given back. Its entry must then be absent, which the drain checks.
  function automatic void release_reservation(flight_t entry);
    if (expected_entries.exists(entry.tag)) begin
      expected_entries.delete(entry.tag);
    end
    queue_reserved--;
    entries_written--;
    if (entry.refused) begin
      deadline_with_room--;
      deadline_without_room++;
    end
    buffer_refusals++;
  endfunction

  // Output monitor: one checker for every result
  function automatic void take_result(int edge_index);
    int tag = int'(out_tuser[15:0]);
    logic [1:0] status = out_tuser[17:16];
    logic [63:0] data = out_tdata;
    logic [1:0] expected_status;
    logic [63:0] expected_data;
    flight_t entry;
    field_record_t record;
    int latency;
    int expected_latency;
    bit agrees;
    bit shows_old;

    results_by_status[status]++;
    if (!flight.exists(tag)) begin
      report_error($sformatf("result at edge %0d for tag %0d with no field in flight (lost, duplicated or never sent): status %0d data %h",
                             edge_index, tag, status, data));
      return;
    end
    entry = flight[tag];
    record = entry.info.record;

    if (entry.unseen) begin
      expected_status = STATUS_UNFINISHED;
      expected_data = '0;
    end else if (entry.refused || (has_text_escalation(record) && record.length <= SLOT_CHARS)
                 || (record.reason == REASON_AMBIGUOUS && entry.granted)) begin
      if (!entry.decided) begin
        report_error($sformatf("testbench: escalation of %s has no room decision", field_name(entry)));
      end
      expected_status = entry.room_status;
      expected_data = '0;
      if (entry.info.buffer_race && expected_status == STATUS_ESCALATED && status == STATUS_UNFINISHED) begin
        release_reservation(entry);
        expected_status = STATUS_UNFINISHED;
      end
    end else begin
      expected_status = record.status;
      expected_data = record.data;
    end

    agrees = (status == expected_status) && (data == expected_data);
    shows_old = 1'b0;
    if (!agrees && entry.info.two_way && status == expected_status && data == entry.info.old_data) begin
      agrees = 1'b1;
      shows_old = 1'b1;
    end
    if (!agrees) begin
      report_error($sformatf("%s: expected status %0d data %h, seen status %0d data %h at edge %0d (waited %0d, second pass %s)",
                             field_name(entry), expected_status, expected_data, status, data, edge_index,
                             entry.issue - entry.accept,
                             entry.granted ? "granted" : (entry.refused ? "refused" : "none")));
    end
    if (entry.info.two_way) begin
      if (shows_old) begin
        group_old_count[entry.info.group]++;
        if (entry.accept_ns > group_last_old_ns[entry.info.group]) begin
          group_last_old_ns[entry.info.group] = entry.accept_ns;
        end
      end else begin
        group_new_count[entry.info.group]++;
        if (entry.accept_ns < group_first_new_ns[entry.info.group]) begin
          group_first_new_ns[entry.info.group] = entry.accept_ns;
        end
      end
    end

    // results leave in the order their fields finish
    if (entry.finish <= last_finish) begin
      report_error($sformatf("%s left out of order: it finished in issue slot %0d, after a result from slot %0d",
                             field_name(entry), entry.finish, last_finish));
    end
    last_finish = entry.finish;

    // latency counts from the accepting edge to the edge that puts the result on out_tvalid
    if (output_clean) begin
      latency = edge_index - 1 - entry.accept;
      expected_latency = ONE_PASS_LATENCY + entry.finish - entry.accept;
      latency_samples++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > LATENCY_BOUND) begin
        report_error($sformatf("%s: latency %0d cycles exceeds %0d", field_name(entry), latency, LATENCY_BOUND));
      end else if (latency != expected_latency) begin
        report_error($sformatf("%s: latency %0d cycles, the issue rule gives %0d (waited %0d, second pass %s)",
                               field_name(entry), latency, expected_latency, entry.issue - entry.accept,
                               entry.granted ? "granted" : (entry.refused ? "refused" : "none")));
      end
    end
    flight.delete(tag);
  endfunction

  // Next beat for the driver, or nothing while it holds or counts a gap
  function automatic void load_next_beat();
    if (current_valid || driver_hold || beat_queue.size() == 0) begin
      return;
    end
    current_beat = beat_queue.pop_front();
    current_valid = 1'b1;
    gap_left = current_beat.gap;
  endfunction

  function automatic void drive_output_ready();
    case (ready_mode)
      READY_ALWAYS: out_tready = 1'b1;
      READY_NEVER: out_tready = 1'b0;
      READY_ONCE: begin
        out_tready = 1'b1;
        ready_mode = READY_NEVER;
        ready_once_edge = core_edge;
      end
      default: out_tready = (random_below(100) < ready_percent);
    endcase
  endfunction

  // Everything on core_clk is driven and sampled at the falling edge, half a cycle away from the design's edge.
  // core_edge is the index of the rising edge that follows.
  function automatic void core_step();
    bit in_fire;
    bit out_fire;
    bit reset_window;
    bit reset_may_act;
    int arrived_tag = -1;
    int k;

    core_edge++;
    k = core_edge;

    // reset pin
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        core_pin_low = 1'b0;
        core_reset_rise = k;
      end
    end else if (core_reset_request > 0) begin
      core_rst_n = 1'b0;
      core_pin_low = 1'b1;
      core_reset_fall = k;
      core_reset_rise = NEVER;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      ready_return_edge = NEVER;
    end
    reset_window = (k >= core_reset_fall + 3) && (k <= core_reset_rise + 2);
    reset_may_act = (k >= core_reset_fall + 2) && (k <= core_reset_rise + 2);
    if (k == core_reset_fall + 3) begin
      flush_core_state();
    end

    // output stream: a stalled result must hold, unless the core reset may have taken effect
    if (output_stalled && !reset_may_act) begin
      if (!out_tvalid || out_tdata != stalled_data || out_tuser != stalled_user) begin
        report_error($sformatf("result changed while stalled at edge %0d: was tag %0d data %h, now valid %0d tag %0d data %h (core reset pin last fell before edge %0d)",
                               k, stalled_user[15:0], stalled_data, out_tvalid, out_tuser[15:0], out_tdata,
                               core_reset_fall));
      end
    end
    drive_output_ready();
    out_fire = (k >= 4) && out_tvalid && out_tready;
    output_stalled = (k >= 4) && out_tvalid && !out_tready;
    stalled_data = out_tdata;
    stalled_user = out_tuser;

    // input stream, where a beat accepted at the previous edge is done
    if (pending_in_fire) begin
      current_valid = 1'b0;
    end
    while (beat_requests.size() > 0) begin
      build_beats(beat_requests.pop_front());
    end
    load_next_beat();
    if (current_valid && gap_left > 0) begin
      gap_left--;
      in_tvalid = 1'b0;
    end else begin
      in_tvalid = current_valid;
    end
    if (in_tvalid) begin
      in_tdata = current_beat.data;
      in_tkeep = current_beat.keep;
      in_tuser = current_beat.user;
    end else if (idle_garbage) begin
      in_tdata = random_wide();
      in_tkeep = next_random();
      in_tuser = 18'(next_random());
    end
    in_fire = (k >= 4) && in_tvalid && in_tready;
    pending_in_fire = in_fire;

    // reset and enable rules at the ports
    if (k >= 4) begin
      if (reset_window && (in_tready || out_tvalid)) begin
        report_error($sformatf("core reset in effect at edge %0d, but in_tready %0d out_tvalid %0d", k, in_tready,
                               out_tvalid));
      end
      if (enable_state == 0 && in_tready) begin
        report_error($sformatf("in_tready high at edge %0d while the enable bit is clear", k));
      end
      if (expect_quiet && (out_tvalid || !in_tready)) begin
        report_error($sformatf("idle slice at edge %0d: out_tvalid %0d in_tready %0d", k, out_tvalid, in_tready));
      end
      if (in_tvalid && !in_tready) begin
        refused_beat_cycles++;
      end
      if (in_tready && ready_return_edge == NEVER && k > core_reset_rise) begin
        ready_return_edge = k - 1;
      end
      if (trace_ready) begin
        ready_at_edge[k] = in_tready;
      end
    end

    // what the coming edge transfers
    if (in_fire) begin
      if (first_accept_after_reset_ns < 0.0) begin
        first_accept_after_reset_ns = $realtime;
      end
      last_accept_edge = k;
      last_accept_ended = current_beat.user[USER_END];
      if (current_beat.hold_after) begin
        driver_hold = 1'b1;
        driver_held = 1'b1;
      end
      arrived_tag = accept_beat(current_beat, k);
    end
    if (!reset_window) begin
      model_step(k, arrived_tag);
      process_room(k);
    end
    if (!out_tready) begin
      output_clean = 1'b0;
    end else if (!out_tvalid) begin
      output_clean = 1'b1;
    end
    if (out_fire) begin
      take_result(k);
    end

    // every accepted field must find room in the output queue
    if (flight.size() > max_outstanding) begin
      max_outstanding = flight.size();
    end
    if (flight.size() > OUTPUT_QUEUE_ENTRIES && !outstanding_reported) begin
      outstanding_reported = 1'b1;
      report_error($sformatf("%0d fields accepted without a result at edge %0d, more than the %0d-entry output queue holds",
                             flight.size(), k, OUTPUT_QUEUE_ENTRIES));
    end
  endfunction

  always @(negedge core_clk) begin
    core_step();
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Ring side: driver and monitor on the falling edge of ring_clk

  typedef struct {
    bit valid;
    byte unsigned data;
    int reset_cycles;
    bit frame_start;
  } ring_item_t;

  ring_item_t ring_tx[$];
  int ring_edge = 1;
  int ring_reset_left = 5;
  int ring_reset_fall = 1;
  int ring_reset_rise = NEVER;
  int ring_last_start = 0;
  ring_frame ring_rx[$];
  ring_frame ring_rx_current;
  bit ring_idle_garbage = 1'b0;

  function automatic void ring_step();
    ring_item_t item;
    int r;

    ring_edge++;
    r = ring_edge;

    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        ring_rst_n = 1'b1;
        ring_reset_rise = r;
      end
    end

    if (ring_tx.size() > 0) begin
      item = ring_tx.pop_front();
      ring_in_valid = item.valid;
      ring_in_data = item.valid ? item.data : (ring_idle_garbage ? 8'(next_random()) : 8'h00);
      if (item.frame_start) begin
        ring_last_start = r;
      end
      if (item.reset_cycles > 0) begin
        ring_rst_n = 1'b0;
        ring_reset_fall = r;
        ring_reset_rise = NEVER;
        ring_reset_left = item.reset_cycles;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = ring_idle_garbage ? 8'(next_random()) : 8'h00;
    end

    if (r >= 4) begin
      if (ring_out_valid) begin
        if (ring_rx_current == null) begin
          ring_rx_current = new();
          ring_rx_current.start = r;
        end
        ring_rx_current.bytes.push_back(ring_out_data);
      end else if (ring_rx_current != null) begin
        ring_rx.push_back(ring_rx_current);
        ring_rx_current = null;
      end
      if (r >= ring_reset_fall + 3 && r <= ring_reset_rise + 2 && ring_out_valid) begin
        report_error($sformatf("ring_out_valid high at ring edge %0d during a ring reset", r));
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Ring transactions

  function automatic string frame_text(byte_queue_t bytes);
    string text = "";
    foreach (bytes[i]) begin
      text = {text, $sformatf("%02h", bytes[i]), (i + 1 < bytes.size()) ? " " : ""};
      if (i >= 40) begin
        text = {text, "..."};
        break;
      end
    end
    return text;
  endfunction

  function automatic void push_frame(byte_queue_t bytes, int reset_at, int reset_cycles);
    ring_item_t item;
    foreach (bytes[i]) begin
      item.valid = 1'b1;
      item.data = bytes[i];
      item.frame_start = (i == 0);
      item.reset_cycles = (i == reset_at) ? reset_cycles : 0;
      ring_tx.push_back(item);
    end
    item.valid = 1'b0;
    item.data = 8'h00;
    item.frame_start = 1'b0;
    item.reset_cycles = (reset_at == bytes.size()) ? reset_cycles : 0;
    ring_tx.push_back(item);
  endfunction

  // A ring reset of n cycles, followed by idle cycles so that the next frame starts on the first edge after
  // ring_in_valid has been seen low once out of reset.
  function automatic void push_ring_reset(int cycles);
    ring_item_t item;
    item.valid = 1'b0;
    item.data = 8'h00;
    item.frame_start = 1'b0;
    item.reset_cycles = cycles;
    ring_tx.push_back(item);
    item.reset_cycles = 0;
    for (int i = 0; i < cycles + 2; i++) begin
      ring_tx.push_back(item);
    end
  endfunction

  // A ring reset of n cycles followed directly by the next item, which is then sampled at the third ring edge after
  // ring_rst_n rises, the first edge after the reset ends. ring_in_valid is low from the cycle before the pin falls.
  function automatic void push_bare_ring_reset(int cycles);
    ring_item_t item;
    item.valid = 1'b0;
    item.data = 8'h00;
    item.frame_start = 1'b0;
    item.reset_cycles = 0;
    ring_tx.push_back(item);
    item.reset_cycles = cycles;
    ring_tx.push_back(item);
    item.reset_cycles = 0;
    for (int i = 0; i < cycles + 1; i++) begin
      ring_tx.push_back(item);
    end
  endfunction

  task automatic wait_ring_sent();
    while (ring_tx.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_wait_frame(output ring_frame frame, input int timeout);
    int waited = 0;
    while (ring_rx.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() == 0) begin
      frame = null;
    end else begin
      frame = ring_rx.pop_front();
    end
  endtask

  // Both sides of || may be evaluated in simulation, so a handle is never tested and used in one condition.
  function automatic int response_bytes_seen();
    if (ring_rx_current == null) begin
      return 0;
    end
    return ring_rx_current.bytes.size();
  endfunction

  function automatic byte_queue_t bytes_of(ring_frame frame);
    byte_queue_t none;
    if (frame == null) begin
      return none;
    end
    return frame.bytes;
  endfunction

  function automatic void check_ring_quiet(string what);
    while (ring_rx.size() > 0) begin
      report_error($sformatf("%s: unexpected ring frame %s", what, frame_text(ring_rx[0].bytes)));
      void'(ring_rx.pop_front());
    end
  endfunction

  // Commands run in one process, so that the simulator holds their code once and not at every call.
  byte_queue_t ring_request;
  ring_frame ring_reply;
  int ring_requests = 0;
  int ring_replies = 0;

  initial begin
    ring_frame response;
    forever begin
      wait (ring_requests != ring_replies);
      push_frame(ring_request, -1, 0);
      wait_ring_sent();
      ring_wait_frame(response, 1000);
      ring_reply = response;
      ring_replies = ring_requests;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // Stream driver

  function automatic send_options_t options(int gap, int chunk, int nulls, int window);
    send_options_t result;
    result.gap = gap;
    result.chunk = chunk;
    result.nulls = nulls;
    result.hold_after_first = 1'b0;
    result.window = window;
    result.two_way = 1'b0;
    result.old_data = '0;
    result.group = 0;
    result.buffer_race = 1'b0;
    return result;
  endfunction

  function automatic int allocate_tag();
    int tag;
    do begin
      tag = next_tag & 16'hFFFF;
      next_tag++;
    end while (queued_fields.exists(tag) || flight.exists(tag));
    return tag;
  endfunction

  function automatic beat_t filler_beat();
    beat_t beat;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      beat.data[8*i +: 8] = filler_byte();
    end
    beat.keep = '0;
    beat.user = '0;
    beat.user[16:1] = 16'(next_random());
    beat.gap = 0;
    beat.hold_after = 1'b0;
    return beat;
  endfunction

  function automatic int queue_field(field_record_t record, send_options_t choice);
    beat_request_t request;
    field_info_t info;
    int tag = allocate_tag();
    info.record = record;
    info.window = choice.window;
    info.two_way = choice.two_way;
    info.old_data = choice.old_data;
    info.group = choice.group;
    info.buffer_race = choice.buffer_race;
    queued_fields[tag] = info;
    request.record = record;
    request.choice = choice;
    request.tag = tag;
    request.raw = 1'b0;
    beat_requests.push_back(request);
    return tag;
  endfunction

  // Splits a field into beats of at most chunk kept bytes, with null bytes scattered among them
  function automatic void build_beats(beat_request_t request);
    field_record_t record = request.record;
    send_options_t choice = request.choice;
    int items[$];
    int beat_items[$];
    int kept;
    int offset;
    int position;
    beat_t beat;
    beat_t beats[$];

    // bytes outside the field and the tag of a beat that does not end one are filler
    if (request.raw) begin
      beat = filler_beat();
      for (int i = 0; i < BEAT_BYTES; i++) begin
        if (request.beat.keep[i]) begin
          beat.data[8*i +: 8] = request.beat.data[8*i +: 8];
        end
      end
      beat.keep = request.beat.keep;
      beat.user[USER_START] = request.beat.user[USER_START];
      beat.user[USER_END] = request.beat.user[USER_END];
      if (request.beat.user[USER_END]) begin
        beat.user[16:1] = request.beat.user[16:1];
      end
      beat.gap = request.beat.gap;
      beat_queue.push_back(beat);
      return;
    end
    for (int i = 0; i < record.length; i++) begin
      items.push_back(i);
    end
    for (int i = 0; i < choice.nulls; i++) begin
      position = random_below(items.size() + 1);
      items.insert(position, -1);
    end

    while (items.size() > 0 || beats.size() == 0) begin
      beat_items.delete();
      kept = 0;
      while (items.size() > 0 && beat_items.size() < BEAT_BYTES && (items[0] < 0 || kept < choice.chunk)) begin
        if (items[0] >= 0) begin
          kept++;
        end
        beat_items.push_back(items.pop_front());
      end
      beat = filler_beat();
      offset = aligned_beats ? 0 : random_below(BEAT_BYTES - beat_items.size() + 1);
      if (aligned_beats) begin
        beat.data = '0;
      end
      foreach (beat_items[i]) begin
        if (beat_items[i] >= 0) begin
          beat.data[8*(offset + i) +: 8] = text_byte(record, beat_items[i]);
          beat.keep[offset + i] = 1'b1;
        end
      end
      beats.push_back(beat);
    end

    beats[0].user[USER_START] = 1'b1;
    beats[0].gap = choice.gap;
    beats[0].hold_after = choice.hold_after_first;
    beats[beats.size() - 1].user[USER_END] = 1'b1;
    beats[beats.size() - 1].user[16:1] = 16'(request.tag);
    foreach (beats[i]) begin
      beat_queue.push_back(beats[i]);
    end
  endfunction

  function automatic beat_t blank_beat();
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.user = '0;
    beat.gap = 0;
    beat.hold_after = 1'b0;
    return beat;
  endfunction

  function automatic void queue_beat(beat_t beat);
    beat_request_t request;
    request.raw = 1'b1;
    request.beat = beat;
    request.tag = -1;
    beat_requests.push_back(request);
  endfunction

  function automatic void register_field(int tag, field_record_t record);
    field_info_t info;
    info.record = record;
    info.window = 0;
    info.two_way = 1'b0;
    info.old_data = '0;
    info.group = 0;
    info.buffer_race = 1'b0;
    queued_fields[tag] = info;
  endfunction

  function automatic void queue_list(record_queue_t records, send_options_t choice);
    foreach (records[i]) begin
      void'(queue_field(records[i], choice));
    end
  endfunction

  // ---------------------------------------------------------------------------------------------------------------
  // Test procedures

  // The procedures are methods of a class, which the simulator compiles once each instead of inlining them
  // at every call.
  class slice_test;

    task ring_command(string what, byte_queue_t command, output ring_frame response);
      check_ring_quiet(what);
      ring_request = command;
      ring_requests++;
      wait (ring_replies == ring_requests);
      response = ring_reply;
      if (response == null) begin
        report_error($sformatf("%s: no response to %s", what, frame_text(command)));
      end
    endtask

    function bit check_response(string what, ring_frame response, byte unsigned command,
                                          byte unsigned status, int payload);
      if (response == null) begin
        return 1'b0;
      end
      if (response.bytes.size() != 3 + payload || response.bytes[0] != 8'hFF || response.bytes[1] != command
          || response.bytes[2] != status) begin
        report_error($sformatf("%s: response %s, expected ff %02h %02h and %0d payload bytes", what,
                               frame_text(response.bytes), command, status, payload));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    task write_entry(int power, logic [127:0] entry);
      byte_queue_t command;
      ring_frame response;
      int index = power - SMALLEST_POWER;
      command = {8'h00, 8'h01, 8'(index >> 8), 8'(index)};
      for (int i = 15; i >= 0; i--) begin
        command.push_back(entry[8*i +: 8]);
      end
      ring_command($sformatf("write entry q = %0d", power), command, response);
      if (check_response($sformatf("write entry q = %0d", power), response, 8'h01, 8'h00, 0)) begin
        table_writes++;
      end
    endtask

    task read_counter(int number, output int unsigned value);
      ring_frame response;
      value = 0;
      ring_command($sformatf("read counter %0d", number), {8'h00, 8'h02, 8'(number)}, response);
      if (check_response($sformatf("read counter %0d", number), response, 8'h02, 8'h00, 4)) begin
        value = {response.bytes[3], response.bytes[4], response.bytes[5], response.bytes[6]};
      end
    endtask

    function logic [255:0] entry_from_response(ring_frame response);
      logic [255:0] entry;
      for (int i = 0; i < 32; i++) begin
        entry[255 - 8*i -: 8] = response.bytes[3 + i];
      end
      return entry;
    endfunction

    task read_head(output logic [255:0] entry, output bit empty);
      ring_frame response;
      entry = '0;
      empty = 1'b1;
      ring_command("read queue head", {8'h00, 8'h03}, response);
      if (bytes_of(response).size() == 3) begin
        void'(check_response("read queue head", response, 8'h03, 8'h01, 0));
      end else if (check_response("read queue head", response, 8'h03, 8'h00, 32)) begin
        entry = entry_from_response(response);
        empty = 1'b0;
      end
    endtask

    task remove_head(output bit empty);
      ring_frame response;
      empty = 1'b1;
      ring_command("remove queue head", {8'h00, 8'h04}, response);
      if (bytes_of(response).size() == 3 && bytes_of(response)[2] == 8'h01) begin
        void'(check_response("remove queue head", response, 8'h04, 8'h01, 0));
        empty = 1'b1;
      end else if (check_response("remove queue head", response, 8'h04, 8'h00, 0)) begin
        empty = 1'b0;
      end
    endtask

    // Only bit 0 of the value byte counts.
    task set_enable_byte(byte unsigned value);
      ring_frame response;
      enable_state = 2;
      ring_command("set enable", {8'h00, 8'h05, value}, response);
      if (check_response("set enable", response, 8'h05, 8'h00, 0)) begin
        enable_state = value[0];
      end
    endtask

    task set_enable(bit value);
      set_enable_byte(8'(value));
    endtask

    // A command the slice must refuse with status 2 and nothing done
    task expect_rejected(string what, byte_queue_t command);
      ring_frame response;
      ring_command(what, command, response);
      void'(check_response(what, response, command.size() > 1 ? command[1] : 8'h00, 8'h02, 0));
    endtask

    // A frame for another slice, forwarded one cycle later with the hop count decremented unless it is a response
    task expect_forwarded(string what, byte_queue_t bytes);
      ring_frame frame;
      byte_queue_t expected;
      int sent_at;
      check_ring_quiet(what);
      expected = bytes;
      if (expected[0] != 8'hFF) begin
        expected[0] = expected[0] - 8'd1;
      end
      push_frame(bytes, -1, 0);
      wait_ring_sent();
      sent_at = ring_last_start;
      ring_wait_frame(frame, 60);
      if (frame == null) begin
        report_error($sformatf("%s: frame %s was not forwarded", what, frame_text(bytes)));
      end else if (!same_bytes(frame.bytes, expected) || frame.start != sent_at + 1) begin
        report_error($sformatf("%s: forwarded %s at ring edge %0d, expected %s at edge %0d", what,
                               frame_text(frame.bytes), frame.start, frame_text(expected), sent_at + 1));
      end
    endtask

    function bit same_bytes(byte_queue_t first, byte_queue_t second);
      return first.size() == second.size() && is_prefix(first, second);
    endfunction

    function bit is_prefix(byte_queue_t part, byte_queue_t whole);
      if (part.size() > whole.size()) begin
        return 1'b0;
      end
      foreach (part[i]) begin
        if (part[i] != whole[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // Exception queue drain and counters

    function void check_entry(string what, logic [255:0] entry);
      int tag = int'(entry[251:236]);
      if (!expected_entries.exists(tag)) begin
        report_error($sformatf("%s: queue entry %h for tag %0d, which has no status 1 result", what, entry, tag));
      end else if (entry != expected_entries[tag]) begin
        report_error($sformatf("%s: queue entry for tag %0d is %h, expected %h", what, tag, entry,
                               expected_entries[tag]));
      end
    endfunction

    // Reads, checks and removes the head, and tells whether there was one
    task take_head(string what, output bit taken);
      logic [255:0] entry;
      bit empty;
      int tag;
      taken = 1'b0;
      read_head(entry, empty);
      if (empty) begin
        return;
      end
      check_entry(what, entry);
      tag = int'(entry[251:236]);
      remove_head(empty);
      if (empty) begin
        report_error($sformatf("%s: remove found the queue empty after a read returned tag %0d", what, tag));
        return;
      end
      if (expected_entries.exists(tag)) begin
        expected_entries.delete(tag);
      end
      queue_reserved--;
      taken = 1'b1;
    endtask

    // Loops in these methods end on their condition, because a break out of a loop that waits loses the
    // values of local variables in the simulator.
    task drain_queue(string what);
      bit taken = 1'b1;
      int drained = 0;
      while (taken && drained <= QUEUE_ENTRIES) begin
        take_head(what, taken);
        if (taken) begin
          drained++;
        end
      end
      if (drained > QUEUE_ENTRIES) begin
        report_error($sformatf("%s: the exception queue returned more than %0d entries", what, QUEUE_ENTRIES));
      end
      foreach (expected_entries[missing]) begin
        report_error($sformatf("%s: no queue entry for tag %0d, which left with status 1", what, missing));
      end
      expected_entries.delete();
      queue_reserved = 0;
      $display("note: %s drained %0d exception queue entries", what, drained);
    endtask

    task check_counters(string what);
      int unsigned value;
      int unsigned expected[10];
      expected[0] = fields_accepted;
      for (int i = 0; i < 4; i++) begin
        expected[1 + i] = results_by_status[i];
      end
      expected[5] = model_second_passes;
      expected[6] = deadline_with_room;
      expected[7] = entries_written;
      expected[8] = queue_reserved;
      expected[9] = table_writes;
      for (int number = 0; number < 10; number++) begin
        read_counter(number, value);
        if (number == 6 && deadline_without_room > 0) begin
          // A refused second pass that found the queue full is not specified as counted or not.
          if (value < deadline_with_room || value > deadline_with_room + deadline_without_room) begin
            report_error($sformatf("%s: counter 6 is %0d, expected %0d to %0d", what, value, deadline_with_room,
                                   deadline_with_room + deadline_without_room));
          end
        end else if (value != expected[number]) begin
          report_error($sformatf("%s: counter %0d is %0d, expected %0d", what, number, value, expected[number]));
        end
      end
    endtask

    task wait_idle(string what, int timeout_cycles);
      int waited = 0;
      int listed = 0;
      while ((beat_requests.size() > 0 || beat_queue.size() > 0 || current_valid || flight.size() > 0
              || room_events.size() > 0)
             && waited < timeout_cycles) begin
        @(posedge core_clk);
        waited++;
      end
      if (beat_queue.size() > 0 || current_valid) begin
        report_error($sformatf("%s: %0d beats were never accepted", what, beat_queue.size() + int'(current_valid)));
        beat_queue.delete();
        current_valid = 1'b0;
      end
      if (flight.size() > 0) begin
        report_error($sformatf("%s: %0d accepted fields have no result after %0d cycles", what, flight.size(),
                               timeout_cycles));
        foreach (flight[tag]) begin
          if (listed < 8) begin
            $display("  missing result: %s", field_name(flight[tag]));
          end
          listed++;
        end
        flight.delete();
        waiting_tags.delete();
        room_events.delete();
      end
      repeat (4) @(posedge core_clk);
    endtask

    task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(posedge ring_clk);
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Set-up

    function int_queue_t collect_powers(record_queue_t records);
      int_queue_t powers;
      bit seen[int];
      foreach (records[i]) begin
        check_record(records[i]);
        if (uses_table(records[i]) && !seen.exists(records[i].power)) begin
          seen[records[i].power] = 1'b1;
          powers.push_back(records[i].power);
        end
      end
      return powers;
    endfunction

    function int_queue_t join_powers(int_queue_t first, int_queue_t second);
      int_queue_t joined = first;
      foreach (second[i]) begin
        if (!(second[i] inside {joined})) begin
          joined.push_back(second[i]);
        end
      end
      return joined;
    endfunction

    task wait_resets_done();
      while (core_pin_low || core_edge < core_reset_rise + 4) begin
        @(posedge core_clk);
      end
      while (ring_reset_left > 0 || ring_edge < ring_reset_rise + 4) begin
        @(posedge ring_clk);
      end
    endtask

    task load_entries(int_queue_t powers);
      foreach (powers[i]) begin
        write_entry(powers[i], table_entry(powers[i]));
      end
    endtask

    task start_slice(int_queue_t powers);
      wait_resets_done();
      if (in_tready) begin
        report_error("in_tready high after reset, before the enable bit was set");
      end
      load_entries(powers);
      set_enable(1'b1);
      wait_core(4);
      $display("note: slice enabled with %0d table entries", powers.size());
    endtask

    task print_window(string label, int window);
      $display("note: %s: %0d fields, %0d needing a second pass, %0d granted, %0d refused, cycles %0d",
               label, window_fields[window], window_ambiguous[window], window_granted[window], window_refused[window],
               window_last[window] - window_first[window] + 1);
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Common vector selections

    // A field record typed in by the testbench, for a value with one pass and status 0
    function field_record_t typed_record(string text, logic [63:0] significand, int power, logic [63:0] data);
      field_record_t record;
      record.text = '0;
      for (int i = 0; i < text.len(); i++) begin
        record.text[8*i +: 8] = text[i];
      end
      record.length = text.len();
      record.data = data;
      record.status = STATUS_VALUE;
      record.reason = REASON_NONE;
      record.second_pass = 1'b0;
      record.predicted = 1'b0;
      record.significand = significand;
      record.power = power;
      record.origin = "typed";
      return record;
    endfunction

    function record_queue_t ordinary_fields();
      return select_records(set_random, -27, 0, 0, -1);
    endfunction

    function record_queue_t random_fields();
      return select_records(set_random, -27, 0, -1, -1);
    endfunction

    function record_queue_t predicted_fractions();
      return select_records(set_fractions, -27, -1, 1, 1);
    endfunction

    function record_queue_t unpredicted_fields();
      return select_records(set_unpredicted, -27, 0, 1, 0);
    endfunction

    function field_record_t zero_field();
      return find_text(set_zeros, "0.00");
    endfunction

    // ---------------------------------------------------------------------------------------------------------------
    // Runs

    // Sustained full load: random values, exact fractions and a column of zeros, back to back
    task run_workload();
      record_queue_t randoms = random_fields();
      record_queue_t fractions = predicted_fractions();
      field_record_t zero = zero_field();
      record_queue_t traffic;
      int next_random_field = 0;
      int next_fraction = 0;
      bit fraction;
      int cycles;
      for (int block = 0; block < 16; block++) begin
        for (int i = 0; i < 100; i++) begin
          case (block % 6)
            0: fraction = (i % 4 == 3);
            1: fraction = 1'b0;
            3: fraction = (i % 3 == 2);
            4: fraction = (i < 60);
            default: fraction = 1'b0;
          endcase
          if (block % 6 == 2) begin
            traffic.push_back(zero);
          end else if (fraction) begin
            traffic.push_back(fractions[next_fraction % fractions.size()]);
            next_fraction++;
          end else begin
            traffic.push_back(randoms[next_random_field % randoms.size()]);
            next_random_field++;
          end
        end
      end
      aligned_beats = 1'b1;
      start_slice(collect_powers(traffic));
      queue_list(traffic, options(0, BEAT_BYTES, 0, 1));
      wait_idle("workload", 40000);
      cycles = window_last[1] - window_first[1] + 1;
      print_window("workload", 1);
      $display("FIGURE sustained_fields %0d", window_fields[1]);
      $display("FIGURE sustained_ambiguous %0d", window_ambiguous[1]);
      $display("FIGURE sustained_cycles %0d", cycles);
      $display("FIGURE workload_start_ns %0.1f", window_first_ns[1]);
      $display("FIGURE workload_end_ns %0.1f", window_last_ns[1]);
      if (window_fields[1] < 1000) begin
        report_error($sformatf("workload: only %0d fields in the sustained window", window_fields[1]));
      end
      if (cycles > window_fields[1] + window_ambiguous[1]) begin
        report_error($sformatf("workload: %0d cycles for %0d fields and %0d second passes", cycles, window_fields[1],
                               window_ambiguous[1]));
      end
      drain_queue("workload");
      check_counters("workload");
    endtask

    // Enabled and idle: nothing comes out and in_tready stays high
    task run_idle();
      record_queue_t traffic;
      record_queue_t ordinary = ordinary_fields();
      for (int i = 0; i < 24; i++) begin
        traffic.push_back(ordinary[i]);
      end
      aligned_beats = 1'b1;
      start_slice(collect_powers(traffic));
      queue_list(traffic, options(1, BEAT_BYTES, 0, 0));
      wait_idle("idle warm-up", 4000);
      wait_core(20);
      expect_quiet = 1'b1;
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      wait_core(3000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      expect_quiet = 1'b0;
      if (ring_rx.size() > 0 || ring_rx_current != null) begin
        report_error("idle: the ring produced a frame without a command");
      end
      check_counters("idle");
    endtask

    // One field in about four cycles
    task run_load25();
      record_queue_t randoms = random_fields();
      record_queue_t fractions = predicted_fractions();
      field_record_t zero = zero_field();
      record_queue_t traffic;
      int gap;
      for (int i = 0; i < 800; i++) begin
        if (i % 10 == 4) begin
          traffic.push_back(fractions[i % fractions.size()]);
        end else if (i % 10 == 7) begin
          traffic.push_back(zero);
        end else begin
          traffic.push_back(randoms[(i * 7) % randoms.size()]);
        end
      end
      aligned_beats = 1'b1;
      start_slice(collect_powers(traffic));
      foreach (traffic[i]) begin
        gap = 2 + random_below(3);
        void'(queue_field(traffic[i], options(gap, BEAT_BYTES, 0, 1)));
      end
      wait_idle("load25", 20000);
      print_window("load25", 1);
      $display("FIGURE load25_start_ns %0.1f", window_first_ns[1]);
      $display("FIGURE load25_end_ns %0.1f", window_last_ns[1]);
      drain_queue("load25");
      check_counters("load25");
    endtask

    // out_tready toggling and held low until the output queue is full
    task run_backpressure();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t fractions = predicted_fractions();
      record_queue_t unpredicted = unpredicted_fields();
      record_queue_t traffic;
      int refused_before;
      for (int i = 0; i < 900; i++) begin
        if (i % 9 == 2) begin
          traffic.push_back(fractions[i % fractions.size()]);
        end else if (i % 23 == 5) begin
          traffic.push_back(unpredicted[i % unpredicted.size()]);
        end else begin
          traffic.push_back(ordinary[(i * 5) % ordinary.size()]);
        end
      end
      start_slice(collect_powers(traffic));
      queue_list(traffic, options(0, BEAT_BYTES, 0, 0));

      ready_mode = READY_RANDOM;
      ready_percent = 50;
      wait_core(300);
      refused_before = refused_beat_cycles;
      ready_mode = READY_NEVER;
      wait_core(150);
      if (max_outstanding != OUTPUT_QUEUE_ENTRIES) begin
        report_error($sformatf("backpressure: %0d results held with out_tready low, expected the %0d-entry queue to fill",
                               max_outstanding, OUTPUT_QUEUE_ENTRIES));
      end
      if (refused_beat_cycles - refused_before < 100) begin
        report_error("backpressure: in_tready did not stay low while the output queue was full");
      end
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      wait_core(300);
      ready_mode = READY_ALWAYS;
      wait_core(60);
      for (int i = 0; i < 6; i++) begin
        ready_mode = READY_NEVER;
        wait_core(30 + 5 * i);
        ready_mode = READY_ALWAYS;
        wait_core(3 + i);
      end
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      wait_core(200);
      ready_mode = READY_ALWAYS;
      wait_idle("backpressure", 20000);
      $display("note: backpressure: at most %0d fields held, %0d cycles with a beat refused", max_outstanding,
               refused_beat_cycles);
      drain_queue("backpressure");
      check_counters("backpressure");
    endtask

    // Columns of exact binary fractions and mixes with ordinary fields
    task run_fractions();
      record_queue_t fractions = predicted_fractions();
      record_queue_t ordinary = ordinary_fields();
      field_record_t short_fraction = find_text(set_fractions, "0.03125");
      record_queue_t column;
      record_queue_t everything;
      record_queue_t near;
      int cycles;
      int next_ordinary = 0;

      // predicted column, 0.03125 column, 50% and 25% mixes, then a tail that collects the last repaid slots
      column = fractions;
      for (int i = 0; i < 60; i++) begin
        column.push_back(short_fraction);
      end
      for (int i = 0; i < 200; i++) begin
        if (i % 2 == 0) begin
          column.push_back(fractions[(i * 3) % fractions.size()]);
        end else begin
          column.push_back(ordinary[next_ordinary]);
          next_ordinary++;
        end
      end
      for (int i = 0; i < 240; i++) begin
        if (i % 4 == 0) begin
          column.push_back(fractions[(i * 5) % fractions.size()]);
        end else begin
          column.push_back(ordinary[next_ordinary]);
          next_ordinary++;
        end
      end
      for (int i = 0; i < 40; i++) begin
        column.push_back(ordinary[next_ordinary++]);
      end

      // the whole set in file order, with its 18- and 19-digit fractions that are not predicted
      everything = set_fractions;
      for (int i = 0; i < 40; i++) begin
        everything.push_back(ordinary[next_ordinary++]);
      end

      // Candidates of 17 digits that are not multiples of 5^-q, each with a residue w * inverse(5^-q) mod 2^57 a little
      // under 2^57, so that the sum behind the divisibility test carries through its upper bits. Their values were
      // converted with a correctly rounded decimal parser, and none needs a second pass.
      near.push_back(typed_record("77774521482105872e-9", 64'd77774521482105872, -9, 64'h41928afa_e5edad29));
      near.push_back(typed_record("76910234852251613e-10", 64'd76910234852251613, -10, 64'h415d56c3_df0dedd6));
      near.push_back(typed_record("74367166431754839e-11", 64'd74367166431754839, -11, 64'h4126b1ef_54216e01));
      near.push_back(typed_record("68390550489484326e-12", 64'd68390550489484326, -12, 64'h40f0b268_cece0fc0));
      near.push_back(typed_record("85450981786050817e-13", 64'd85450981786050817, -13, 64'h40c0b08c_911dd4ff));
      near.push_back(typed_record("77656634618755864e-14", 64'd77656634618755864, -14, 64'h40884487_e0828e3b));
      near.push_back(typed_record("68170555062582598e-15", 64'd68170555062582598, -15, 64'h40510aea_5fc7fd68));
      near.push_back(typed_record("96624792893840069e-16", 64'd96624792893840069, -16, 64'h40235330_7c445cff));
      near.push_back(typed_record("71011007405757114e-17", 64'd71011007405757114, -17, 64'h3fe6b938_c31465a1));
      near.push_back(typed_record("26916544785805314e-18", 64'd26916544785805314, -18, 64'h3f9b9002_be4e2f85));
      near.push_back(typed_record("84555188171178960e-19", 64'd84555188171178960, -19, 64'h3f815120_86526630));
      near.push_back(typed_record("78767595976860679e-20", 64'd78767595976860679, -20, 64'h3f49cf81_3e57b4c3));
      near.push_back(typed_record("81728383829340490e-21", 64'd81728383829340490, -21, 64'h3f156cb2_f15bda49));
      near.push_back(typed_record("52944532101739850e-22", 64'd52944532101739850, -22, 64'h3ed634e0_3781e15e));
      near.push_back(typed_record("56419857372258736e-23", 64'd56419857372258736, -23, 64'h3ea2ee6d_c8cc290a));
      near.push_back(typed_record("50374416350759729e-24", 64'd50374416350759729, -24, 64'h3e6b0b68_35699e8c));
      near.push_back(typed_record("71529782260705854e-25", 64'd71529782260705854, -25, 64'h3e3eb8c8_612d241b));
      near.push_back(typed_record("87259124624510945e-26", 64'd87259124624510945, -26, 64'h3e0dfb64_ce438add));
      near.push_back(typed_record("44360128338217629e-27", 64'd44360128338217629, -27, 64'h3dc86322_0f4418f1));

      start_slice(join_powers(join_powers(collect_powers(column), collect_powers(everything)), collect_powers(near)));
      queue_list(column, options(0, BEAT_BYTES, 0, 1));
      wait_idle("fractions, predicted columns", 20000);
      cycles = window_last[1] - window_first[1] + 1;
      print_window("predicted columns and mixes", 1);
      if (window_refused[1] != 0) begin
        report_error($sformatf("fractions: the issue rule refused %0d second passes in predicted columns", window_refused[1]));
      end
      if (window_granted[1] != window_ambiguous[1] || cycles != window_fields[1] + window_ambiguous[1]) begin
        report_error($sformatf("fractions: %0d cycles for %0d fields with %0d second passes (%0d granted)", cycles,
                               window_fields[1], window_ambiguous[1], window_granted[1]));
      end

      queue_list(everything, options(0, BEAT_BYTES, 0, 2));
      wait_idle("fractions, whole set", 20000);
      cycles = window_last[2] - window_first[2] + 1;
      print_window("whole set of exact fractions", 2);
      if (cycles < window_fields[2] + window_granted[2]
          || cycles > window_fields[2] + window_granted[2] + window_refused_predicted[2]) begin
        report_error($sformatf("fractions: %0d cycles for %0d fields with %0d granted second passes", cycles,
                               window_fields[2], window_granted[2]));
      end

      // Non-multiples are never predicted, so back to back with ordinary fields they take one cycle each.
      column.delete();
      foreach (near[i]) begin
        column.push_back(near[i]);
        column.push_back(ordinary[next_ordinary++]);
        column.push_back(near[(i * 7 + 3) % near.size()]);
      end
      queue_list(column, options(0, BEAT_BYTES, 0, 3));
      wait_idle("fractions, non-multiples", 4000);
      cycles = window_last[3] - window_first[3] + 1;
      print_window("non-multiples beside the divisibility bound", 3);
      if (window_ambiguous[3] != 0 || cycles != window_fields[3]) begin
        report_error($sformatf("fractions: %0d cycles for %0d back-to-back fields that are not exact fractions",
                               cycles, window_fields[3]));
      end
      drain_queue("fractions");
      check_counters("fractions");
    endtask

    // Bursts of unpredicted second passes inside ordinary traffic
    task run_burst();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t unpredicted = unpredicted_fields();
      record_queue_t fractions = predicted_fractions();
      record_queue_t traffic;
      int sizes[] = '{1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 2, 7, 3, 9, 1, 5};
      int next_unpredicted = 0;
      int next_ordinary = 0;
      foreach (sizes[b]) begin
        for (int i = 0; i < 20 + (b * 7) % 20; i++) begin
          traffic.push_back(ordinary[next_ordinary++ % ordinary.size()]);
        end
        for (int i = 0; i < sizes[b]; i++) begin
          traffic.push_back(unpredicted[next_unpredicted++ % unpredicted.size()]);
          if (b % 4 == 3) begin
            traffic.push_back(fractions[(b + i) % fractions.size()]);
          end
        end
      end
      for (int i = 0; i < 30; i++) begin
        traffic.push_back(ordinary[next_ordinary++ % ordinary.size()]);
      end
      start_slice(collect_powers(traffic));
      queue_list(traffic, options(0, BEAT_BYTES, 0, 1));
      wait_idle("burst", 20000);
      print_window("burst", 1);
      if (window_refused[1] == 0) begin
        report_error("burst: no second pass was refused, so the deadline rule was not exercised");
      end
      drain_queue("burst");
      check_counters("burst");
    endtask

    // Text and value escalations together, a full exception queue, and fields around the slot size
    task run_escalations();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t unpredicted = unpredicted_fields();
      record_queue_t texts = select_text_escalations(set_escalations);
      record_queue_t traffic;
      record_queue_t burst;
      record_queue_t at_slot;
      record_queue_t over_slot;
      record_queue_t three_beats;
      logic [255:0] head_entry;
      logic [255:0] again_entry;
      bit empty;
      int unsigned value;
      int next_text = 0;
      int next_unpredicted = 0;
      bit taken;

      foreach (set_long[i]) begin
        if (set_long[i].length == SLOT_CHARS) begin
          at_slot.push_back(set_long[i]);
        end else if (set_long[i].length == SLOT_CHARS + 1) begin
          over_slot.push_back(set_long[i]);
        end else if (set_long[i].length > 2 * BEAT_BYTES) begin
          three_beats.push_back(set_long[i]);
        end
      end
      if (at_slot.size() == 0 || over_slot.size() == 0 || three_beats.size() == 0) begin
        report_error($sformatf("long vectors: %0d of SLOT_CHARS, %0d of SLOT_CHARS + 1, %0d over two beats",
                               at_slot.size(), over_slot.size(), three_beats.size()));
      end

      start_slice(join_powers(join_powers(collect_powers(ordinary), collect_powers(unpredicted)),
                              collect_powers(set_long)));

      // Text fields follow a burst of unpredicted ones every other cycle, so that their decisions at EXT fall in
      // the cycles of refused second passes at PACK without more than about one escalation per cycle.
      for (int group = 0; group < 4; group++) begin
        for (int i = 0; i < 20; i++) begin
          traffic.push_back(ordinary[(group * 40 + i) % ordinary.size()]);
        end
        for (int i = 0; i < 10; i++) begin
          traffic.push_back(unpredicted[next_unpredicted % unpredicted.size()]);
          next_unpredicted++;
        end
        for (int i = 0; i < 8; i++) begin
          traffic.push_back(texts[next_text % texts.size()]);
          next_text++;
          traffic.push_back(ordinary[(group * 40 + 20 + i) % ordinary.size()]);
        end
      end
      for (int i = 0; i < 20; i++) begin
        traffic.push_back(ordinary[i]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 1));
      wait_idle("escalations, mixed", 20000);
      print_window("text and value escalations", 1);
      $display("note: %0d cycles with a text and a value escalation decided together", same_cycle_escalations);
      if (same_cycle_escalations == 0) begin
        report_error("escalations: no text escalation met a value escalation in the same cycle");
      end
      if (window_refused[1] == 0) begin
        report_error("escalations: no value escalation happened beside the text escalations");
      end
      $display("note: %0d queue entries reserved before the drain", queue_reserved);
      drain_queue("escalations, mixed");

      // heads read and removed while text escalations are written
      traffic.delete();
      for (int i = 0; i < 300; i++) begin
        traffic.push_back((i % 5 == 2) ? texts[(i / 5) % texts.size()] : ordinary[(i * 3) % ordinary.size()]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 6));
      wait_core(30);
      for (int i = 0; i < 6; i++) begin
        take_head("escalations, read during traffic", taken);
        if (!taken) begin
          report_error("escalations: the queue was empty while escalations were written");
        end
      end
      wait_idle("escalations, reads during traffic", 20000);
      drain_queue("escalations, reads during traffic");

      // Twelve unpredicted fields, with two ordinary ones after the first, have five second passes refused on the
      // deadline. Their value escalations at PACK fall within six cycles, and text escalations behind them are decided
      // in all of those cycles but one. The write buffer takes two entries in four of those cycles and one in the
      // others, so it fills and the last text escalation finds no place. Without the two ordinary fields only three
      // second passes are refused, because in_tready already falls at the edge after the first unpredicted grant.
      // Every round stores one entry more than a multiple of four, padded with single text escalations, so that the
      // full buffer meets each of its four places in turn.
      buffer_refusals = 0;
      for (int round = 0; round < 4; round++) begin
        send_options_t choice = options(0, BEAT_BYTES, 0, 7);
        int refusals_before = buffer_refusals;
        int written_before = entries_written;
        int padding;
        choice.buffer_race = 1'b1;
        traffic.delete();
        for (int i = 0; i < 8; i++) begin
          traffic.push_back(ordinary[10 + i]);
        end
        traffic.push_back(unpredicted[0]);
        traffic.push_back(ordinary[18]);
        traffic.push_back(ordinary[19]);
        for (int i = 1; i < 12; i++) begin
          traffic.push_back(unpredicted[i]);
        end
        for (int i = 0; i < 16; i++) begin
          traffic.push_back(texts[(i * 3) % texts.size()]);
        end
        for (int i = 0; i < 10; i++) begin
          traffic.push_back(ordinary[20 + i]);
        end
        longest_double_run = 0;
        queue_list(traffic, choice);
        wait_idle("escalations, two per cycle", 4000);
        $display("note: round %0d: %0d cycles in a row with two escalations, %0d escalations found the write buffer full",
                 round, longest_double_run, buffer_refusals - refusals_before);
        if (buffer_refusals == refusals_before) begin
          report_error($sformatf("escalations: round %0d, no escalation found the write buffer full", round));
        end
        traffic.delete();
        padding = (1 - (entries_written - written_before)) & 3;
        for (int i = 0; i < padding; i++) begin
          traffic.push_back(texts[i]);
          traffic.push_back(ordinary[2 * i]);
          traffic.push_back(ordinary[2 * i + 1]);
        end
        queue_list(traffic, options(0, BEAT_BYTES, 0, 7));
        wait_idle("escalations, padding", 4000);
        if (((entries_written - written_before) & 3) != 1) begin
          report_error($sformatf("escalations: round %0d stored %0d entries, not one more than a multiple of four", round,
                                 entries_written - written_before));
        end
        drain_queue("escalations, two per cycle");
      end

      // fill the queue with text escalations, then more text and value escalations find it full
      traffic.delete();
      for (int i = 0; i < QUEUE_ENTRIES + 6; i++) begin
        traffic.push_back(texts[i % texts.size()]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 2));
      wait_idle("escalations, filling the queue", 20000);
      read_counter(8, value);
      if (value != QUEUE_ENTRIES) begin
        report_error($sformatf("escalations: occupancy counter %0d with the queue full", value));
      end
      burst.delete();
      for (int i = 0; i < 10; i++) begin
        burst.push_back(unpredicted[next_unpredicted++ % unpredicted.size()]);
      end
      burst.push_back(texts[0]);
      for (int i = 0; i < 10; i++) begin
        burst.push_back(ordinary[i]);
      end
      queue_list(burst, options(0, BEAT_BYTES, 0, 3));
      wait_idle("escalations, queue full", 20000);
      if (results_by_status[STATUS_UNFINISHED] < 7) begin
        report_error("escalations: the full queue did not turn escalations into status 3");
      end
      read_head(head_entry, empty);
      read_head(again_entry, empty);
      if (head_entry != again_entry) begin
        report_error("escalations: reading the queue head twice gave two entries");
      end
      drain_queue("escalations, full queue");
      traffic.delete();
      for (int i = 0; i < 5; i++) begin
        traffic.push_back(texts[(i * 7) % texts.size()]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 4));
      wait_idle("escalations, after the drain", 4000);
      drain_queue("escalations, after the drain");

      // SLOT_CHARS, SLOT_CHARS + 1 and fields over three beats, some with null bytes
      foreach (set_long[i]) begin
        void'(queue_field(set_long[i], options(0, BEAT_BYTES, (i % 4 == 1) ? 9 : 0, 5)));
      end
      wait_idle("escalations, long fields", 20000);
      drain_queue("escalations, long fields");
      check_counters("escalations");
    endtask

    // Core reset and ring reset, each alone in mid-traffic
    task run_resets();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t texts = select_text_escalations(set_escalations);
      record_queue_t others;
      record_queue_t changed;
      field_record_t multi;
      int_queue_t powers;
      int changed_power = -3;
      logic [127:0] wrong_entry;
      ring_frame frame;
      int unsigned value;
      int multi_tag;
      byte_queue_t passing;
      byte_queue_t expected;
      byte_queue_t response_bytes;

      multi.length = 0;
      foreach (ordinary[i]) begin
        if (ordinary[i].power == changed_power) begin
          changed.push_back(ordinary[i]);
        end else begin
          others.push_back(ordinary[i]);
          if (multi.length < 12 && ordinary[i].length >= 12) begin
            multi = ordinary[i];
          end
        end
      end
      if (changed.size() < 4 || multi.length < 12) begin
        report_error("resets: vectors for the reset cases are missing");
      end
      powers = collect_powers(others);
      start_slice(powers);
      wrong_entry = table_entry(changed_power) ^ {64'h0000_0F00_0000_0000, 64'd0};
      write_entry(changed_power, wrong_entry);

      // core reset inside a three-beat field, with a ring request raised during the reset
      queue_list(texts[0:2], options(0, BEAT_BYTES, 0, 0));
      for (int i = 0; i < 150; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      begin
        send_options_t choice = options(0, (multi.length + 2) / 3, 0, 0);
        choice.hold_after_first = 1'b1;
        multi_tag = queue_field(multi, choice);
      end
      for (int i = 150; i < 250; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      while (!driver_held) begin
        @(posedge core_clk);
      end
      core_reset_request = 300;
      while (!core_pin_low) begin
        @(posedge core_clk);
      end
      driver_hold = 1'b0;
      wait_ring(2);
      read_counter(0, value);
      if (value != 0) begin
        report_error($sformatf("resets: counter 0 read during the core reset is %0d, expected 0 after the reset", value));
      end
      if (core_pin_low) begin
        report_error("resets: the ring request raised during the core reset was answered before the reset ended");
      end
      set_enable(1'b1);
      wait_core(16);
      if (first_accept_after_reset_ns < 0.0 || first_accept_after_reset_ns > $realtime) begin
        report_error("resets: the held beat was not accepted in the first cycles after the enable bit was set");
      end
      wait_idle("resets, core reset in a field", 20000);
      if (results_by_status[STATUS_UNFINISHED] != 1) begin
        report_error($sformatf("resets: %0d status 3 results after the core reset, expected 1 (tag %0d)",
                               results_by_status[STATUS_UNFINISHED], multi_tag));
      end
      drain_queue("resets, queue emptied by the core reset");
      check_counters("resets, after the core reset");

      // core reset with the output queue full
      ready_mode = READY_NEVER;
      for (int i = 0; i < 60; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      wait_core(80);
      core_reset_request = 20;
      wait_core(30);
      ready_mode = READY_ALWAYS;
      beat_requests.delete();
      beat_queue.delete();
      current_valid = 1'b0;
      queued_fields.delete();
      wait_core(10);
      set_enable(1'b1);
      for (int i = 60; i < 200; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      wait_idle("resets, core reset with a full output queue", 20000);

      // core reset while one-beat fields stream at one a cycle
      // Fields accepted in the two cycles before the reset takes effect are lost without results: the field whose only
      // beat is taken at the last edge before the reset acts (the second edge after the pin falls) gets none, and
      // nothing of it may come out once the reset ends. The stream then goes on after the enable bit is set.
      for (int i = 0; i < 160; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      wait_core(40);
      core_reset_request = 20;
      while (!core_pin_low) begin
        @(posedge core_clk);
      end
      wait_core(4);
      if (last_accept_edge != core_reset_fall + 1 || !last_accept_ended) begin
        report_error($sformatf("resets: the last beat before the core reset was taken at edge %0d (end of a field: %0d), not at edge %0d as the last beat of a field",
                               last_accept_edge, last_accept_ended, core_reset_fall + 1));
      end
      while (core_pin_low) begin
        @(posedge core_clk);
      end
      wait_core(40);
      if (results_by_status[0] + results_by_status[1] + results_by_status[2] + results_by_status[3] != 0) begin
        report_error("resets: results came out after a core reset in a stream, before any field was accepted again");
      end
      set_enable(1'b1);
      wait_idle("resets, core reset in a stream of one-beat fields", 20000);
      check_counters("resets, after the core reset in a stream");

      // set enable raised during a core reset
      // The request is served 63 cycles after the reset ends, and the enable bit only then, so in_tready must stay low
      // for at least 63 cycles after the edge that first sees the pin high.
      core_reset_request = 200;
      while (!core_pin_low) begin
        @(posedge core_clk);
      end
      wait_ring(2);
      set_enable(1'b1);
      wait_core(4);
      if (ready_return_edge == NEVER) begin
        report_error("resets: in_tready stayed low after the enable bit raised during the core reset was set");
      end else begin
        $display("note: in_tready rose %0d cycles after the core reset pin rose", ready_return_edge - core_reset_rise);
        if (ready_return_edge - core_reset_rise < 63) begin
          report_error($sformatf("resets: in_tready rose %0d cycles after the core reset pin rose, before the 63-cycle wait for a held ring request",
                                 ready_return_edge - core_reset_rise));
        end
      end

      // ring reset while the core holds a table write, then a read right after it
      for (int i = 0; i < 300; i++) begin
        void'(queue_field(others[i], options(0, BEAT_BYTES, 0, 0)));
      end
      wait_core(60);
      begin
        byte_queue_t command;
        int index = changed_power - SMALLEST_POWER;
        command = {8'h00, 8'h01, 8'(index >> 8), 8'(index)};
        for (int i = 15; i >= 0; i--) begin
          command.push_back(table_entry(changed_power)[8*i +: 8]);
        end
        check_ring_quiet("resets, table write");
        push_frame(command, -1, 0);
        push_ring_reset(3);
        table_writes++;
      end
      wait_ring_sent();

      // the response cut by the reset may show as a prefix before the read's response
      while (ring_rx.size() > 0) begin
        ring_wait_frame(frame, 1);
        $display("note: %0d bytes of the table write response came out before the ring reset", frame.bytes.size());
        if (!is_prefix(frame.bytes, {8'hFF, 8'h01, 8'h00})) begin
          report_error($sformatf("resets: %s came out around the ring reset in a table write", frame_text(frame.bytes)));
        end
      end
      read_counter(9, value);
      if (value != table_writes) begin
        report_error($sformatf("resets: counter 9 is %0d right after the ring reset, expected %0d", value, table_writes));
      end
      wait_idle("resets, traffic during the ring reset", 20000);
      queue_list(changed, options(0, BEAT_BYTES, 0, 0));
      wait_idle("resets, fields on the rewritten entry", 4000);
      check_counters("resets, after the ring reset in a write");

      // ring reset inside a passing frame whose tail looks like commands for this slice
      passing = {8'h03, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88};
      for (int i = 0; i < 12; i++) begin
        passing.push_back(8'h00);
        passing.push_back(8'h05);
        passing.push_back(8'h00);
      end
      check_ring_quiet("resets, passing frame");
      push_frame(passing, 5, 3);
      push_frame({8'h00, 8'h02, 8'h00}, -1, 0);
      wait_ring_sent();
      ring_wait_frame(frame, 100);
      expected = passing;
      expected[0] = 8'h02;
      response_bytes = bytes_of(frame);
      $display("note: the ring reset cut the passing frame after %0d bytes", response_bytes.size());
      if (response_bytes.size() < 5 || response_bytes.size() > 8 || !is_prefix(response_bytes, expected)) begin
        report_error($sformatf("resets: passing frame cut by the ring reset came out as '%s'",
                               frame_text(response_bytes)));
      end
      ring_wait_frame(frame, 400);
      if (check_response("resets, read right after the ring reset", frame, 8'h02, 8'h00, 4)) begin
        value = {frame.bytes[3], frame.bytes[4], frame.bytes[5], frame.bytes[6]};
        if (value != fields_accepted) begin
          report_error($sformatf("resets: counter 0 read after the ring reset is %0d, expected %0d", value,
                                 fields_accepted));
        end
      end
      wait_ring(20);
      check_ring_quiet("resets, after the passing frame");
      if (enable_state != 1 || !in_tready) begin
        report_error("resets: the slice is no longer enabled after the passing frame");
      end

      // ring reset while a queue head is read out; the entry must still be there afterwards
      queue_list(texts[3:5], options(0, BEAT_BYTES, 0, 0));
      wait_idle("resets, escalations for the queue read", 4000);
      check_ring_quiet("resets, queue read");
      push_frame({8'h00, 8'h03}, -1, 0);
      while (response_bytes_seen() < 6) begin
        @(posedge ring_clk);
      end
      push_ring_reset(3);
      push_frame({8'h00, 8'h03}, -1, 0);
      wait_ring_sent();
      ring_wait_frame(frame, 100);
      if (frame == null) begin
        report_error("resets: no part of the queue read response came out before the ring reset");
      end else begin
        response_bytes = frame.bytes;
        $display("note: the ring reset cut the queue head response after %0d bytes", response_bytes.size());
      end
      ring_wait_frame(frame, 400);
      if (check_response("resets, queue read right after the ring reset", frame, 8'h03, 8'h00, 32)) begin
        if (!is_prefix(response_bytes, frame.bytes) || response_bytes.size() >= frame.bytes.size()) begin
          report_error($sformatf("resets: cut response %s is not a prefix of the head read afterwards %s",
                                 frame_text(response_bytes), frame_text(frame.bytes)));
        end
        check_entry("resets, queue read after the ring reset", entry_from_response(frame));
      end
      drain_queue("resets, after the ring reset in a queue read");
      check_counters("resets, end");
    endtask

    // Table entries rewritten while fields that use them flow
    task run_rewrite();
      record_queue_t ordinary = ordinary_fields();
      int rewritten[] = '{-2, -6};
      record_queue_t groups[2];
      record_queue_t others;
      logic [127:0] old_entries[2];
      fast_path_t old_result;
      fast_path_t new_result;
      send_options_t choice;
      real write_start_ns[2];
      real write_done_ns[2];

      foreach (ordinary[i]) begin
        if (ordinary[i].power == rewritten[0]) begin
          groups[0].push_back(ordinary[i]);
        end else if (ordinary[i].power == rewritten[1]) begin
          groups[1].push_back(ordinary[i]);
        end else begin
          others.push_back(ordinary[i]);
        end
      end
      for (int g = 0; g < 2; g++) begin
        old_entries[g] = table_entry(rewritten[g]) ^ {64'h0000_0000_0100_0000, 64'h0};
        // keep the fields whose old and new results differ and which need no second pass with either entry
        for (int i = 0; i < groups[g].size(); ) begin
          old_result = fast_path(text_is_negative(groups[g][i]), groups[g][i].significand, groups[g][i].power,
                                 old_entries[g]);
          new_result = fast_path(text_is_negative(groups[g][i]), groups[g][i].significand, groups[g][i].power,
                                 table_entry(rewritten[g]));
          if (old_result.data == new_result.data || old_result.second_pass || new_result.second_pass) begin
            groups[g].delete(i);
          end else begin
            i++;
          end
        end
        if (groups[g].size() < 4) begin
          report_error($sformatf("rewrite: only %0d usable fields for q = %0d", groups[g].size(), rewritten[g]));
        end
        group_last_old_ns[g] = -1.0;
        group_first_new_ns[g] = 1.0e12;
        group_old_count[g] = 0;
        group_new_count[g] = 0;
      end

      start_slice(collect_powers(others));
      for (int g = 0; g < 2; g++) begin
        write_entry(rewritten[g], old_entries[g]);
      end

      // both groups interleaved with other fields, back to back
      for (int i = 0; i < 1500; i++) begin
        int g = i % 3;
        if (g < 2 && groups[g].size() > 0) begin
          field_record_t record = groups[g][(i / 3) % groups[g].size()];
          choice = options(0, BEAT_BYTES, 0, 1);
          choice.two_way = 1'b1;
          choice.group = g;
          choice.old_data = fast_path(text_is_negative(record), record.significand, record.power, old_entries[g]).data;
          void'(queue_field(record, choice));
        end else begin
          void'(queue_field(others[i % others.size()], options(0, BEAT_BYTES, 0, 1)));
        end
      end
      wait_core(200);
      for (int g = 0; g < 2; g++) begin
        write_start_ns[g] = $realtime;
        write_entry(rewritten[g], table_entry(rewritten[g]));
        write_done_ns[g] = $realtime;
        wait_core(100);
      end
      wait_idle("rewrite", 20000);
      print_window("rewrite", 1);
      if (window_last[1] - window_first[1] + 1 != window_fields[1] + window_granted[1] + 2) begin
        report_error($sformatf("rewrite: %0d cycles for %0d fields and two table writes", window_last[1] - window_first[1] + 1,
                               window_fields[1]));
      end

      for (int g = 0; g < 2; g++) begin
        $display("note: rewrite of q = %0d: %0d fields saw the old entry, %0d the new one", rewritten[g],
                 group_old_count[g], group_new_count[g]);
        if (group_old_count[g] == 0 || group_new_count[g] == 0) begin
          report_error($sformatf("rewrite: q = %0d shows no change of entry while fields flowed", rewritten[g]));
        end
        if (group_last_old_ns[g] >= group_first_new_ns[g]) begin
          report_error($sformatf("rewrite: q = %0d, a field accepted at %0.1f ns saw the old entry after one accepted at %0.1f ns saw the new",
                                 rewritten[g], group_last_old_ns[g], group_first_new_ns[g]));
        end
        if (group_last_old_ns[g] > write_done_ns[g] || group_first_new_ns[g] < write_start_ns[g]) begin
          report_error($sformatf("rewrite: q = %0d changed outside its write (%0.1f to %0.1f ns): last old %0.1f, first new %0.1f",
                                 rewritten[g], write_start_ns[g], write_done_ns[g], group_last_old_ns[g],
                                 group_first_new_ns[g]));
        end
      end
      check_counters("rewrite");
    endtask

    // Malformed text, null beats, exponent extremes, halfway cases, edges and the random set
    task run_corner();
      record_queue_t early;
      record_queue_t by_power[int];
      record_queue_t group;
      field_record_t sample;
      field_record_t halfway_a = find_text(set_halfway, "4503599627370497.5");
      field_record_t halfway_b = find_text(set_halfway, "9007199254740995.0");
      record_queue_t ordinary = ordinary_fields();
      beat_t beat;
      int tag;
      int index;
      int spot;
      bit loaded[int];
      int_queue_t powers;
      record_queue_t spread;

      // the two halfway cases of the specification, with their values typed in
      if (halfway_a.length > 0 && halfway_a.data != 64'h4330_0000_0000_0002) begin
        report_error($sformatf("halfway vector 4503599627370497.5 gives %h, not 4330000000000002", halfway_a.data));
      end
      if (halfway_b.length > 0 && halfway_b.data != 64'h4340_0000_0000_0002) begin
        report_error($sformatf("halfway vector 9007199254740995.0 gives %h, not 4340000000000002", halfway_b.data));
      end

      idle_garbage = 1'b1;
      start_slice(collect_powers(ordinary[0:19]));

      // malformed text, some split into short beats or with null bytes
      foreach (set_malformed[i]) begin
        void'(queue_field(set_malformed[i], options(i % 3, (i % 5 == 0) ? 3 : BEAT_BYTES, (i % 4 == 1) ? 6 : 0, 0)));
      end

      // null beats between fields and inside them, empty first and last beats, an open field that is dropped
      for (int i = 0; i < 10; i++) begin
        sample = ordinary[i];
        queue_beat(blank_beat());
        tag = allocate_tag();
        register_field(tag, sample);
        beat = blank_beat();
        beat.user[USER_START] = 1'b1;
        queue_beat(beat);
        beat = blank_beat();
        for (int k = 0; k < sample.length; k++) begin
          beat.data[8*k +: 8] = text_byte(sample, k);
          beat.keep[k] = 1'b1;
        end
        queue_beat(beat);
        queue_beat(blank_beat());
        beat = blank_beat();
        beat.user[USER_END] = 1'b1;
        beat.user[16:1] = 16'(tag);
        queue_beat(beat);

        beat = blank_beat();
        beat.user[USER_START] = 1'b1;
        beat.keep = 32'h0000_00FF;
        beat.gap = i % 2;
        queue_beat(beat);
        void'(queue_field(ordinary[i + 10], options(0, 5, 2, 0)));
      end

      // Fields whose middle beats keep one byte each, with neither first nor last bit set. The first middle beat of
      // field p keeps byte p, so every byte position is at least once the only kept byte of such a beat.
      for (int i = 0; i < 20; i++) begin
        if (ordinary[i].length >= 3) begin
          spread.push_back(ordinary[i]);
        end
      end
      if (spread.size() == 0) begin
        report_error("corner: no field of three or more characters for the one-byte beats");
      end
      for (int position = 0; position < BEAT_BYTES && spread.size() > 0; position++) begin
        sample = spread[position % spread.size()];
        tag = allocate_tag();
        register_field(tag, sample);
        beat = blank_beat();
        beat.user[USER_START] = 1'b1;
        spot = (position * 7 + 3) % BEAT_BYTES;
        beat.data[8*spot +: 8] = text_byte(sample, 0);
        beat.keep[spot] = 1'b1;
        queue_beat(beat);
        for (int k = 1; k < sample.length - 1; k++) begin
          beat = blank_beat();
          spot = (position + 5 * (k - 1)) % BEAT_BYTES;
          beat.data[8*spot +: 8] = text_byte(sample, k);
          beat.keep[spot] = 1'b1;
          beat.gap = k % 2;
          queue_beat(beat);
        end
        beat = blank_beat();
        spot = (position * 3) % BEAT_BYTES;
        beat.data[8*spot +: 8] = text_byte(sample, sample.length - 1);
        beat.keep[spot] = 1'b1;
        beat.user[USER_END] = 1'b1;
        beat.user[16:1] = 16'(tag);
        queue_beat(beat);
      end
      wait_idle("corner, malformed text and null beats", 20000);
      if (dropped_open_parts != 10) begin
        report_error($sformatf("testbench: %0d open parts dropped, expected 10", dropped_open_parts));
      end

      // every other set grouped by q, each group sent once its entry is loaded
      foreach (set_edges[i]) begin
        early.push_back(set_edges[i]);
      end
      foreach (set_halfway[i]) begin
        early.push_back(set_halfway[i]);
      end
      foreach (set_random[i]) begin
        early.push_back(set_random[i]);
      end
      powers = collect_powers(early);
      foreach (ordinary[i]) begin
        if (i < 20) begin
          loaded[ordinary[i].power] = 1'b1;
        end
      end
      foreach (early[i]) begin
        if (uses_table(early[i])) begin
          by_power[early[i].power].push_back(early[i]);
        end else begin
          void'(queue_field(early[i], options(0, (i % 7 == 3) ? 7 : BEAT_BYTES, (i % 10 == 0) ? 5 : 0, 0)));
        end
      end
      index = 0;
      foreach (by_power[power]) begin
        if (!loaded.exists(power)) begin
          write_entry(power, table_entry(power));
        end
        group = by_power[power];
        foreach (group[i]) begin
          void'(queue_field(group[i], options(0, (index % 7 == 3) ? 7 : BEAT_BYTES, (index % 10 == 0) ? 5 : 0, 0)));
          index++;
        end
      end
      wait_idle("corner", 40000);
      drain_queue("corner");
      check_counters("corner");
    endtask

    // Forwarding, responses passing through, rejected frames and every counter
    task run_ring();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t unpredicted = unpredicted_fields();
      record_queue_t texts = select_text_escalations(set_escalations);
      record_queue_t traffic;
      byte_queue_t frame_bytes;
      byte_queue_t command;
      ring_frame frame;
      int unsigned value;
      int unsigned writes_before;
      bit empty;
      logic [255:0] entry;
      int before_pause;

      ring_idle_garbage = 1'b1;
      start_slice(join_powers(collect_powers(ordinary), collect_powers(unpredicted)));

      // frames for later slices and responses from earlier ones
      expect_forwarded("hop 1", {8'h01, 8'h02, 8'h05});
      expect_forwarded("hop 2", {8'h02, 8'h01, 8'h01, 8'h4D, 8'h00, 8'h11, 8'h22});
      expect_forwarded("hop 127", {8'h7F, 8'h03});
      expect_forwarded("hop 254", {8'hFE, 8'h00, 8'h00, 8'h00});
      expect_forwarded("single byte", {8'h05});
      frame_bytes = {8'h01, 8'h01};
      for (int i = 0; i < 18; i++) begin
        frame_bytes.push_back(8'(i * 17));
      end
      expect_forwarded("table write for the next slice", frame_bytes);
      expect_forwarded("response of an earlier slice", {8'hFF, 8'h02, 8'h00, 8'h00, 8'h00, 8'h01, 8'h2C});
      expect_forwarded("response with a zero byte", {8'hFF, 8'h00, 8'h00});
      frame_bytes = {8'hFF, 8'h03, 8'h00};
      for (int i = 0; i < 32; i++) begin
        frame_bytes.push_back(8'(255 - i));
      end
      expect_forwarded("queue head response of an earlier slice", frame_bytes);

      // a command for a later slice right after the response to one for this slice
      command = {8'h00, 8'h02, 8'h09};
      check_ring_quiet("read then forward");
      push_frame(command, -1, 0);
      wait_ring_sent();
      ring_wait_frame(frame, 400);
      void'(check_response("read then forward", frame, 8'h02, 8'h00, 4));
      expect_forwarded("hop 1 right behind a response", {8'h01, 8'h05, 8'h01});
      expect_forwarded("hop 3 right behind that", {8'h03, 8'h02, 8'h00});

      // rejected frames change nothing
      read_counter(9, writes_before);
      expect_rejected("unknown command 0x00", {8'h00, 8'h00});
      expect_rejected("unknown command 0x06", {8'h00, 8'h06, 8'h01});
      expect_rejected("unknown command 0x81", {8'h00, 8'h81});
      expect_rejected("unknown command 0xFF", {8'h00, 8'hFF, 8'h00, 8'h00});
      frame_bytes = {8'h00, 8'h01, 8'h01, 8'h53};
      for (int i = 0; i < 15; i++) begin
        frame_bytes.push_back(8'h00);
      end
      expect_rejected("short table write", frame_bytes);
      frame_bytes.push_back(8'h00);
      frame_bytes.push_back(8'h00);
      expect_rejected("long table write", frame_bytes);
      expect_rejected("table write without entry", {8'h00, 8'h01, 8'h01, 8'h53});
      frame_bytes = {8'h00, 8'h01, 8'h02, 8'h8B};
      for (int i = 0; i < 16; i++) begin
        frame_bytes.push_back(8'hA5);
      end
      expect_rejected("table index 651", frame_bytes);
      frame_bytes[2] = 8'hFF;
      frame_bytes[3] = 8'hFF;
      expect_rejected("table index 65535", frame_bytes);
      expect_rejected("counter 10", {8'h00, 8'h02, 8'h0A});
      expect_rejected("counter 255", {8'h00, 8'h02, 8'hFF});
      expect_rejected("short counter read", {8'h00, 8'h02});
      expect_rejected("long counter read", {8'h00, 8'h02, 8'h00, 8'h00});
      expect_rejected("long queue read", {8'h00, 8'h03, 8'h00});
      expect_rejected("long remove", {8'h00, 8'h04, 8'h00});
      expect_rejected("short enable", {8'h00, 8'h05});
      expect_rejected("long enable clearing", {8'h00, 8'h05, 8'h00, 8'h00});
      read_counter(9, value);
      if (value != writes_before) begin
        report_error($sformatf("ring: rejected writes changed counter 9 from %0d to %0d", writes_before, value));
      end
      if (!in_tready) begin
        report_error("ring: a rejected frame cleared the enable bit");
      end

      // traffic with every status, second passes and refused ones, then every counter
      for (int i = 0; i < 120; i++) begin
        traffic.push_back(ordinary[i]);
      end
      for (int i = 0; i < 12; i++) begin
        traffic.push_back(unpredicted[i]);
      end
      for (int i = 0; i < 30; i++) begin
        traffic.push_back(ordinary[200 + i]);
      end
      for (int i = 0; i < 10; i++) begin
        traffic.push_back(texts[i]);
        traffic.push_back(ordinary[230 + 2 * i]);
        traffic.push_back(ordinary[231 + 2 * i]);
      end
      foreach (set_malformed[i]) begin
        if (i % 10 == 0) begin
          traffic.push_back(set_malformed[i]);
        end
      end
      foreach (set_long[i]) begin
        if (set_long[i].length > SLOT_CHARS && i % 20 == 0) begin
          traffic.push_back(set_long[i]);
        end
      end
      for (int i = 120; i < 200; i++) begin
        traffic.push_back(ordinary[i]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 1));
      wait_idle("ring, traffic", 20000);
      for (int i = 0; i < 4; i++) begin
        if (results_by_status[i] == 0) begin
          report_error($sformatf("ring: the traffic produced no result with status %0d", i));
        end
      end
      if (model_second_passes == 0 || deadline_with_room == 0) begin
        report_error("ring: the traffic exercised no second pass or no deadline escalation");
      end
      check_counters("ring, all counters");

      // enable bit cleared in mid-traffic: no beat is taken, every accepted field still gets its result
      traffic.delete();
      for (int i = 300; i < 500; i++) begin
        traffic.push_back(ordinary[i]);
      end
      queue_list(traffic, options(0, BEAT_BYTES, 0, 2));
      wait_core(40);
      set_enable_byte(8'hFE);
      before_pause = fields_accepted;
      wait_core(100);
      if (fields_accepted != before_pause || flight.size() != 0) begin
        report_error($sformatf("ring: %0d fields accepted and %0d without result while the enable bit was clear",
                               fields_accepted - before_pause, flight.size()));
      end
      set_enable_byte(8'h03);
      wait_idle("ring, enable cleared in traffic", 20000);
      if (window_fields[2] != 200) begin
        report_error($sformatf("ring: %0d of 200 fields accepted around the enable change", window_fields[2]));
      end
      check_counters("ring, after the enable change");

      // bytes that arrive while the slice sends a response are dropped
      check_ring_quiet("ring, frames during a response");
      push_frame({8'h00, 8'h03}, -1, 0);
      while (response_bytes_seen() < 4) begin
        @(posedge ring_clk);
      end
      push_frame({8'h01, 8'h05, 8'h01}, -1, 0);
      push_frame({8'h00, 8'h02, 8'h00}, -1, 0);
      wait_ring_sent();
      ring_wait_frame(frame, 200);
      if (check_response("ring, queue read with frames arriving", frame, 8'h03, 8'h00, 32)) begin
        check_entry("ring, queue read with frames arriving", entry_from_response(frame));
      end
      wait_ring(30);
      check_ring_quiet("ring, frames dropped during a response");

      // A frame whose first byte arrives with the last byte of a response is dropped, so the response keeps its idle
      // cycle: one for a later slice and one for this slice, which gets no answer.
      for (int variant = 0; variant < 2; variant++) begin
        check_ring_quiet("ring, frame at the end of a response");
        push_frame({8'h00, 8'h02, 8'h00}, -1, 0);
        while (response_bytes_seen() < 6) begin
          @(posedge ring_clk);
        end
        if (variant == 0) begin
          push_frame({8'h01, 8'h05, 8'h01}, -1, 0);
        end else begin
          push_frame({8'h00, 8'h02, 8'h01}, -1, 0);
        end
        wait_ring_sent();
        ring_wait_frame(frame, 200);
        void'(check_response($sformatf("ring, %s frame with the last response byte", (variant == 0) ? "hop 1" : "hop 0"),
                             frame, 8'h02, 8'h00, 4));
        wait_ring(30);
        check_ring_quiet("ring, frame with the last response byte dropped");
      end

      // remove one entry and read the occupancy, then drain
      read_head(entry, empty);
      if (!empty) begin
        check_entry("ring, head writes_before a remove", entry);
        remove_head(empty);
        if (expected_entries.exists(int'(entry[251:236]))) begin
          expected_entries.delete(int'(entry[251:236]));
        end
        queue_reserved--;
      end
      read_counter(8, value);
      if (value != queue_reserved) begin
        report_error($sformatf("ring: occupancy %0d after a remove, expected %0d", value, queue_reserved));
      end
      drain_queue("ring");
      remove_head(empty);
      if (!empty) begin
        report_error("ring: remove on an empty queue did not answer status 1");
      end
      check_counters("ring, end");
    endtask

    // ---------------------------------------------------------------------------------------------------------------
    // Directed tests at the ports

    function record_queue_t one_pass_fields();
      record_queue_t ordinary = ordinary_fields();
      record_queue_t chosen;
      foreach (ordinary[i]) begin
        if (ordinary[i].status == STATUS_VALUE && ordinary[i].reason == REASON_NONE
            && ordinary[i].length <= SLOT_CHARS) begin
          chosen.push_back(ordinary[i]);
        end
      end
      return chosen;
    endfunction

    function int results_taken();
      return results_by_status[0] + results_by_status[1] + results_by_status[2] + results_by_status[3];
    endfunction

    // An unpredicted second pass granted at edge 10 owes its slot from that edge, so in_tready is low at edge 11
    // even though a last beat was accepted at edge 10, and the gap at edge 11 repays the slot.
    task test_owed_slot(record_queue_t ordinary, field_record_t ambiguous);
      int unsigned passes_before;
      int unsigned passes_after;
      int model_before = model_second_passes;
      int timed_before = latency_samples;
      int results_before = results_taken();
      int ambiguous_tag;
      int accept = -1;
      int waited = 0;

      read_counter(5, passes_before);
      ready_at_edge.delete();
      trace_ready = 1'b1;

      // twelve fields, the ambiguous one, sixteen fields
      for (int i = 0; i < 12; i++) begin
        void'(queue_field(ordinary[i], options(0, BEAT_BYTES, 0, 1)));
      end
      ambiguous_tag = queue_field(ambiguous, options(0, BEAT_BYTES, 0, 1));
      for (int i = 12; i < 28; i++) begin
        void'(queue_field(ordinary[i], options(0, BEAT_BYTES, 0, 1)));
      end
      while (!flight.exists(ambiguous_tag) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (flight.exists(ambiguous_tag)) begin
        accept = flight[ambiguous_tag].accept;
      end
      wait_idle("owed slot", 4000);
      trace_ready = 1'b0;

      if (accept < 0) begin
        report_error("owed slot: the field with the unpredicted second pass was never accepted");
        return;
      end
      for (int n = -11; n <= 12; n++) begin
        if (!ready_at_edge.exists(accept + n)) begin
          report_error($sformatf("testbench: in_tready was not recorded at edge %0d", accept + n));
          return;
        end
      end

      // back to back up to the grant
      for (int n = -11; n <= 10; n++) begin
        if (!ready_at_edge[accept + n]) begin
          report_error($sformatf("owed slot: in_tready low at edge %0d from the last beat of '%s', before its second pass was granted at edge 10 with nothing owed",
                                 n, text_string(ambiguous)));
        end
      end

      $display("note: owed slot: tag %0d accepted at edge %0d, in_tready %0d %0d %0d at its edges 10, 11 and 12",
               ambiguous_tag, accept, ready_at_edge[accept + 10], ready_at_edge[accept + 11], ready_at_edge[accept + 12]);

      // owed from the grant edge, repaid by the gap
      if (ready_at_edge[accept + 11]) begin
        report_error($sformatf("owed slot: in_tready high at edge 11 from the last beat of '%s' (tag %0d), although its unpredicted second pass was granted at edge 10, which owes a slot from that edge, so in_tready must be low at the next edge",
                               text_string(ambiguous), ambiguous_tag));
      end else if (!ready_at_edge[accept + 12]) begin
        report_error($sformatf("owed slot: in_tready low at edge 12 from the last beat of '%s' (tag %0d), although the edge 11 without a last beat repaid the only owed slot",
                               text_string(ambiguous), ambiguous_tag));
      end

      // the second pass was granted, and every result was timed
      read_counter(5, passes_after);
      if (passes_after - passes_before != 1 || model_second_passes - model_before != 1) begin
        report_error($sformatf("owed slot: counter 5 rose by %0d and the issue rule granted %0d second passes, expected exactly one for '%s'",
                               passes_after - passes_before, model_second_passes - model_before,
                               text_string(ambiguous)));
      end
      if (results_taken() - results_before != 29 || latency_samples - timed_before != 29) begin
        report_error($sformatf("owed slot: %0d results, %0d of them timed, expected 29 of each",
                               results_taken() - results_before, latency_samples - timed_before));
      end
    endtask

    // With every accepted field's result waiting in the full output queue, one transfer frees one entry. in_tready
    // may miss that transfer for one edge, so it must be high at edge t + 2 and take exactly one more field.
    task test_output_credit(record_queue_t ordinary);
      int results_before = results_taken();
      int accepted_before;
      int results_at_pulse;
      int pulse_edge;

      ready_mode = READY_NEVER;
      wait_core(2);
      ready_at_edge.delete();
      trace_ready = 1'b1;
      for (int i = 28; i < 68; i++) begin
        void'(queue_field(ordinary[i], options(0, BEAT_BYTES, 0, 2)));
      end

      // queue full with every result waiting
      wait_core(60);
      if (flight.size() != OUTPUT_QUEUE_ENTRIES || !out_tvalid) begin
        report_error($sformatf("output credit: %0d fields held with out_tready low (out_tvalid %0d), expected the %0d-entry output queue to fill",
                               flight.size(), out_tvalid, OUTPUT_QUEUE_ENTRIES));
      end

      // one transfer at edge t
      accepted_before = fields_accepted;
      results_at_pulse = results_taken();
      ready_mode = READY_ONCE;
      wait (ready_mode == READY_NEVER);
      pulse_edge = ready_once_edge;
      wait_core(40);
      trace_ready = 1'b0;
      if (results_taken() - results_at_pulse != 1) begin
        report_error($sformatf("output credit: %0d results transferred with out_tready high for the one edge %0d, expected one",
                               results_taken() - results_at_pulse, pulse_edge));
      end
      if (!ready_at_edge.exists(pulse_edge + 2) || !ready_at_edge[pulse_edge + 2]) begin
        report_error($sformatf("output credit: in_tready low at edge %0d, two edges after the transfer at edge %0d left 23 results in the %0d-entry output queue and none in flight, so the queue could take a result for every accepted field",
                               pulse_edge + 2, pulse_edge, OUTPUT_QUEUE_ENTRIES));
      end
      if (fields_accepted - accepted_before != 1 || flight.size() != OUTPUT_QUEUE_ENTRIES) begin
        report_error($sformatf("output credit: %0d fields accepted in the 40 cycles after the transfer and %0d held, expected exactly one more to fill the %0d-entry output queue again",
                               fields_accepted - accepted_before, flight.size(), OUTPUT_QUEUE_ENTRIES));
      end

      // drain
      ready_mode = READY_ALWAYS;
      wait_idle("output credit", 4000);
      if (results_taken() - results_before != 40) begin
        report_error($sformatf("output credit: %0d of 40 results came out", results_taken() - results_before));
      end
    endtask

    // A frame whose first byte is sampled in the first ring cycle after a ring reset ends, with ring_in_valid low
    // through the reset, is handled normally.
    task test_first_ring_cycle();
      ring_frame frame;
      int unsigned value;
      string what;

      // read counter 0
      for (int cycles = 3; cycles <= 5; cycles++) begin
        what = $sformatf("first ring cycle after a %0d-cycle ring reset, read counter 0", cycles);
        wait_ring(10);
        check_ring_quiet(what);
        push_bare_ring_reset(cycles);
        push_frame({8'h00, 8'h02, 8'h00}, -1, 0);
        wait_ring_sent();
        if (ring_last_start != ring_reset_rise + 2) begin
          report_error($sformatf("testbench: %s started at ring edge %0d, not at the third edge after ring_rst_n rose (%0d)",
                                 what, ring_last_start, ring_reset_rise + 2));
        end
        ring_wait_frame(frame, 400);
        if (frame == null) begin
          report_error($sformatf("%s: no response to 00 02 00 sampled at the third ring edge after ring_rst_n rose, although the first frame that starts after ring_in_valid has been low must be handled normally",
                                 what));
        end else if (check_response(what, frame, 8'h02, 8'h00, 4)) begin
          value = {frame.bytes[3], frame.bytes[4], frame.bytes[5], frame.bytes[6]};
          if (value != fields_accepted) begin
            report_error($sformatf("%s: counter 0 is %0d, expected %0d", what, value, fields_accepted));
          end
        end
      end

      // frame for the slice after next
      for (int cycles = 3; cycles <= 5; cycles++) begin
        what = $sformatf("first ring cycle after a %0d-cycle ring reset, hop 2", cycles);
        wait_ring(10);
        check_ring_quiet(what);
        push_bare_ring_reset(cycles);
        expect_forwarded(what, {8'h02, 8'h02, 8'h00});
        if (ring_last_start != ring_reset_rise + 2) begin
          report_error($sformatf("testbench: %s started at ring edge %0d, not at the third edge after ring_rst_n rose (%0d)",
                                 what, ring_last_start, ring_reset_rise + 2));
        end
      end
      wait_ring(20);
      check_ring_quiet("first ring cycle after a ring reset");
    endtask

    // Owed-slot timing, output-queue credit and the first ring cycle after a ring reset
    task run_ports();
      record_queue_t ordinary = one_pass_fields();
      record_queue_t ambiguous;
      ambiguous.push_back(typed_record("+29664079592411412.5E-2", 64'd296640795924114125, -3, 64'h42f0dcb1_14456922));
      ambiguous[0].second_pass = 1'b1;
      if (ordinary.size() < 68) begin
        report_error($sformatf("ports: only %0d one-pass fields", ordinary.size()));
        return;
      end
      start_slice(join_powers(collect_powers(ordinary[0:67]), collect_powers(ambiguous)));
      test_owed_slot(ordinary, ambiguous[0]);
      test_output_credit(ordinary);
      test_first_ring_cycle();
      drain_queue("ports");
      check_counters("ports");
    endtask

  endclass

  // ---------------------------------------------------------------------------------------------------------------
  // Main

  task automatic finish_run();
    repeat (8) @(posedge ring_clk);
    if (ring_rx.size() > 0 || ring_rx_current != null) begin
      report_error("unexpected ring frames at the end of the run");
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("note: %0d results timed, at most %0d fields held, %0.1f us simulated", latency_samples, max_outstanding,
             $realtime / 1000.0);
    if (worst_latency > LATENCY_BOUND) begin
      report_error($sformatf("worst latency %0d cycles exceeds %0d", worst_latency, LATENCY_BOUND));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    slice_test test;
    real watchdog_ns;
    test = new();
    watchdog_ns = 6.0e5;
    for (int i = 0; i < 8; i++) begin
      slot_edge[i] = -NEVER;
    end
    clear_windows();
    clear_counter_model();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random_state = 32'h9E37_79B9 ^ test_name.len();
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = random_state * 33 + test_name[i];
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    read_all_sets();
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    $display("note: run %s, core period %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "workload": test.run_workload();
      "idle": test.run_idle();
      "load25": test.run_load25();
      "backpressure": test.run_backpressure();
      "fractions": test.run_fractions();
      "burst": test.run_burst();
      "escalations": test.run_escalations();
      "resets": test.run_resets();
      "rewrite": test.run_rewrite();
      "corner": test.run_corner();
      "ring": test.run_ring();
      "ports": test.run_ports();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    test.wait_idle("end of run", 4000);
    finish_run();
  end

endmodule
