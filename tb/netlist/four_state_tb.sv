// Four-state check of the npe_slice netlist: no control output is unknown once the resets have taken effect
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 3.3;
  localparam int RESET_SETTLE_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 16;
  localparam int CORE_WINDOW_CYCLES = 500;
  localparam int FIELD_WAIT_CYCLES = 200;
  localparam int TAIL_CYCLES = 100;
  localparam int MAX_REPORTS = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  // Every input is known from time zero. The self-test leaves one reset pin floating instead (+float=core or
  // +float=ring).
  logic core_rst_n_drive = 1'b0;
  logic ring_rst_n_drive = 1'b0;
  logic float_core = 1'b0;
  logic float_ring = 1'b0;
  wire core_rst_n = float_core ? 1'bz : core_rst_n_drive;
  wire ring_rst_n = float_ring ? 1'bz : ring_rst_n_drive;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [17:0] in_tuser = '0;
  logic in_tvalid = 1'b0;
  wire in_tready;
  wire [63:0] out_tdata;
  wire [17:0] out_tuser;
  wire out_tvalid;
  logic out_tready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // checks
  // Outputs are sampled at each falling edge of their clock, from the eighth cycle of the reset to the end of the
  // window. out_tdata and out_tuser are data and are checked only while out_tvalid is high. While scan_en is low,
  // scan_out[N] shows the last flop of chain N, so scan_out[7] is sampled on ring_clk and the others on core_clk.
  localparam int SIGNALS = 14;
  localparam int SCAN_OUT = 6;

  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int failures = 0;
  int checked_core = 0;
  int checked_ring = 0;
  int in_tready_high = 0;
  int ring_out_valid_high = 0;
  int unknown_cycles [SIGNALS];

  function automatic string signal_name(input int signal);
    case (signal)
      0: return "in_tready";
      1: return "out_tvalid";
      2: return "out_tdata";
      3: return "out_tuser";
      4: return "ring_out_valid";
      5: return "ring_out_data";
      default: return $sformatf("scan_out[%0d]", signal - SCAN_OUT);
    endcase
  endfunction

  task automatic check_known(input int signal, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_cycles[signal]++;
      failures++;
      if (unknown_cycles[signal] <= MAX_REPORTS) begin
        $display("ERROR at %0.3f ns: %s is %0h", $realtime, signal_name(signal), value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    core_cycle++;
    if (core_checking) begin
      checked_core++;
      check_known(0, 64'(in_tready));
      check_known(1, 64'(out_tvalid));
      if (out_tvalid === 1'b1) begin
        check_known(2, out_tdata);
        check_known(3, 64'(out_tuser));
      end
      for (int chain = 0; chain < 7; chain++) begin
        check_known(SCAN_OUT + chain, 64'(scan_out[chain]));
      end
      if (in_tready === 1'b1) begin
        in_tready_high++;
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_checking) begin
      checked_ring++;
      check_known(4, 64'(ring_out_valid));
      check_known(5, 64'(ring_out_data));
      check_known(SCAN_OUT + 7, 64'(scan_out[7]));
      if (ring_out_valid === 1'b1) begin
        ring_out_valid_high++;
        $display("note: ring_out_data %h at %0.3f ns", ring_out_data, $realtime);
      end
    end
  end

  // ring frames
  task automatic send_byte(input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_data = data;
    ring_in_valid = 1'b1;
  endtask

  task automatic end_frame();
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
  endtask

  task automatic wait_for_response(input int limit);
    int cycles;
    cycles = 0;
    while (ring_out_valid !== 1'b1 && cycles < limit) begin
      @(negedge ring_clk);
      cycles++;
    end
    while (ring_out_valid === 1'b1) begin
      @(negedge ring_clk);
    end
  endtask

  // stream
  // Random beats are offered while the enable bit is clear, and none may be taken. After that the stream carries
  // one field, "5", whose table entry (q = 0) is written first, because every other entry is unknown.
  localparam logic [15:0] FIELD_TAG = 16'h1234;

  bit offer_beats = 1'b1;
  bit field_offered = 1'b0;
  bit field_accepted = 1'b0;
  bit result_taken = 1'b0;
  int accepted_beats = 0;
  int core_problems = 0;

  always @(negedge core_clk) begin
    if (offer_beats) begin
      in_tvalid = 1'($urandom);
      in_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_tkeep = $urandom;
      in_tuser = 18'($urandom);
    end else if (field_offered && !field_accepted) begin
      in_tvalid = 1'b1;
      in_tdata = 256'h35;
      in_tkeep = 32'h1;
      in_tuser = {1'b1, FIELD_TAG, 1'b1};
    end else begin
      in_tvalid = 1'b0;
    end
    out_tready = 1'($urandom);
  end

  // Both handshakes are read at the rising edge, before the netlist's flops update.
  always @(posedge core_clk) begin
    if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
      accepted_beats++;
      if (field_offered) begin
        field_accepted = 1'b1;
      end else begin
        $display("ERROR at %0.3f ns: a beat was taken before the enable bit was set", $realtime);
        core_problems++;
      end
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      $display("note: result %h, status %0d, tag %h at %0.3f ns", out_tdata, out_tuser[17:16], out_tuser[15:0],
               $realtime);
      result_taken = 1'b1;
    end
  end

  initial begin
    int release_cycle;
    int waited;
    string float_reset;
    float_reset = "";
    void'($value$plusargs("float=%s", float_reset));
    float_core = float_reset == "core";
    float_ring = float_reset == "ring";
    if (float_core || float_ring) begin
      $display("note: %s_rst_n left floating", float_reset);
    end

    // resets
    fork
      begin
        repeat (RESET_SETTLE_CYCLES) @(negedge core_clk);
        core_checking = 1'b1;
        repeat (CORE_RESET_CYCLES - RESET_SETTLE_CYCLES) @(negedge core_clk);
        core_rst_n_drive = 1'b1;
      end
      begin
        repeat (RESET_SETTLE_CYCLES) @(negedge ring_clk);
        ring_checking = 1'b1;
        repeat (RING_RESET_CYCLES - RESET_SETTLE_CYCLES) @(negedge ring_clk);
        ring_rst_n_drive = 1'b1;
      end
    join
    release_cycle = core_cycle;
    $display("note: both resets released at %0.3f ns", $realtime);

    // ring traffic
    // The node ignores bytes until its reset has ended, two ring cycles after the pin, and valid has been low.
    // A frame for the next slice goes first.
    repeat (4) @(negedge ring_clk);
    send_byte(8'h02);
    send_byte(8'hA5);
    send_byte(8'h5A);
    end_frame();
    @(negedge ring_clk);

    // write table entry 342, 5 to the power 0
    send_byte(8'h00);
    send_byte(8'h01);
    send_byte(8'h01);
    send_byte(8'h56);
    send_byte(8'h80);
    repeat (15) send_byte(8'h00);
    end_frame();
    wait_for_response(60);
    @(negedge ring_clk);

    // set enable
    offer_beats = 1'b0;
    send_byte(8'h00);
    send_byte(8'h05);
    send_byte(8'h01);
    end_frame();
    wait_for_response(60);
    @(negedge ring_clk);

    // read counter 0
    send_byte(8'h00);
    send_byte(8'h02);
    send_byte(8'h00);
    end_frame();
    wait_for_response(60);

    // one field
    field_offered = 1'b1;
    waited = 0;
    while (!result_taken && waited < FIELD_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(negedge core_clk);
    while (core_cycle < release_cycle + CORE_WINDOW_CYCLES) begin
      @(negedge core_clk);
    end

    // verdict
    // The window must see in_tready, out_tvalid and ring_out_valid high, or the check would cover idle outputs.
    $display("note: %0d core cycles and %0d ring cycles checked, in_tready high in %0d, ring_out_valid high in %0d",
             checked_core, checked_ring, in_tready_high, ring_out_valid_high);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_cycles[signal] > 0) begin
        $display("unknown: %s in %0d sampled cycles", signal_name(signal), unknown_cycles[signal]);
      end
    end
    if (in_tready_high == 0) begin
      $display("ERROR: in_tready never rose, so the enable command did not come through");
      core_problems++;
    end
    if (!field_accepted || !result_taken) begin
      $display("ERROR: the field was %s", field_accepted ? "taken but gave no result" : "never taken");
      core_problems++;
    end
    if (ring_out_valid_high == 0) begin
      $display("ERROR: ring_out_valid never rose");
      core_problems++;
    end
    if (failures == 0 && core_problems == 0) begin
      $display("FOUR STATE PASS: %0d core cycles and %0d ring cycles", checked_core, checked_ring);
    end else begin
      $display("FOUR STATE FAIL: %0d unknown samples, %0d other errors", failures, core_problems);
    end
    $finish;
  end

endmodule
