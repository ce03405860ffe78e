// Scan shift through the eight chains of the npe_slice netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MAX_CYCLES = 16384;
  localparam int TAIL_CYCLES = 600;
  localparam int MIN_MATCH = 64;
  localparam int RUN_CYCLES = 48;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 3.3;

  // ports
  // Both clocks start high, so that the first event of each is a falling edge at which scan_in is driven.
  logic core_clk = 1'b1;
  logic ring_clk = 1'b1;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [255:0] in_tdata = '0;
  logic [31:0] in_tkeep = '0;
  logic [17:0] in_tuser = '0;
  logic in_tvalid = 1'b0;
  logic in_tready;
  logic [63:0] out_tdata;
  logic [17:0] out_tuser;
  logic out_tvalid;
  logic out_tready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b1;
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

  int expected_length [CHAINS];
  int expected_inverted [CHAINS];
  int cycles;
  bit pattern [CHAINS][MAX_CYCLES];
  bit samples [CHAINS][MAX_CYCLES];
  int core_cycle = 0;
  int ring_cycle = 0;

  // patterns
  // Each chain gets a run of zeros, a run of ones and then its own PRBS23 sequence.
  function automatic void make_patterns();
    logic [22:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 23'h1 + 23'(chain * 7919);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < RUN_CYCLES) begin
          pattern[chain][cycle] = 1'b0;
        end else if (cycle < 2 * RUN_CYCLES) begin
          pattern[chain][cycle] = 1'b1;
        end else begin
          pattern[chain][cycle] = state[22];
          state = {state[21:0], state[22] ^ state[17]};
        end
      end
    end
  endfunction

  // shift
  // scan_in is driven and scan_out sampled at each falling edge, so sample t holds the pattern bit driven at
  // falling edge t - L for a chain of L flops.
  always @(negedge core_clk) begin
    if (core_cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          samples[chain][core_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][core_cycle];
        end
      end
      core_cycle = core_cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < cycles) begin
      samples[RING_CHAIN][ring_cycle] = scan_out[RING_CHAIN];
      scan_in[RING_CHAIN] = pattern[RING_CHAIN][ring_cycle];
      ring_cycle = ring_cycle + 1;
    end
  end

  // The first delay at which every later sample equals the pattern, in either polarity, is the measured length.
  function automatic int measure(input int chain, output int inverted);
    bit match;
    for (int delay = 0; delay <= cycles - MIN_MATCH; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = samples[chain][cycle] == (pattern[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity;
          return delay;
        end
      end
    end
    inverted = 0;
    return -1;
  endfunction

  function automatic string polarity_name(input int inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  initial begin
    int longest;
    int failures;
    int flops;
    int length;
    int inverted;
    string clock;

    longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain])) begin
        $display("SCAN SHIFT FAIL: no +length%0d or +inverted%0d given", chain, chain);
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = longest + TAIL_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: a chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end
    make_patterns();

    // clocks
    fork
      repeat (cycles + 1) begin
        #(HALF_PERIOD_NS) core_clk = 1'b0;
        #(HALF_PERIOD_NS) core_clk = 1'b1;
      end
      begin
        #(RING_OFFSET_NS);
        repeat (cycles + 1) begin
          #(HALF_PERIOD_NS) ring_clk = 1'b0;
          #(HALF_PERIOD_NS) ring_clk = 1'b1;
        end
      end
    join

    // verdict
    failures = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measure(chain, inverted);
      clock = chain == RING_CHAIN ? "ring_clk" : "core_clk";
      if (length < 0) begin
        $display("chain %0d (%s): FAIL, scan_out shows no delayed copy of the pattern within %0d cycles",
                 chain, clock, cycles - MIN_MATCH);
        failures++;
      end else if (length != expected_length[chain] || inverted != expected_inverted[chain]) begin
        $display("chain %0d (%s): FAIL, measured %0d flops %s, expected %0d flops %s", chain, clock, length,
                 polarity_name(inverted), expected_length[chain], polarity_name(expected_inverted[chain]));
        failures++;
      end else begin
        $display("chain %0d (%s): %0d flops, output %s, %0d bits checked, pass", chain, clock, length,
                 polarity_name(inverted), cycles - length);
        flops += length;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
