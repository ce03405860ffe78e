// Unit testbench of the ring node, ring agent and counters, with the table and exception queue stubbed
`timescale 1ps / 1ps

module npe_ring_tb;

  typedef logic [7:0] byte_queue_t [$];

  // run settings
  int ring_period = 10000;
  int core_period = 1176;
  int core_phase = 377;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  bit core_paused = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    void'($value$plusargs("ring_period=%d", ring_period));
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("core_phase=%d", core_phase));
    $display("ring period %0d ps, core period %0d ps, core phase %0d ps", ring_period, core_period, core_phase);
    fork
      forever begin
        #(ring_period / 2) ring_clk = 1'b1;
        #(ring_period - ring_period / 2) ring_clk = 1'b0;
      end
      begin
        #(core_phase);
        forever begin
          #(core_period / 2) core_clk = ~core_paused;
          #(core_period - core_period / 2) core_clk = 1'b0;
        end
      end
    join_none
  end

  // resets
  logic ring_reset;
  logic core_reset;

  npe_reset_synchronizer ring_reset_synchronizer (
    .clock(ring_clk),
    .reset_pin_n(ring_rst_n),
    .reset(ring_reset)
  );

  npe_reset_synchronizer core_reset_synchronizer (
    .clock(core_clk),
    .reset_pin_n(core_rst_n),
    .reset(core_reset)
  );

  // design under test
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic node_request;
  logic [2:0] held_command;
  logic [9:0] held_index;
  logic [127:0] held_entry;
  logic agent_acknowledge;
  logic [7:0] response_status;
  logic [5:0] response_length;
  logic [255:0] response_payload;
  logic enable;
  logic write_request;
  logic [9:0] write_index;
  logic [127:0] write_data;
  logic write_done = 1'b0;
  logic read_head_request;
  logic read_head_done = 1'b0;
  logic remove_head_request;
  logic remove_head_done = 1'b0;
  logic head_empty = 1'b0;
  logic [255:0] head_entry = '0;
  logic [3:0] counter_number;
  logic [31:0] counter_value;
  logic field_accepted = 1'b0;
  logic extra_field_event = 1'b0;
  logic extra_second_pass = 1'b0;
  logic [3:0] result_status = 4'd0;
  logic second_pass_event = 1'b0;
  logic deadline_event = 1'b0;
  logic entry_written = 1'b0;
  logic [6:0] queue_occupancy = 7'd0;

  npe_ring_node u_node (
    .ring_clock(ring_clk),
    .ring_reset(ring_reset),
    .scan_enable(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .node_request(node_request),
    .held_command(held_command),
    .held_index(held_index),
    .held_entry(held_entry),
    .agent_acknowledge(agent_acknowledge),
    .response_status(response_status),
    .response_length(response_length),
    .response_payload(response_payload)
  );

  npe_ring_agent u_agent (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .node_request(node_request),
    .held_command(held_command),
    .held_index(held_index),
    .held_entry(held_entry),
    .agent_acknowledge(agent_acknowledge),
    .response_status(response_status),
    .response_length(response_length),
    .response_payload(response_payload),
    .enable(enable),
    .write_request(write_request),
    .write_index(write_index),
    .write_data(write_data),
    .write_done(write_done),
    .read_head_request(read_head_request),
    .read_head_done(read_head_done),
    .remove_head_request(remove_head_request),
    .remove_head_done(remove_head_done),
    .head_empty(head_empty),
    .head_entry(head_entry),
    .counter_number(counter_number),
    .counter_value(counter_value)
  );

  npe_counters u_counters (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .field_accepted(field_accepted | extra_field_event),
    .result_status(result_status),
    .second_pass_event(second_pass_event | extra_second_pass),
    .deadline_event(deadline_event),
    .entry_written(entry_written),
    .table_written(write_done),
    .queue_occupancy(queue_occupancy),
    .counter_number(counter_number),
    .counter_value(counter_value)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  function automatic string bytes_text(input byte_queue_t frame);
    string text = "";
    foreach (frame[i]) begin
      text = {text, $sformatf(" %02x", frame[i])};
    end
    return text;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [127:0] random_entry();
    logic [255:0] word = random_word();
    return word[127:0];
  endfunction

  // table stub
  // It writes at write_done time from the agent's outputs, so write_index and write_data must stay put until then.
  int table_delay = 4;
  int table_wait = -1;
  bit table_moved;
  logic [9:0] table_request_index;
  logic [127:0] table_request_data;
  logic [137:0] table_writes [$];

  always @(posedge core_clk) begin
    write_done <= 1'b0;
    if (core_reset) begin
      table_wait = -1;
    end else if (write_request) begin
      check(table_wait < 0, "table: no write request while one is pending");
      table_request_index = write_index;
      table_request_data = write_data;
      table_moved = 1'b0;
      table_wait = table_delay;
    end else if (table_wait > 0) begin
      table_moved = table_moved | (write_index != table_request_index) | (write_data != table_request_data);
      table_wait--;
    end else if (table_wait == 0) begin
      check(~table_moved & (write_index == table_request_index) & (write_data == table_request_data),
            "table: write index and data held from write_request to write_done");
      table_writes.push_back({write_index, write_data});
      write_done <= 1'b1;
      table_wait = -1;
    end
  end

  // exception queue stub
  // Outside a done cycle head_empty and head_entry carry noise, so the agent must take them in the done cycle.
  int queue_delay = 3;
  int queue_wait = -1;
  bit queue_remove;
  logic [255:0] queue_entries [$];

  always @(posedge core_clk) begin
    read_head_done <= 1'b0;
    remove_head_done <= 1'b0;
    head_empty <= 1'($urandom);
    head_entry <= random_word();
    if (core_reset) begin
      queue_entries.delete();
      queue_wait = -1;
    end else if (read_head_request | remove_head_request) begin
      check(queue_wait < 0, "queue: no request while one is pending");
      check(~(read_head_request & remove_head_request), "queue: one request at a time");
      queue_remove = remove_head_request;
      queue_wait = queue_delay;
    end else if (queue_wait > 0) begin
      queue_wait--;
    end else if (queue_wait == 0) begin
      head_empty <= queue_entries.size() == 0;
      if (queue_remove) begin
        remove_head_done <= 1'b1;
        if (queue_entries.size() != 0) begin
          void'(queue_entries.pop_front());
        end
      end else begin
        read_head_done <= 1'b1;
        if (queue_entries.size() != 0) begin
          head_entry <= queue_entries[0];
        end
      end
      queue_wait = -1;
    end
    queue_occupancy <= 7'(queue_entries.size());
  end

  // counter events and their reference counts
  bit events_on = 1'b0;
  int unsigned expected_count [10];

  always @(posedge core_clk) begin
    if (core_reset) begin
      foreach (expected_count[i]) begin
        expected_count[i] = 0;
      end
    end else begin
      expected_count[0] += 32'(field_accepted | extra_field_event);
      for (int i = 0; i < 4; i++) begin
        expected_count[1 + i] += 32'(result_status[i]);
      end
      expected_count[5] += 32'(second_pass_event | extra_second_pass);
      expected_count[6] += 32'(deadline_event);
      expected_count[7] += 32'(entry_written);
      expected_count[9] += 32'(write_done);
    end
    field_accepted <= events_on & ($urandom_range(2) == 0);
    result_status <= events_on ? 4'($urandom) : 4'd0;
    second_pass_event <= events_on & ($urandom_range(3) == 0);
    deadline_event <= events_on & ($urandom_range(5) == 0);
    entry_written <= events_on & ($urandom_range(4) == 0);
  end

  function automatic int unsigned counter_expected(input int number);
    if (number == 8) begin
      return 32'(queue_entries.size());
    end
    return expected_count[number];
  endfunction

  // ring edge count
  // Readers wait a little after the clock edge, so the count already includes that edge.
  int ring_edge = 0;

  always @(posedge ring_clk) begin
    ring_edge++;
  end

  // ring output frames
  byte_queue_t out_frames [$];
  int out_starts [$];
  byte_queue_t out_current;
  int out_current_start;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (out_current.size() == 0) begin
        out_current_start = ring_edge;
      end
      out_current.push_back(ring_out_data);
    end else if (out_current.size() != 0) begin
      out_frames.push_back(out_current);
      out_starts.push_back(out_current_start);
      out_current.delete();
    end
  end

  // ring_out during ring reset
  bit reset_at_edge;
  bit reset_before_edge;
  bit out_in_reset;

  always @(posedge ring_clk) begin
    reset_before_edge = reset_at_edge;
    reset_at_edge = ring_reset;
  end

  always @(negedge ring_clk) begin
    if ((reset_at_edge | reset_before_edge) & (ring_out_valid === 1'b1)) begin
      out_in_reset = 1'b1;
    end
    if (reset_before_edge & ~reset_at_edge) begin
      check(~out_in_reset, "ring_out_valid low during a ring reset and in the cycle after it");
      out_in_reset = 1'b0;
    end
  end

  // handshake order
  // Right after a reset of one side the other side may still see the old level, so the order is not judged there.
  longint last_ring_reset = -1000000;
  longint last_core_reset = -1000000;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      last_ring_reset = $time;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      last_core_reset = $time;
    end
  end

  function automatic bit near_ring_reset();
    return ($time - last_ring_reset) < 3 * ring_period;
  endfunction

  function automatic bit near_core_reset();
    return ($time - last_core_reset) < 4 * core_period + 3 * ring_period;
  endfunction

  always @(posedge node_request) begin
    check(agent_acknowledge === 1'b0, "handshake: request rises while acknowledge is low");
  end

  always @(negedge node_request) begin
    if (~near_ring_reset() & ~near_core_reset()) begin
      check(agent_acknowledge === 1'b1, "handshake: request falls only after acknowledge");
    end
  end

  always @(posedge agent_acknowledge) begin
    if (~near_ring_reset()) begin
      check(node_request === 1'b1, "handshake: acknowledge rises while request is high");
    end
  end

  always @(negedge agent_acknowledge) begin
    if (~near_core_reset()) begin
      check(node_request === 1'b0, "handshake: acknowledge falls only after request");
    end
  end

  // held command and response stability
  logic [140:0] held_previous;
  bit held_moved;
  logic [269:0] response_previous;
  bit acknowledge_previous;
  bit response_moved;

  always @(negedge ring_clk) begin
    if ((node_request === 1'b1) & ({held_command, held_index, held_entry} != held_previous)) begin
      held_moved = 1'b1;
    end
    held_previous = {held_command, held_index, held_entry};
  end

  always @(negedge node_request) begin
    check(~held_moved, "handshake: held command unchanged while request is high");
    held_moved = 1'b0;
  end

  always @(negedge core_clk) begin
    if ((agent_acknowledge === 1'b1) & acknowledge_previous
        & ({response_status, response_length, response_payload} != response_previous)) begin
      response_moved = 1'b1;
    end
    response_previous = {response_status, response_length, response_payload};
    acknowledge_previous = agent_acknowledge === 1'b1;
  end

  always @(negedge agent_acknowledge) begin
    check(~response_moved, "handshake: response unchanged while acknowledge is high");
    response_moved = 1'b0;
  end

  // The copy is taken two edges after the first synchronizer stage saw the qualifier, so the held data must not
  // have changed during those two periods of the copying clock.
  longint held_change = 0;
  longint response_change = 0;
  longint ring_rise = 0;
  longint core_rise = 0;
  logic [140:0] held_sample;
  logic [269:0] response_sample;

  always @(posedge ring_clk) begin
    ring_rise = $time;
  end

  always @(posedge core_clk) begin
    core_rise = $time;
  end

  always @(negedge ring_clk) begin
    if ({held_command, held_index, held_entry} !== held_sample) begin
      held_change = ring_rise;
    end
    held_sample = {held_command, held_index, held_entry};
  end

  always @(negedge core_clk) begin
    if ({response_status, response_length, response_payload} !== response_sample) begin
      response_change = core_rise;
    end
    response_sample = {response_status, response_length, response_payload};
  end

  always @(posedge core_clk) begin
    if (u_agent.copy_request === 1'b1) begin
      check(held_change <= $time - 2 * core_period, "crossing: held command settled when the agent copies it");
    end
  end

  always @(posedge ring_clk) begin
    if (u_node.copy_response === 1'b1) begin
      check(response_change <= $time - 2 * ring_period, "crossing: response settled when the node copies it");
    end
  end

  // ring driver
  // Bytes change a quarter period after the rising edge, and the byte driven after edge n is taken at edge n + 1.
  task automatic send(input byte_queue_t frame, input int start_edge, output int first_edge);
    if (start_edge != 0) begin
      check(ring_edge < start_edge, "bench: frame start is still ahead");
      if (ring_edge < start_edge - 1) begin
        while (ring_edge < start_edge - 1) begin
          @(posedge ring_clk);
          #1;
        end
        #(ring_period / 4 - 1);
      end
    end else begin
      @(posedge ring_clk);
      #(ring_period / 4);
    end
    first_edge = ring_edge + 1;
    foreach (frame[i]) begin
      if (i != 0) begin
        @(posedge ring_clk);
        #(ring_period / 4);
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(posedge ring_clk);
    #(ring_period / 4);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic send_now(input byte_queue_t frame);
    int first_edge;
    send(frame, 0, first_edge);
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    #(ring_period / 4);
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
    end
    #1;
  endtask

  // frame checks
  task automatic next_out_frame(output byte_queue_t frame, output int start, output bit found, input int timeout);
    int waited = 0;
    while ((out_frames.size() == 0) & (waited < timeout)) begin
      @(negedge ring_clk);
      #1;
      waited++;
    end
    found = out_frames.size() != 0;
    if (found) begin
      frame = out_frames.pop_front();
      start = out_starts.pop_front();
    end
  endtask

  function automatic bit same_bytes(input byte_queue_t seen, input byte_queue_t expected);
    if (seen.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (seen[i]) begin
      if (seen[i] !== expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_frame(input byte_queue_t expected, input int after_edge, input int exact_start,
                              input string what);
    byte_queue_t frame;
    int start;
    bit found;
    next_out_frame(frame, start, found, 4000);
    check(found, {what, ": frame comes out"});
    if (found) begin
      if (exact_start != 0) begin
        check(start == exact_start, $sformatf("%s: one cycle through the node (edge %0d, expected %0d)", what,
              start, exact_start));
      end else begin
        check(start > after_edge, $sformatf("%s: response after the command (edge %0d, command ends %0d)", what,
              start, after_edge));
      end
      check(same_bytes(frame, expected), $sformatf("%s: bytes\n  seen    %s\n  expected%s", what,
            bytes_text(frame), bytes_text(expected)));
    end
  endtask

  task automatic expect_silence(input int cycles, input string what);
    ring_cycles(cycles);
    check((out_frames.size() == 0) & (out_current.size() == 0), {what, ": nothing more on ring_out"});
    while (out_frames.size() != 0) begin
      $display("  unexpected frame at edge %0d:%s", out_starts[0], bytes_text(out_frames[0]));
      void'(out_frames.pop_front());
      void'(out_starts.pop_front());
    end
  endtask

  function automatic byte_queue_t forwarded(input byte_queue_t frame);
    byte_queue_t result = frame;
    if (result[0] != 8'hFF) begin
      result[0] = result[0] - 8'd1;
    end
    return result;
  endfunction

  task automatic forward(input byte_queue_t frame, input string what);
    int first_edge;
    send(frame, 0, first_edge);
    expect_frame(forwarded(frame), 0, first_edge, what);
    expect_silence(3, what);
  endtask

  task automatic command(input byte_queue_t frame, input byte_queue_t expected, input string what);
    int first_edge;
    send(frame, 0, first_edge);
    expect_frame(expected, first_edge + frame.size() - 1, 0, what);
    expect_silence(3, what);
  endtask

  // frames
  function automatic byte_queue_t write_frame(input logic [15:0] index, input logic [127:0] entry);
    byte_queue_t frame;
    frame.push_back(8'h00);
    frame.push_back(8'h01);
    frame.push_back(index[15:8]);
    frame.push_back(index[7:0]);
    for (int i = 15; i >= 0; i--) begin
      frame.push_back(entry[8*i +: 8]);
    end
    return frame;
  endfunction

  function automatic byte_queue_t reply(input logic [7:0] command_byte, input logic [7:0] status);
    byte_queue_t frame;
    frame.push_back(8'hFF);
    frame.push_back(command_byte);
    frame.push_back(status);
    return frame;
  endfunction

  function automatic byte_queue_t counter_reply(input logic [31:0] value);
    byte_queue_t frame = reply(8'h02, 8'h00);
    for (int i = 3; i >= 0; i--) begin
      frame.push_back(value[8*i +: 8]);
    end
    return frame;
  endfunction

  function automatic byte_queue_t entry_reply(input logic [255:0] entry);
    byte_queue_t frame = reply(8'h03, 8'h00);
    for (int i = 31; i >= 0; i--) begin
      frame.push_back(entry[8*i +: 8]);
    end
    return frame;
  endfunction

  function automatic byte_queue_t random_frame(input logic [7:0] hop, input int length);
    byte_queue_t frame;
    frame.push_back(hop);
    for (int i = 1; i < length; i++) begin
      frame.push_back(8'($urandom));
    end
    return frame;
  endfunction

  // counter and table tasks
  task automatic quiet_events();
    events_on = 1'b0;
    core_cycles(4);
  endtask

  task automatic read_counter(input int number, input string what);
    quiet_events();
    command('{8'h00, 8'h02, 8'(number)}, counter_reply(counter_expected(number)),
            $sformatf("%s: read counter %0d", what, number));
  endtask

  task automatic expect_table_writes(input logic [137:0] expected_writes [$], input string what);
    check(table_writes.size() == expected_writes.size(), $sformatf("%s: %0d table writes (seen %0d)", what,
          expected_writes.size(), table_writes.size()));
    foreach (expected_writes[i]) begin
      if (i < table_writes.size()) begin
        check(table_writes[i] === expected_writes[i], $sformatf("%s: table write %0d is index %0d, entry %032x",
              what, i, expected_writes[i][137:128], expected_writes[i][127:0]));
      end
    end
    table_writes.delete();
  endtask

  // Pulses are caught by sticky flags, which a test clears before it starts the traffic.
  bit seen_write_request;
  bit seen_read_request;
  bit seen_node_request;
  bit seen_acknowledge;

  always @(posedge write_request) begin
    seen_write_request = 1'b1;
  end

  always @(posedge read_head_request) begin
    seen_read_request = 1'b1;
  end

  always @(posedge node_request) begin
    seen_node_request = 1'b1;
  end

  always @(posedge agent_acknowledge) begin
    seen_acknowledge = 1'b1;
  end

  task automatic clear_flags();
    seen_write_request = 1'b0;
    seen_read_request = 1'b0;
    seen_node_request = 1'b0;
    seen_acknowledge = 1'b0;
  endtask

  task automatic wait_flag(ref bit flag, input string what);
    int waited = 0;
    while (~flag & (waited < 20000)) begin
      #100;
      waited++;
    end
    check(flag, {what, ": seen in time"});
  endtask

  // ring reset pulses and the edge at which the node's reset ends
  int ring_reset_falls = 0;
  int ring_reset_fall_edge;

  always @(negedge ring_reset) begin
    ring_reset_fall_edge = ring_edge;
    ring_reset_falls++;
  end

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(ring_period / 3);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_reset_end(input int falls_before, output int last_reset_edge);
    wait (ring_reset_falls > falls_before);
    last_reset_edge = ring_reset_fall_edge;
  endtask

  task automatic wait_out_start(output int start);
    int waited = 0;
    while ((out_current.size() == 0) & (waited < 4000)) begin
      @(negedge ring_clk);
      #1;
      waited++;
    end
    check(out_current.size() != 0, "bench: a frame starts on ring_out");
    start = out_current_start;
  endtask

  logic [137:0] writes [$];

  // forwarding
  task automatic test_forwarding();
    byte_queue_t first;
    byte_queue_t second;
    int first_edge;
    int second_edge;

    forward('{8'h01, 8'hA5}, "hop 1, two bytes");
    forward('{8'h01}, "hop 1, one byte");
    forward(random_frame(8'hFE, 60), "hop 0xFE, 60 bytes");
    forward(random_frame(8'hFF, 35), "response passing, 35 bytes");
    forward('{8'hFF}, "response passing, one byte");
    forward('{8'h02, 8'h00, 8'h05, 8'h01, 8'hFF, 8'h00}, "hop 2 with zero and 0xFF bytes");
    forward(random_frame(8'h80, 20), "hop 0x80, 20 bytes");

    // one idle cycle between frames
    first = random_frame(8'h03, 5);
    second = random_frame(8'hFF, 4);
    send(first, 0, first_edge);
    send(second, 0, second_edge);
    check(second_edge == first_edge + 6, "bench: frames one idle cycle apart");
    expect_frame(forwarded(first), 0, first_edge, "back to back, first frame");
    expect_frame(forwarded(second), 0, second_edge, "back to back, second frame");
    expect_silence(3, "back to back");
  endtask

  // every command
  task automatic test_commands();
    logic [127:0] entry;
    logic [255:0] head [3];
    int table_indexes [4] = '{0, 650, 342, 1};

    command('{8'h00, 8'h05, 8'h01}, reply(8'h05, 8'h00), "set enable 1");
    check(enable === 1'b1, "set enable 1: enable is set");
    command('{8'h00, 8'h05, 8'hFE}, reply(8'h05, 8'h00), "set enable 0xFE");
    check(enable === 1'b0, "set enable 0xFE: only bit 0 counts");
    command('{8'h00, 8'h05, 8'h03}, reply(8'h05, 8'h00), "set enable 3");
    check(enable === 1'b1, "set enable 3: enable is set");

    foreach (table_indexes[k]) begin
      int index = table_indexes[k];
      entry = random_entry();
      command(write_frame(16'(index), entry), reply(8'h01, 8'h00), $sformatf("write table %0d", index));
      writes = '{{10'(index), entry}};
      expect_table_writes(writes, $sformatf("write table %0d", index));
    end

    events_on = 1'b1;
    core_cycles(300);
    for (int number = 0; number < 10; number++) begin
      read_counter(number, "after traffic");
    end

    command('{8'h00, 8'h03}, reply(8'h03, 8'h01), "read head, empty queue");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h01), "remove head, empty queue");
    @(posedge core_clk);
    foreach (head[i]) begin
      head[i] = random_word();
      queue_entries.push_back(head[i]);
    end
    core_cycles(2);
    read_counter(8, "three entries");
    command('{8'h00, 8'h03}, entry_reply(head[0]), "read head");
    command('{8'h00, 8'h03}, entry_reply(head[0]), "read head again, not removed");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "remove head");
    check(queue_entries.size() == 2, "remove head: one entry removed");
    command('{8'h00, 8'h03}, entry_reply(head[1]), "read next head");
    read_counter(8, "two entries");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "remove head");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "remove last entry");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h01), "remove head, now empty");
    check(queue_entries.size() == 0, "queue drained");
  endtask

  // rejected frames
  task automatic test_rejects();
    byte_queue_t frame;
    logic [127:0] entry = random_entry();
    logic [7:0] unknown_codes [7] = '{8'h00, 8'h06, 8'h07, 8'h80, 8'hFF, 8'h81, 8'h85};

    foreach (unknown_codes[k]) begin
      logic [7:0] code = unknown_codes[k];
      command('{8'h00, code}, reply(code, 8'h02), $sformatf("unknown command %02x", code));
      command('{8'h00, code, 8'h01}, reply(code, 8'h02), $sformatf("unknown command %02x, 3 bytes", code));
    end

    command('{8'h00}, reply(8'h00, 8'h02), "frame of the hop byte alone");

    frame = write_frame(16'd651, entry);
    command(frame, reply(8'h01, 8'h02), "write table index 651");
    frame = write_frame(16'h0400, entry);
    command(frame, reply(8'h01, 8'h02), "write table index 0x0400");
    frame = write_frame(16'hFFFF, entry);
    command(frame, reply(8'h01, 8'h02), "write table index 0xFFFF");
    frame = write_frame(16'd10, entry);
    void'(frame.pop_back());
    command(frame, reply(8'h01, 8'h02), "write table, 19 bytes");
    frame = write_frame(16'd10, entry);
    frame.push_back(8'h55);
    command(frame, reply(8'h01, 8'h02), "write table, 21 bytes");
    frame = write_frame(16'd10, entry);
    for (int i = 0; i < 20; i++) begin
      frame.push_back(8'($urandom));
    end
    command(frame, reply(8'h01, 8'h02), "write table, 40 bytes");
    frame = write_frame(16'd10, entry);
    for (int i = 0; i < 32; i++) begin
      frame.push_back(8'($urandom));
    end
    command(frame, reply(8'h01, 8'h02), "write table, 52 bytes");
    frame = '{8'h00, 8'h01, 8'h00};
    command(frame, reply(8'h01, 8'h02), "write table, 3 bytes");
    writes.delete();
    expect_table_writes(writes, "rejected table writes");

    command('{8'h00, 8'h02}, reply(8'h02, 8'h02), "read counter, 2 bytes");
    command('{8'h00, 8'h02, 8'h01, 8'h00}, reply(8'h02, 8'h02), "read counter, 4 bytes");
    command('{8'h00, 8'h02, 8'h0A}, reply(8'h02, 8'h02), "read counter 10");
    command('{8'h00, 8'h02, 8'h18}, reply(8'h02, 8'h02), "read counter 0x18");
    command('{8'h00, 8'h02, 8'hFF}, reply(8'h02, 8'h02), "read counter 0xFF");
    command('{8'h00, 8'h03, 8'h00}, reply(8'h03, 8'h02), "read head, 3 bytes");
    frame = random_frame(8'h00, 34);
    frame[1] = 8'h03;
    command(frame, reply(8'h03, 8'h02), "read head, 34 bytes");
    frame = random_frame(8'h00, 35);
    frame[1] = 8'h02;
    frame[2] = 8'h01;
    command(frame, reply(8'h02, 8'h02), "read counter, 35 bytes");
    command('{8'h00, 8'h04, 8'h00}, reply(8'h04, 8'h02), "remove head, 3 bytes");
    command('{8'h00, 8'h05}, reply(8'h05, 8'h02), "set enable, 2 bytes");
    command('{8'h00, 8'h05, 8'h00, 8'h00}, reply(8'h05, 8'h02), "set enable, 4 bytes");
    check(enable === 1'b1, "rejected set enable leaves the enable bit");
  endtask

  // frames that meet an open command or a response
  task automatic test_busy();
    logic [255:0] head = random_word();
    byte_queue_t passing = random_frame(8'h02, 9);
    byte_queue_t frame;
    byte_queue_t seen;
    int first_edge;
    int passing_edge;
    int frame_edge;
    int start;
    bit found;

    @(posedge core_clk);
    queue_entries.push_back(head);
    queue_delay = 600;
    send('{8'h00, 8'h03}, 0, first_edge);
    ring_cycles(4);
    send_now('{8'h00, 8'h05, 8'h00});
    ring_cycles(2);
    send(passing, 0, passing_edge);
    expect_frame(forwarded(passing), 0, passing_edge, "frame passing while a command is open");
    expect_frame(entry_reply(head), first_edge + 1, 0, "command open: read head answered");
    expect_silence(20, "frame for this slice while a command is open is dropped");
    check(enable === 1'b1, "dropped set enable leaves the enable bit");

    // The response becomes ready while a long frame passes, and waits for its end.
    queue_delay = 3;
    passing = random_frame(8'h05, 60);
    send('{8'h00, 8'h03}, 0, first_edge);
    send(passing, 0, passing_edge);
    expect_frame(forwarded(passing), 0, passing_edge, "long frame passing while the response is ready");
    expect_frame(entry_reply(head), passing_edge + 60, 0, "response after the passing frame and an idle cycle");
    expect_silence(5, "response waits for a passing frame");

    // Frames that start while a response goes out are dropped whole. The response takes edges start to
    // start + 2, start + 3 is its idle cycle, and the node takes frames again from start + 4.
    for (int offset = 0; offset < 5; offset++) begin
      send('{8'h00, 8'h04}, 0, first_edge);
      wait_out_start(start);
      frame = random_frame(8'h01, 6);
      send(frame, start + 1 + offset, frame_edge);
      next_out_frame(seen, start, found, 4000);
      check(found & same_bytes(seen, reply(8'h04, 8'h00)), $sformatf("remove answered before a frame at offset %0d",
            offset + 1));
      if (offset < 3) begin
        expect_silence(10, $sformatf("frame starting %0d cycles into a response is dropped", offset + 1));
      end else begin
        expect_frame(forwarded(frame), 0, frame_edge, $sformatf("frame starting %0d cycles after a response start",
                     offset + 1));
      end
      @(posedge core_clk);
      queue_entries.push_back(random_word());
    end

    // command at the first cycle after a response
    send('{8'h00, 8'h04}, 0, first_edge);
    wait_out_start(start);
    send('{8'h00, 8'h05, 8'h01}, start + 4, frame_edge);
    expect_frame(reply(8'h04, 8'h00), first_edge + 1, 0, "remove before a back-to-back command");
    expect_frame(reply(8'h05, 8'h00), frame_edge + 2, 0, "command at the first cycle after a response");
    expect_silence(5, "back-to-back command");
    while (queue_entries.size() != 0) begin
      command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "drain queue");
    end
  endtask

  // counter wrap
  task automatic test_wrap();
    quiet_events();
    @(negedge core_clk);
    force u_counters.counter_bank[5].counter.count = 32'hFFFF_FFFE;
    @(negedge core_clk);
    release u_counters.counter_bank[5].counter.count;
    expected_count[5] = 32'hFFFF_FFFE;
    read_counter(5, "wrap, before");
    @(negedge core_clk);
    extra_second_pass = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    extra_second_pass = 1'b0;
    core_cycles(3);
    check(expected_count[5] == 0, "wrap: reference wrapped to 0");
    read_counter(5, "wrap, after");
  endtask

  // ring reset during a table write, then a command at the first cycle allowed
  task automatic test_ring_reset_write();
    logic [127:0] first_entry = random_entry();
    logic [127:0] second_entry = random_entry();
    int falls;
    int last_reset_edge;
    int first_edge;
    int table_before;

    quiet_events();
    table_delay = 300;
    clear_flags();
    fork
      send_now(write_frame(16'd100, first_entry));
    join_none
    wait_flag(seen_write_request, "ring reset during write: agent issues the write");
    falls = ring_reset_falls;
    fork
      ring_reset_pulse(2);
    join_none
    wait_ring_reset_end(falls, last_reset_edge);
    send(write_frame(16'd101, second_entry), last_reset_edge + 2, first_edge);
    expect_frame(reply(8'h01, 8'h00), first_edge + 19, 0, "ring reset during write: next write answered");
    expect_silence(10, "ring reset during write: only one response");
    writes = '{{10'd100, first_entry}, {10'd101, second_entry}};
    expect_table_writes(writes, "ring reset during write");

    // reset while the request is only just raised
    clear_flags();
    fork
      send_now(write_frame(16'd102, first_entry));
    join_none
    wait_flag(seen_node_request, "ring reset at request: request raised");
    falls = ring_reset_falls;
    fork
      ring_reset_pulse(1);
    join_none
    wait_ring_reset_end(falls, last_reset_edge);
    table_before = int'(expected_count[9]);
    send('{8'h00, 8'h02, 8'h09}, last_reset_edge + 2, first_edge);
    expect_frame(counter_reply(32'(table_before + 1)), first_edge + 2, 0,
                 "ring reset at request: counter read waits for the copied write");
    expect_silence(10, "ring reset at request: only one response");
    writes = '{{10'd102, first_entry}};
    expect_table_writes(writes, "ring reset at request");
    table_delay = 4;
  endtask

  // ring reset in the middle of a passing frame
  task automatic test_ring_reset_passing();
    byte_queue_t frame;
    byte_queue_t expected;
    byte_queue_t seen;
    byte_queue_t next = random_frame(8'h01, 7);
    int first_edge;
    int next_edge;
    int start;
    bit found;
    bit prefix;

    command('{8'h00, 8'h05, 8'h00}, reply(8'h05, 8'h00), "passing reset: clear enable");
    frame = random_frame(8'h03, 10);
    for (int i = 0; i < 8; i++) begin
      frame.push_back(8'h00);
      frame.push_back(8'h05);
      frame.push_back(8'h01);
    end
    expected = forwarded(frame);
    fork
      send(frame, 0, first_edge);
      begin
        ring_cycles(6);
        ring_reset_pulse(2);
      end
    join
    send(next, 0, next_edge);
    next_out_frame(seen, start, found, 100);
    check(found, "passing reset: forwarded part comes out");
    prefix = found & (start == first_edge) & (seen.size() < expected.size());
    foreach (seen[i]) begin
      prefix = prefix & (seen[i] == expected[i]);
    end
    check(prefix, $sformatf("passing reset: bytes before the reset are forwarded unchanged:%s", bytes_text(seen)));
    expect_frame(forwarded(next), 0, next_edge, "passing reset: next frame forwarded");
    expect_silence(10, "passing reset: rest of the frame ignored");
    check(enable === 1'b0, "passing reset: no byte of the frame taken as a command");
    command('{8'h00, 8'h05, 8'h01}, reply(8'h05, 8'h00), "passing reset: command afterwards");
    check(enable === 1'b1, "passing reset: command afterwards sets enable");

    // The reset ends two bytes before the frame does, and a command follows after one idle cycle.
    frame = random_frame(8'h04, 6);
    fork
      send(frame, 0, first_edge);
      begin
        ring_cycles(2);
        ring_reset_pulse(1);
      end
    join
    send('{8'h00, 8'h05, 8'h00}, 0, next_edge);
    check(next_edge == first_edge + 7, "bench: command one idle cycle after the frame");
    next_out_frame(seen, start, found, 100);
    check(found & (start == first_edge) & (seen.size() < 6), "passing reset near the frame end: part forwarded");
    expect_frame(reply(8'h05, 8'h00), next_edge + 2, 0, "passing reset near the frame end: command at the first cycle");
    expect_silence(5, "passing reset near the frame end");
    check(enable === 1'b0, "passing reset near the frame end: command acted");
  endtask

  // ring reset during a queue read
  task automatic test_ring_reset_read();
    logic [255:0] head [2];
    int falls;
    int last_reset_edge;
    int first_edge;

    @(posedge core_clk);
    foreach (head[i]) begin
      head[i] = random_word();
      queue_entries.push_back(head[i]);
    end
    queue_delay = 300;
    clear_flags();
    fork
      send_now('{8'h00, 8'h03});
    join_none
    wait_flag(seen_read_request, "ring reset during read: agent asks the queue");
    falls = ring_reset_falls;
    fork
      ring_reset_pulse(3);
    join_none
    wait_ring_reset_end(falls, last_reset_edge);
    send('{8'h00, 8'h03}, last_reset_edge + 2, first_edge);
    expect_frame(entry_reply(head[0]), first_edge + 1, 0, "ring reset during read: read again at the first cycle");
    expect_silence(10, "ring reset during read: only one response");
    check(queue_entries.size() == 2, "ring reset during read: nothing removed");
    queue_delay = 3;
    command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "ring reset during read: remove");
    command('{8'h00, 8'h03}, entry_reply(head[1]), "ring reset during read: next head");
    command('{8'h00, 8'h04}, reply(8'h04, 8'h00), "ring reset during read: remove last");
  endtask

  // core reset during a request
  task automatic test_core_reset();
    logic [127:0] entry = random_entry();
    byte_queue_t seen;
    int first_edge;
    int start;
    bit found;
    bit either;
    logic [31:0] value_before;

    // during a table write
    command('{8'h00, 8'h05, 8'h01}, reply(8'h05, 8'h00), "core reset: set enable before");
    table_delay = 100;
    clear_flags();
    fork
      send(write_frame(16'd200, entry), 0, first_edge);
    join_none
    wait_flag(seen_write_request, "core reset during write: agent issues the write");
    core_cycles(3);
    core_rst_n = 1'b0;
    core_cycles(5);
    core_rst_n = 1'b1;
    @(negedge core_reset);
    check(enable === 1'b0, "core reset: enable cleared");
    expect_frame(reply(8'h01, 8'h00), first_edge + 19, 0, "core reset during write: served again");
    expect_silence(10, "core reset during write: one response");
    writes = '{{10'd200, entry}};
    expect_table_writes(writes, "core reset during write");
    table_delay = 4;
    for (int number = 0; number < 10; number++) begin
      read_counter(number, "after core reset");
    end

    // request raised while the core is held in reset
    core_rst_n = 1'b0;
    core_cycles(4);
    send('{8'h00, 8'h05, 8'h01}, 0, first_edge);
    ring_cycles(20);
    check(node_request === 1'b1, "core held in reset: request waits");
    core_rst_n = 1'b1;
    expect_frame(reply(8'h05, 8'h00), first_edge + 2, 0, "core held in reset: served after the reset");
    check(enable === 1'b1, "core held in reset: enable set afterwards");

    // Events while the reset is asserted are not counted, one in the first cycle after it is.
    quiet_events();
    core_rst_n = 1'b0;
    core_cycles(4);
    extra_field_event = 1'b1;
    core_rst_n = 1'b1;
    @(negedge core_reset);
    #1;
    @(posedge core_clk);
    #1;
    extra_field_event = 1'b0;
    check(expected_count[0] == 1, "first-cycle event counted by the reference");
    read_counter(0, "event in the first cycle after core reset");

    // Reset just after acknowledge: the node sends either the old response or that of the command served again.
    for (int delay = 0; delay < 24; delay++) begin
      events_on = 1'b1;
      core_cycles(40 + delay);
      quiet_events();
      value_before = expected_count[0];
      clear_flags();
      fork
        send('{8'h00, 8'h02, 8'h00}, 0, first_edge);
      join_none
      wait_flag(seen_acknowledge, "core reset at acknowledge: acknowledge");
      core_cycles(delay);
      core_rst_n = 1'b0;
      core_cycles(2);
      core_rst_n = 1'b1;
      next_out_frame(seen, start, found, 4000);
      either = same_bytes(seen, counter_reply(value_before)) | same_bytes(seen, counter_reply(32'd0));
      $display("core reset %0d cycles after acknowledge: the node sent the %s response", delay,
               same_bytes(seen, counter_reply(value_before)) ? "old" : "new");
      check(found & either, $sformatf("core reset %0d cycles after acknowledge: old or new counter value:%s", delay,
            bytes_text(seen)));
      expect_silence(10, "core reset at acknowledge: one response");
    end
    command('{8'h00, 8'h05, 8'h01}, reply(8'h05, 8'h00), "after core resets: set enable");

    // The core clock stops while acknowledge is high, so the node must hold its next request until it is low.
    clear_flags();
    fork
      send('{8'h00, 8'h02, 8'h09}, 0, first_edge);
    join_none
    wait_flag(seen_acknowledge, "paused core: acknowledge");
    core_cycles(1);
    core_paused = 1'b1;
    expect_frame(counter_reply(expected_count[9]), first_edge + 2, 0, "paused core: response sent");
    send('{8'h00, 8'h05, 8'h00}, 0, first_edge);
    ring_cycles(30);
    check((node_request === 1'b0) & (agent_acknowledge === 1'b1), "paused core: next request waits for acknowledge low");
    core_paused = 1'b0;
    expect_frame(reply(8'h05, 8'h00), first_edge + 2, 0, "paused core: next command served");
    expect_silence(5, "paused core");
    check(enable === 1'b0, "paused core: next command acted");
  endtask

  // run
  initial begin
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(5 * ring_period);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #200000;

    test_forwarding();
    test_commands();
    test_rejects();
    test_busy();
    test_wrap();
    test_ring_reset_write();
    test_ring_reset_passing();
    test_ring_reset_read();
    test_core_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "ring unit test failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ring unit test timed out");
  end

endmodule
