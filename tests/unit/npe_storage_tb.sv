// Unit testbench of the table, exception queue, output queue and input control
module npe_storage_tb;
  import npe_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic scan_enable = 1'b0;

  always #5 clock = ~clock;

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int checks = 0;
  int cycle_count = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 5) begin
        $display("  mismatch in %s at cycle %0d: %s", test_name, cycle_count, what);
      end
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    errors = 0;
    checks = 0;
  endtask

  // A test without a single check counts as failed.
  task automatic end_test();
    if (errors == 0 && checks > 0) begin
      passed++;
      $display("PASS %s (%0d checks)", test_name, checks);
    end else begin
      failed++;
      $display("FAIL %s (%0d of %0d checks failed)", test_name, errors, checks);
    end
  endtask

  // table
  logic t_read_valid = 1'b0;
  logic [9:0] t_read_index = '0;
  logic t_write_request = 1'b0;
  logic [9:0] t_write_index = '0;
  logic [127:0] t_write_data = '0;
  logic t_write_done;
  logic t_slot_request;
  logic [127:0] t_entry;

  npe_table u_table (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .table_read_valid(t_read_valid),
    .table_read_index(t_read_index),
    .write_request(t_write_request),
    .write_index(t_write_index),
    .write_data(t_write_data),
    .write_done(t_write_done),
    .table_slot_request(t_slot_request),
    .table_entry(t_entry)
  );

  // exception queue
  logic q_pack_request = 1'b0;
  logic [255:0] q_pack_entry = '0;
  logic q_pack_grant;
  logic q_ext_request = 1'b0;
  logic [255:0] q_ext_entry = '0;
  logic q_ext_grant;
  logic q_read_request = 1'b0;
  logic q_read_done;
  logic q_remove_request = 1'b0;
  logic q_remove_done;
  logic q_head_empty;
  logic [255:0] q_head_entry;
  logic [6:0] q_occupancy;
  logic q_entry_written;

  npe_exception_queue u_queue (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .pack_escalate_request(q_pack_request),
    .pack_escalate_entry(q_pack_entry),
    .pack_escalate_grant(q_pack_grant),
    .ext_escalate_request(q_ext_request),
    .ext_escalate_entry(q_ext_entry),
    .ext_escalate_grant(q_ext_grant),
    .read_head_request(q_read_request),
    .read_head_done(q_read_done),
    .remove_head_request(q_remove_request),
    .remove_head_done(q_remove_done),
    .head_empty(q_head_empty),
    .head_entry(q_head_entry),
    .occupancy(q_occupancy),
    .entry_written(q_entry_written)
  );

  // output queue
  logic o_result_valid = 1'b0;
  result_t o_result = '0;
  logic o_tvalid;
  logic [63:0] o_tdata;
  logic [17:0] o_tuser;
  logic o_tready = 1'b0;
  logic [4:0] o_occupancy;

  npe_output_queue u_output (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .result_valid(o_result_valid),
    .result(o_result),
    .out_tvalid(o_tvalid),
    .out_tdata(o_tdata),
    .out_tuser(o_tuser),
    .out_tready(o_tready),
    .occupancy(o_occupancy)
  );

  // input control, alone or in a loop with the output queue
  logic loop_mode = 1'b0;
  logic retire_mode = 1'b0;
  logic i_enable = 1'b0;
  logic i_tvalid = 1'b0;
  logic i_last = 1'b0;
  logic i_tready;
  logic i_field_accepted;
  logic i_result_drive = 1'b0;
  logic [4:0] i_occupancy_drive = '0;
  logic i_predict = 1'b0;
  logic i_recirculate = 1'b0;
  logic i_table = 1'b0;
  logic i_result;
  logic [4:0] i_occupancy;

  assign i_result = loop_mode ? o_result_valid : i_result_drive;
  assign i_occupancy = loop_mode ? o_occupancy : i_occupancy_drive;

  npe_input_control u_input (
    .clock(clock),
    .reset(reset),
    .enable(i_enable),
    .in_tvalid(i_tvalid),
    .in_last(i_last),
    .in_tready(i_tready),
    .field_accepted(i_field_accepted),
    .result_valid(i_result),
    .output_occupancy(i_occupancy),
    .predict_slot_request(i_predict),
    .recirculate_slot_request(i_recirculate),
    .table_slot_request(i_table)
  );

  // table model
  logic [127:0] tm_memory [1024];
  bit tm_known [1024];
  bit tm_pending = 0;
  logic [9:0] tm_index;
  logic [127:0] tm_data;
  bit tm_stage_valid = 0;
  bit tm_stage_known = 0;
  logic [127:0] tm_stage_data;
  bit tm_entry_known = 0;
  logic [127:0] tm_entry;
  bit tm_done = 0;

  // exception queue model
  logic [255:0] qm_buffer [$];
  logic [255:0] qm_sram [$];
  bit qm_read_pending = 0;
  bit qm_read_done = 0;
  bit qm_remove_done = 0;
  bit qm_empty = 0;
  bit qm_head_known = 0;
  logic [255:0] qm_head;
  bit qm_written = 0;
  int qm_pack_grants = 0;
  int qm_ext_grants = 0;

  // output queue model
  result_t om_queue [$];
  int om_overflows = 0;

  // input control model
  bit im_ready = 0;
  int im_in_flight = 0;
  int im_owed = 0;
  bit im_hole = 0;
  int im_accepted = 0;

  // result schedule of the loop: cycle in which a result is offered to the output queue
  bit pipe_write [int];
  int pipe_latency_low = 12;
  int pipe_latency_high = 12;
  int pipe_tag = 0;

  task automatic reset_models();
    tm_pending = 0;
    tm_stage_valid = 0;
    tm_done = 0;
    qm_buffer.delete();
    qm_sram.delete();
    qm_read_pending = 0;
    qm_read_done = 0;
    qm_remove_done = 0;
    qm_empty = 0;
    qm_written = 0;
    om_queue.delete();
    im_ready = 0;
    im_in_flight = 0;
    im_owed = 0;
    im_hole = 0;
    pipe_write.delete();
  endtask

  // One clock cycle: inputs are set one time unit after an edge, the models take the
  // inputs before the next edge and the outputs are compared one time unit after it.
  task automatic cycle();
    bit t_go;
    logic [2:0] t_enable;
    bit t_done_next;
    bit t_capture;
    bit t_pending_next;
    bit t_stage_valid_next;
    bit t_stage_known_next;
    logic [127:0] t_stage_data_next;
    bit q_drain;
    int q_free;
    int q_places;
    bit q_pack_expected;
    bit q_ext_expected;
    bit q_read_finish;
    bit q_remove_now;
    bit q_empty_next;
    bit o_valid_expected;
    bit o_advance;
    bit i_accept;
    int i_requested;
    bit i_repay;
    int i_owed_next;
    bit i_ready_next;
    int i_in_flight_next;
    int latency;
    int slot;

    // without the loop, fields in flight can be retired one per cycle
    if (retire_mode) begin
      i_result_drive = im_in_flight > 0;
    end

    if (loop_mode) begin
      o_result_valid = pipe_write.exists(cycle_count);
      if (o_result_valid) begin
        pipe_write.delete(cycle_count);
        o_result.status = 2'($urandom_range(3));
        o_result.tag = 16'(pipe_tag);
        o_result.data = {$urandom, $urandom};
        pipe_tag++;
      end
    end

    #1;

    // table, before the edge
    t_go = tm_pending && !t_read_valid;
    t_enable = 3'b000;
    if (t_read_valid) begin
      t_enable[t_read_index[9:8]] = 1'b1;
    end else if (tm_pending) begin
      t_enable[tm_index[9:8]] = 1'b1;
    end
    t_capture = t_write_request && !tm_pending;
    if (!reset) begin
      check(u_table.bank_enable == t_enable, $sformatf("bank enables %b, expected %b", u_table.bank_enable, t_enable));
      check(u_table.write_go == t_go, "table write cycle");
      check(t_slot_request == t_capture, "table_slot_request in the cycle in which the write becomes pending");
    end
    t_done_next = t_go;
    t_pending_next = t_capture || (tm_pending && !t_go);
    t_stage_valid_next = t_read_valid;
    t_stage_known_next = tm_known[t_read_index];
    t_stage_data_next = tm_memory[t_read_index];

    // exception queue, before the edge
    q_drain = qm_buffer.size() != 0;
    q_free = QUEUE_ENTRIES - qm_sram.size() - qm_buffer.size();
    q_places = 4 - qm_buffer.size() + int'(q_drain);
    q_pack_expected = q_pack_request && q_free > 0 && q_places > 0;
    q_ext_expected = q_ext_request && q_free > int'(q_pack_expected) && q_places > int'(q_pack_expected);
    if (!reset) begin
      check(q_pack_grant == q_pack_expected, $sformatf("pack grant %b, expected %b", q_pack_grant, q_pack_expected));
      check(q_ext_grant == q_ext_expected, $sformatf("ext grant %b, expected %b", q_ext_grant, q_ext_expected));
    end
    q_read_finish = qm_read_pending && !q_drain;
    q_remove_now = q_remove_request && qm_sram.size() != 0;
    q_empty_next = qm_sram.size() == 0;

    // output queue, before the edge
    o_valid_expected = om_queue.size() != 0 && !reset;
    check(o_tvalid == o_valid_expected, $sformatf("out_tvalid %b before the edge, expected %b", o_tvalid, o_valid_expected));
    o_advance = o_valid_expected && o_tready;

    // input control, before the edge
    check(i_tready == (im_ready && !reset), $sformatf("in_tready %b before the edge, expected %b", i_tready, im_ready && !reset));
    i_accept = i_tvalid && im_ready && !reset && i_last;
    check(i_field_accepted == i_accept, "field_accepted");
    // A slot requested in this cycle is owed from this edge on, so this edge repays only older ones. The field
    // accepted at this edge needs an output queue entry as well.
    i_requested = int'(i_recirculate) + int'(i_table);
    i_repay = im_owed > 0 && !i_accept && !im_hole;
    i_owed_next = im_owed - int'(i_repay) + i_requested;
    i_ready_next = i_enable && (int'(i_occupancy) + im_in_flight + int'(i_accept) <= 23) && i_owed_next == 0
                   && !i_predict;
    i_in_flight_next = im_in_flight + int'(i_accept) - int'(i_result);

    if (loop_mode && i_accept) begin
      latency = $urandom_range(pipe_latency_high, pipe_latency_low);
      slot = cycle_count + latency;
      while (pipe_write.exists(slot)) begin
        slot++;
      end
      pipe_write[slot] = 1;
    end

    @(posedge clock);
    cycle_count++;
    #1;

    if (reset) begin
      reset_models();
    end else begin
      // table, after the edge
      if (tm_stage_valid) begin
        tm_entry = tm_stage_data;
        tm_entry_known = tm_stage_known;
      end
      tm_stage_valid = t_stage_valid_next;
      tm_stage_known = t_stage_known_next;
      tm_stage_data = t_stage_data_next;
      if (t_go) begin
        tm_memory[tm_index] = tm_data;
        tm_known[tm_index] = 1;
      end
      if (t_capture) begin
        tm_index = t_write_index;
        tm_data = t_write_data;
      end
      tm_pending = t_pending_next;
      tm_done = t_done_next;

      // exception queue, after the edge
      qm_read_done = q_read_finish;
      qm_remove_done = q_remove_request;
      if (q_read_finish || q_remove_request) begin
        qm_empty = q_empty_next;
      end
      if (q_read_finish && !q_empty_next) begin
        qm_head = qm_sram[0];
        qm_head_known = 1;
      end else if (q_read_finish) begin
        qm_head_known = 0;
      end
      if (q_remove_now) begin
        void'(qm_sram.pop_front());
      end
      qm_written = q_drain;
      if (q_drain) begin
        qm_sram.push_back(qm_buffer.pop_front());
      end
      if (q_pack_expected) begin
        qm_buffer.push_back(q_pack_entry);
        qm_pack_grants++;
      end
      if (q_ext_expected) begin
        qm_buffer.push_back(q_ext_entry);
        qm_ext_grants++;
      end
      qm_read_pending = q_read_request || (qm_read_pending && !q_read_finish);
      check(qm_buffer.size() <= 4, "write buffer over four places");
      check(qm_sram.size() <= QUEUE_ENTRIES, "queue over its size");

      // output queue, after the edge
      if (o_advance) begin
        void'(om_queue.pop_front());
      end
      if (o_result_valid) begin
        if (om_queue.size() >= 24) begin
          om_overflows++;
          check(0, "result written into a full output queue");
        end else begin
          om_queue.push_back(o_result);
        end
      end

      // input control, after the edge
      im_ready = i_ready_next;
      im_owed = i_owed_next;
      im_hole = i_predict;
      im_in_flight = i_in_flight_next;
      if (i_accept) begin
        im_accepted++;
      end
    end

    // compare
    check(t_write_done == tm_done, "write_done");
    check(t_slot_request == (t_write_request && !tm_pending), "table_slot_request after the edge");
    if (tm_entry_known) begin
      check(t_entry == tm_entry, $sformatf("table entry %h, expected %h", t_entry, tm_entry));
    end
    check(q_read_done == qm_read_done, "read_head_done");
    check(q_remove_done == qm_remove_done, "remove_head_done");
    check(q_entry_written == qm_written, "entry_written");
    check(int'(q_occupancy) == qm_sram.size(), $sformatf("queue occupancy %0d, expected %0d", q_occupancy, qm_sram.size()));
    if (qm_read_done || qm_remove_done) begin
      check(q_head_empty == qm_empty, "head_empty");
    end
    if (qm_read_done && qm_head_known) begin
      check(q_head_entry == qm_head, "head_entry");
    end
    check(o_tvalid == (om_queue.size() != 0 && !reset), "out_tvalid after the edge");
    check(int'(o_occupancy) == om_queue.size(), $sformatf("output occupancy %0d, expected %0d", o_occupancy, om_queue.size()));
    if (om_queue.size() != 0) begin
      check(o_tdata == om_queue[0].data && o_tuser == {om_queue[0].status, om_queue[0].tag}, "output head");
    end
    check(i_tready == (im_ready && !reset), "in_tready after the edge");
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      cycle();
    end
  endtask

  task automatic idle_inputs();
    t_read_valid = 1'b0;
    t_write_request = 1'b0;
    q_pack_request = 1'b0;
    q_ext_request = 1'b0;
    q_read_request = 1'b0;
    q_remove_request = 1'b0;
    o_result_valid = 1'b0;
    i_tvalid = 1'b0;
    i_last = 1'b0;
    i_result_drive = 1'b0;
    i_predict = 1'b0;
    i_recirculate = 1'b0;
    i_table = 1'b0;
  endtask

  task automatic core_reset(input int count);
    idle_inputs();
    reset = 1'b1;
    cycles(count);
    reset = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_entry();
    return {random_word(), random_word()};
  endfunction

  // table tasks
  task automatic table_write(input int index, input logic [127:0] data);
    int wait_cycles;
    t_write_request = 1'b1;
    t_write_index = 10'(index);
    t_write_data = data;
    cycle();
    t_write_request = 1'b0;
    wait_cycles = 0;
    while (!t_write_done && wait_cycles < 20) begin
      cycle();
      wait_cycles++;
    end
    check(t_write_done, $sformatf("write of index %0d never done", index));
  endtask

  task automatic table_read(input int index);
    t_read_valid = 1'b1;
    t_read_index = 10'(index);
    cycle();
    t_read_valid = 1'b0;
  endtask

  // exception queue tasks
  task automatic queue_command(input bit remove, output bit empty, output logic [255:0] entry);
    int wait_cycles;
    if (remove) begin
      q_remove_request = 1'b1;
    end else begin
      q_read_request = 1'b1;
    end
    cycle();
    q_remove_request = 1'b0;
    q_read_request = 1'b0;
    wait_cycles = 0;
    while (!(remove ? q_remove_done : q_read_done) && wait_cycles < 100) begin
      cycle();
      wait_cycles++;
    end
    check(remove ? q_remove_done : q_read_done, "ring command never done");
    empty = q_head_empty;
    entry = q_head_entry;
    cycle();
  endtask

  task automatic queue_expect_head(input logic [255:0] expected, input string what);
    bit empty;
    logic [255:0] entry;
    queue_command(0, empty, entry);
    check(!empty && entry == expected, {"head is ", what});
    queue_command(1, empty, entry);
    check(!empty, {"removed ", what});
  endtask

  task automatic queue_expect_empty();
    bit empty;
    logic [255:0] entry;
    queue_command(0, empty, entry);
    check(empty, "read of an empty queue answers empty");
    queue_command(1, empty, entry);
    check(empty, "remove of an empty queue answers empty");
  endtask

  // tests
  int table_indices [] = '{0, 1, 137, 255, 256, 300, 511, 512, 600, 650};

  task automatic test_table_banks();
    logic [127:0] data;
    begin_test("table writes and reads in all three banks");
    foreach (table_indices[k]) begin
      table_write(table_indices[k], random_word());
    end
    cycles(2);
    foreach (table_indices[k]) begin
      table_read(table_indices[k]);
    end
    cycles(3);
    // the entry register holds its word without a lookup
    data = t_entry;
    cycles(4);
    check(t_entry == data, "entry held without a lookup");
    end_test();
  endtask

  task automatic test_table_write_waits();
    int done_seen;
    int index;
    logic [127:0] old_data;
    logic [127:0] new_data;
    begin_test("table write waits for a cycle without a lookup");
    index = 300;
    old_data = tm_memory[index];
    new_data = random_word();
    // lookups every cycle, the write arrives in the middle
    done_seen = 0;
    for (int c = 0; c < 16; c++) begin
      t_read_valid = 1'b1;
      t_read_index = (c % 2 == 0) ? 10'(index) : 10'(table_indices[c % table_indices.size()]);
      t_write_request = (c == 3);
      t_write_index = 10'(index);
      t_write_data = new_data;
      cycle();
      if (t_write_done) begin
        done_seen++;
      end
      if (c >= 5 && c % 2 == 1) begin
        check(t_entry == old_data, "lookups while the write waits see the old word");
      end
    end
    t_write_request = 1'b0;
    check(done_seen == 0, "no write while every cycle has a lookup");
    check(u_table.write_pending, "write still pending");
    // one free cycle lets it through
    t_read_valid = 1'b0;
    cycle();
    check(t_write_done, "write done in the free cycle");
    t_read_valid = 1'b1;
    t_read_index = 10'(index);
    cycle();
    check(!t_write_done, "write_done lasts one cycle");
    t_read_valid = 1'b0;
    cycles(2);
    check(t_entry == new_data, "lookup after the write sees the new word");
    end_test();
  endtask

  task automatic test_table_order();
    int index;
    logic [127:0] old_data;
    logic [127:0] new_data;
    begin_test("lookups before a write see the old word, later ones the new");
    index = 512;
    old_data = tm_memory[index];
    new_data = random_word();
    // request, lookup of the same row, free cycle (write), lookup again
    t_write_request = 1'b1;
    t_write_index = 10'(index);
    t_write_data = new_data;
    t_read_valid = 1'b1;
    t_read_index = 10'(index);
    #1;
    check(t_slot_request, "slot request in the cycle in which the write becomes pending");
    cycle();
    check(!t_slot_request, "slot request lasts one cycle while the request is held");
    t_write_request = 1'b0;
    cycle();
    check(t_entry == old_data, "first lookup sees the old word");
    check(!t_write_done, "write not yet done");
    t_read_valid = 1'b0;
    cycle();
    check(t_write_done, "write done in the free cycle");
    check(t_entry == old_data, "second lookup sees the old word");
    t_read_valid = 1'b1;
    cycle();
    t_read_valid = 1'b0;
    cycles(2);
    check(t_entry == new_data, "lookup after the write sees the new word");
    check(tm_memory[index] == new_data, "model holds the new word");
    end_test();
  endtask

  task automatic test_table_random();
    begin_test("table random lookups and writes");
    for (int c = 0; c < 2000; c++) begin
      t_read_valid = ($urandom_range(99) < 80);
      t_read_index = 10'(table_indices[$urandom_range(table_indices.size() - 1)]);
      t_write_request = !tm_pending && ($urandom_range(99) < 10);
      t_write_index = 10'(table_indices[$urandom_range(table_indices.size() - 1)]);
      t_write_data = random_word();
      cycle();
    end
    idle_inputs();
    cycles(4);
    end_test();
  endtask

  task automatic test_queue_empty();
    begin_test("exception queue empty after reset");
    core_reset(3);
    cycle();
    check(q_occupancy == 0, "occupancy zero");
    queue_expect_empty();
    end_test();
  endtask

  task automatic test_queue_two_requesters();
    logic [255:0] pack_data;
    logic [255:0] ext_data;
    begin_test("pack and ext in one cycle, pack first");
    pack_data = random_entry();
    ext_data = random_entry();
    q_pack_request = 1'b1;
    q_pack_entry = pack_data;
    q_ext_request = 1'b1;
    q_ext_entry = ext_data;
    #1;
    check(q_pack_grant && q_ext_grant, "both granted");
    cycle();
    q_pack_request = 1'b0;
    q_ext_request = 1'b0;
    cycles(3);
    check(q_occupancy == 2, "two stored");
    queue_expect_head(pack_data, "the pack entry");
    queue_expect_head(ext_data, "the ext entry");
    queue_expect_empty();
    end_test();
  endtask

  task automatic test_queue_buffer_full();
    logic [255:0] pack_data [8];
    logic [255:0] ext_data [8];
    int ext_granted;
    int pack_granted;
    begin_test("write buffer full refuses ext");
    ext_granted = 0;
    pack_granted = 0;
    for (int c = 0; c < 8; c++) begin
      pack_data[c] = random_entry();
      ext_data[c] = random_entry();
      q_pack_request = 1'b1;
      q_pack_entry = pack_data[c];
      q_ext_request = 1'b1;
      q_ext_entry = ext_data[c];
      #1;
      pack_granted += int'(q_pack_grant);
      ext_granted += int'(q_ext_grant);
      cycle();
    end
    q_pack_request = 1'b0;
    q_ext_request = 1'b0;
    // buffer counts 2, 3, 4, 4, 4: ext is refused once four places are taken
    check(pack_granted == 8, $sformatf("pack granted %0d times, expected 8", pack_granted));
    check(ext_granted == 3, $sformatf("ext granted %0d times, expected 3", ext_granted));
    cycles(6);
    check(q_occupancy == 11, "eleven stored");
    for (int c = 0; c < 3; c++) begin
      queue_expect_head(pack_data[c], "pack entry");
      queue_expect_head(ext_data[c], "ext entry");
    end
    for (int c = 3; c < 8; c++) begin
      queue_expect_head(pack_data[c], "pack entry");
    end
    queue_expect_empty();
    end_test();
  endtask

  task automatic test_queue_full();
    logic [255:0] data [$];
    logic [255:0] entry;
    bit empty;
    begin_test("full exception queue gives no grant");
    for (int c = 0; c < 63; c++) begin
      entry = random_entry();
      data.push_back(entry);
      q_pack_request = 1'b1;
      q_pack_entry = entry;
      cycle();
    end
    // one entry left: pack gets it, ext does not
    entry = random_entry();
    data.push_back(entry);
    q_pack_entry = entry;
    q_ext_request = 1'b1;
    q_ext_entry = random_entry();
    #1;
    check(q_pack_grant && !q_ext_grant, "last entry goes to pack");
    cycle();
    q_pack_request = 1'b0;
    for (int c = 0; c < 8; c++) begin
      #1;
      check(!q_ext_grant, "no grant while full");
      cycle();
    end
    q_ext_request = 1'b0;
    check(q_occupancy == 64, "64 stored");
    // remove one, then one more grant
    queue_command(1, empty, entry);
    check(!empty, "remove from a full queue");
    void'(data.pop_front());
    entry = random_entry();
    data.push_back(entry);
    q_ext_request = 1'b1;
    q_ext_entry = entry;
    #1;
    check(q_ext_grant, "grant after a remove");
    cycle();
    q_ext_request = 1'b0;
    cycles(2);
    while (data.size() != 0) begin
      queue_expect_head(data.pop_front(), "entry of the full queue");
    end
    queue_expect_empty();
    end_test();
  endtask

  task automatic test_queue_read_waits();
    int written_cycles;
    int done_cycle;
    begin_test("ring read waits for the write buffer");
    // keep the buffer busy, then ask for the head
    for (int c = 0; c < 6; c++) begin
      q_pack_request = 1'b1;
      q_pack_entry = random_entry();
      q_ext_request = 1'b1;
      q_ext_entry = random_entry();
      q_read_request = (c == 1);
      cycle();
      check(!q_read_done, "no read while the buffer writes");
    end
    q_pack_request = 1'b0;
    q_ext_request = 1'b0;
    q_read_request = 1'b0;
    written_cycles = 0;
    done_cycle = -1;
    for (int c = 0; c < 10; c++) begin
      cycle();
      if (q_entry_written) begin
        written_cycles++;
        check(done_cycle < 0, "buffer write after the read");
      end
      if (q_read_done) begin
        done_cycle = c;
      end
    end
    check(done_cycle >= 0, "read done after the buffer drained");
    core_reset(2);
    end_test();
  endtask

  task automatic test_queue_random();
    bit command_busy;
    begin_test("exception queue random traffic");
    command_busy = 0;
    for (int c = 0; c < 4000; c++) begin
      // phases of heavy and light escalation traffic
      int rate;
      rate = ((c / 300) % 2 == 0) ? 70 : 10;
      q_pack_request = ($urandom_range(99) < rate);
      q_pack_entry = random_entry();
      q_ext_request = ($urandom_range(99) < rate);
      q_ext_entry = random_entry();
      q_read_request = 1'b0;
      q_remove_request = 1'b0;
      if (!command_busy && $urandom_range(99) < 30) begin
        if ($urandom_range(1) == 0) begin
          q_read_request = 1'b1;
        end else begin
          q_remove_request = 1'b1;
        end
        command_busy = 1;
      end
      cycle();
      if (q_read_done || q_remove_done) begin
        command_busy = 0;
      end
    end
    idle_inputs();
    cycles(10);
    check(qm_pack_grants > 100 && qm_ext_grants > 100, "random traffic reached the queue");
    end_test();
  endtask

  task automatic test_queue_reset();
    logic [255:0] entry;
    begin_test("core reset empties the exception queue");
    core_reset(2);
    for (int c = 0; c < 20; c++) begin
      q_pack_request = 1'b1;
      q_pack_entry = random_entry();
      q_ext_request = 1'b1;
      q_ext_entry = random_entry();
      cycle();
    end
    check(q_occupancy > 10, "queue filled before the reset");
    check(u_queue.buffer_count != 0, "buffer busy at the reset");
    // reset in mid-traffic
    core_reset(2);
    check(q_occupancy == 0, "occupancy zero after the reset");
    // an escalation in the first cycle after the reset
    entry = random_entry();
    q_ext_request = 1'b1;
    q_ext_entry = entry;
    #1;
    check(q_ext_grant, "grant in the first cycle after the reset");
    cycle();
    q_ext_request = 1'b0;
    cycles(2);
    queue_expect_head(entry, "the first entry after the reset");
    queue_expect_empty();
    end_test();
  endtask

  task automatic test_output_back_to_back();
    int most;
    begin_test("output queue back to back with out_tready high");
    o_tready = 1'b1;
    most = 0;
    for (int c = 0; c < 200; c++) begin
      o_result_valid = 1'b1;
      o_result.status = 2'($urandom_range(3));
      o_result.tag = 16'(c);
      o_result.data = {$urandom, $urandom};
      cycle();
      check(o_tvalid && o_tuser[15:0] == 16'(c), "result on out_tvalid at the edge that writes it");
      if (int'(o_occupancy) > most) begin
        most = int'(o_occupancy);
      end
    end
    o_result_valid = 1'b0;
    cycle();
    check(!o_tvalid, "queue empty one cycle after the last write");
    check(most == 1, "never more than one result stored");
    end_test();
  endtask

  task automatic test_output_full();
    begin_test("output queue holds 24 results while out_tready is low");
    o_tready = 1'b0;
    for (int c = 0; c < 24; c++) begin
      o_result_valid = 1'b1;
      o_result.status = 2'(c);
      o_result.tag = 16'(1000 + c);
      o_result.data = {$urandom, $urandom};
      cycle();
    end
    o_result_valid = 1'b0;
    cycles(3);
    check(o_occupancy == 24, "24 stored");
    check(o_tvalid && o_tuser[15:0] == 16'd1000, "oldest result at the output");
    o_tready = 1'b1;
    for (int c = 0; c < 24; c++) begin
      check(o_tvalid && o_tuser[15:0] == 16'(1000 + c), "results leave in order");
      // refill while draining at the wrapped pointers
      o_result_valid = (c % 3 == 0);
      o_result.tag = 16'(2000 + c);
      cycle();
    end
    o_result_valid = 1'b0;
    cycles(12);
    check(!o_tvalid && o_occupancy == 0, "drained");
    end_test();
  endtask

  task automatic test_output_backpressure();
    begin_test("output queue random backpressure");
    for (int c = 0; c < 5000; c++) begin
      int ready_rate;
      ready_rate = ((c / 500) % 3 == 0) ? 20 : 90;
      o_tready = ($urandom_range(99) < ready_rate);
      o_result_valid = (om_queue.size() < 24) && ($urandom_range(99) < 60);
      o_result.status = 2'($urandom_range(3));
      o_result.tag = 16'($urandom);
      o_result.data = {$urandom, $urandom};
      cycle();
    end
    o_result_valid = 1'b0;
    o_tready = 1'b1;
    cycles(30);
    check(o_occupancy == 0, "drained");
    end_test();
  endtask

  task automatic test_input_enable();
    begin_test("in_tready follows reset and the enable bit");
    core_reset(3);
    i_enable = 1'b0;
    cycles(3);
    check(!i_tready, "low while the enable bit is clear");
    i_enable = 1'b1;
    cycle();
    check(i_tready, "high one edge after the enable bit");
    // a reset masks in_tready at once, and the agent clears the enable bit
    reset = 1'b1;
    i_enable = 1'b0;
    #1;
    check(!i_tready, "low in the first cycle of a reset");
    cycles(2);
    reset = 1'b0;
    cycle();
    check(!i_tready, "low after the reset until the enable bit is set again");
    i_enable = 1'b1;
    cycle();
    check(i_tready, "high again");
    end_test();
  endtask

  // Drives one last beat per cycle and records in_tready after each edge.
  task automatic run_fields(input int count, output bit ready_trace [$]);
    ready_trace.delete();
    for (int c = 0; c < count; c++) begin
      i_tvalid = 1'b1;
      i_last = 1'b1;
      cycle();
      i_predict = 1'b0;
      i_recirculate = 1'b0;
      i_table = 1'b0;
      ready_trace.push_back(i_tready);
    end
    i_tvalid = 1'b0;
    i_last = 1'b0;
  endtask

  function automatic int count_low(input bit ready_trace [$]);
    int low;
    low = 0;
    foreach (ready_trace[k]) begin
      low += int'(!ready_trace[k]);
    end
    return low;
  endfunction

  task automatic test_input_slots();
    bit trace [$];
    begin_test("owed slots repaid by held-low cycles and by gaps");
    i_enable = 1'b1;
    i_occupancy_drive = 5'd0;
    retire_mode = 1'b1;
    cycles(2);

    // one request under full traffic: one held-low cycle at the next edge
    i_predict = 1'b1;
    run_fields(6, trace);
    check(trace[0] == 0 && count_low(trace) == 1, $sformatf("predicted slot gives one low cycle (%p)", trace));

    // each kind of request alone
    i_recirculate = 1'b1;
    run_fields(6, trace);
    check(trace[0] == 0 && count_low(trace) == 1, "recirculation slot gives one low cycle");
    i_table = 1'b1;
    run_fields(6, trace);
    check(trace[0] == 0 && count_low(trace) == 1, "table slot gives one low cycle");

    // three in one cycle: three low cycles in a row
    i_predict = 1'b1;
    i_recirculate = 1'b1;
    i_table = 1'b1;
    run_fields(8, trace);
    check(trace[0] == 0 && trace[1] == 0 && trace[2] == 0 && count_low(trace) == 3, $sformatf("three slots give three low cycles (%p)", trace));

    // a gap repays an owed slot, but not the gap at the edge from which it is owed
    i_recirculate = 1'b1;
    i_tvalid = 1'b0;
    cycle();
    i_recirculate = 1'b0;
    check(!i_tready, "a gap in the cycle of the request does not repay it");
    cycle();
    check(i_tready, "the next gap repays the slot");
    run_fields(4, trace);
    check(count_low(trace) == 0, "no low cycle after a gap");
    i_table = 1'b1;
    cycle();
    i_table = 1'b0;
    check(!i_tready, "a gap in the cycle of a table request does not repay it");
    cycle();
    check(i_tready, "the next gap repays the table slot");

    // a gap never stands in for a prediction's own hole
    i_predict = 1'b1;
    i_tvalid = 1'b0;
    cycle();
    i_predict = 1'b0;
    check(!i_tready, "a prediction lowers in_tready despite a gap");
    run_fields(4, trace);
    check(count_low(trace) == 0, "nothing owed after the prediction's hole");

    // the prediction's hole repays nothing else
    i_predict = 1'b1;
    i_recirculate = 1'b1;
    i_tvalid = 1'b1;
    i_last = 1'b1;
    cycle();
    i_predict = 1'b0;
    i_recirculate = 1'b0;
    run_fields(6, trace);
    check(trace[0] == 0 && count_low(trace) == 1, $sformatf("hole and owed slot give two low cycles (%p)", trace));

    // a non-last beat at the edge of the request does not repay it, the next edge does
    i_recirculate = 1'b1;
    i_tvalid = 1'b1;
    i_last = 1'b0;
    cycle();
    i_recirculate = 1'b0;
    check(!i_tready, "a non-last beat in the cycle of the request does not repay it");
    cycle();
    check(i_tready, "the next edge without a last beat repays the slot");
    run_fields(4, trace);
    check(count_low(trace) == 0, "no low cycle after a non-last beat");

    // slots asked while the enable bit is clear are repaid by those cycles
    i_enable = 1'b0;
    i_predict = 1'b1;
    i_table = 1'b1;
    cycle();
    i_predict = 1'b0;
    i_table = 1'b0;
    i_recirculate = 1'b1;
    cycle();
    i_recirculate = 1'b0;
    cycles(2);
    i_enable = 1'b1;
    cycle();
    check(i_tready, "slots repaid while in_tready was low");
    run_fields(6, trace);
    check(count_low(trace) == 0, "no low cycle once enabled");

    // two requests in consecutive cycles under traffic
    i_predict = 1'b1;
    i_tvalid = 1'b1;
    i_last = 1'b1;
    cycle();
    check(!i_tready, "first request lowers in_tready");
    i_predict = 1'b1;
    run_fields(8, trace);
    check(trace[0] == 0 && count_low(trace) == 1, $sformatf("second request holds it low one more cycle (%p)", trace));
    retire_mode = 1'b0;
    end_test();
  endtask

  task automatic test_input_credit();
    bit trace [$];
    begin_test("credit against the output queue");
    core_reset(2);
    i_enable = 1'b1;
    i_result_drive = 1'b0;
    // 23 committed keeps in_tready unless a field is accepted at the edge that loads it, 24 drops it
    i_occupancy_drive = 5'd20;
    cycles(2);
    run_fields(2, trace);
    cycle();
    check(im_in_flight == 2 && i_tready, "22 committed keeps in_tready high");
    i_occupancy_drive = 5'd21;
    cycle();
    check(i_tready, "23 committed and no field accepted keeps in_tready high");
    i_tvalid = 1'b1;
    i_last = 1'b1;
    cycle();
    i_tvalid = 1'b0;
    i_last = 1'b0;
    check(im_in_flight == 3 && !i_tready, "23 committed and a field accepted at the loading edge lowers in_tready");
    i_occupancy_drive = 5'd20;
    cycle();
    check(i_tready, "23 committed and no field accepted sets in_tready again");
    i_occupancy_drive = 5'd21;
    cycle();
    check(!i_tready, "24 committed lowers in_tready");
    // results moving into the queue change nothing
    i_result_drive = 1'b1;
    cycle();
    i_result_drive = 1'b0;
    i_occupancy_drive = 5'd22;
    cycle();
    check(u_input.in_flight == 2 && !i_tready, "a result moved into the queue keeps 24 committed and in_tready low");
    i_result_drive = 1'b1;
    i_occupancy_drive = 5'd20;
    cycle();
    i_result_drive = 1'b0;
    cycle();
    check(u_input.in_flight == 1 && i_tready, "one in flight and 20 stored keeps in_tready high");
    i_result_drive = 1'b1;
    i_occupancy_drive = 5'd21;
    cycle();
    i_result_drive = 1'b0;
    i_occupancy_drive = 5'd0;
    cycles(2);
    check(u_input.in_flight == 0, "nothing in flight");
    end_test();
  endtask

  task automatic test_loop_full_credit();
    int accepted_before;
    begin_test("input and output queue in a loop, out_tready low");
    core_reset(2);
    loop_mode = 1'b1;
    pipe_latency_low = 12;
    pipe_latency_high = 12;
    o_tready = 1'b0;
    i_enable = 1'b1;
    i_tvalid = 1'b1;
    i_last = 1'b1;
    accepted_before = im_accepted;
    cycles(80);
    check(im_accepted - accepted_before == 24, $sformatf("%0d fields taken with out_tready low, expected 24", im_accepted - accepted_before));
    check(o_occupancy == 24, "output queue full");
    check(!i_tready, "in_tready low while the queue is full");
    o_tready = 1'b1;
    cycles(60);
    check(im_accepted - accepted_before > 60, "traffic resumes");
    check(om_overflows == 0, "no overflow");
    end_test();
  endtask

  task automatic test_loop_throughput(input int latency);
    int low_cycles;
    int accepted_before;
    begin_test($sformatf("one field per cycle with out_tready high, latency %0d", latency));
    core_reset(2);
    loop_mode = 1'b1;
    pipe_latency_low = latency;
    pipe_latency_high = latency;
    o_tready = 1'b1;
    i_enable = 1'b1;
    i_tvalid = 1'b1;
    i_last = 1'b1;
    cycle();
    accepted_before = im_accepted;
    low_cycles = 0;
    for (int c = 0; c < 2000; c++) begin
      low_cycles += int'(!i_tready);
      cycle();
    end
    check(low_cycles == 0, $sformatf("in_tready low in %0d cycles", low_cycles));
    check(im_accepted - accepted_before == 2000, $sformatf("%0d fields in 2000 cycles", im_accepted - accepted_before));
    end_test();
  endtask

  task automatic test_loop_random();
    begin_test("input and output queue in a loop, random traffic");
    core_reset(2);
    loop_mode = 1'b1;
    pipe_latency_low = 12;
    pipe_latency_high = 20;
    i_enable = 1'b1;
    for (int c = 0; c < 20000; c++) begin
      int ready_rate;
      ready_rate = ((c / 700) % 3 == 0) ? 5 : 85;
      o_tready = ($urandom_range(99) < ready_rate);
      i_tvalid = ($urandom_range(99) < 90);
      i_last = ($urandom_range(99) < 80);
      i_predict = ($urandom_range(99) < 5);
      i_recirculate = ($urandom_range(99) < 2);
      i_table = ($urandom_range(99) < 1);
      cycle();
    end
    idle_inputs();
    o_tready = 1'b1;
    cycles(80);
    check(om_overflows == 0, "no result found the output queue full");
    check(im_accepted > 5000, "traffic flowed");
    loop_mode = 1'b0;
    end_test();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle_inputs();
    reset = 1'b1;
    cycles(3);
    reset = 1'b0;
    cycle();

    test_table_banks();
    test_table_write_waits();
    test_table_order();
    test_table_random();
    test_queue_empty();
    test_queue_two_requesters();
    test_queue_buffer_full();
    test_queue_full();
    test_queue_read_waits();
    test_queue_random();
    test_queue_reset();
    test_output_back_to_back();
    test_output_full();
    test_output_backpressure();
    test_input_enable();
    test_input_slots();
    test_input_credit();
    test_loop_full_credit();
    test_loop_throughput(12);
    test_loop_throughput(20);
    test_loop_random();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
