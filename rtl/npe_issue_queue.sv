// Issue queue in front of the multiplier. Fields that find the issue register taken
// wait here in arrival order, each with its own wait count (the wait it would have if
// issued at the next edge). Because at most one field arrives per edge and the oldest is
// never held past a wait of 8, the counts in the queue are distinct values from 1 to 8,
// so 8 entries are enough.
module npe_issue_queue #(
  parameter int META_BITS = 38,
  parameter int OPERAND_BITS = 192
) (
  input  logic clock,
  input  logic reset,
  input  logic scan_enable,
  input  logic write_enable,
  input  logic [META_BITS-1:0] write_meta,
  input  logic write_operands_enable,
  input  logic [OPERAND_BITS-1:0] write_operands,
  output logic [2:0] write_slot,
  input  logic pop,
  input  logic mark_enable,
  input  logic [2:0] mark_slot,
  output logic mark_held,
  output logic head_valid,
  output logic [META_BITS-1:0] head_meta,
  output logic [OPERAND_BITS-1:0] head_operands,
  output logic head_predicted,
  output logic head_wait_ok
);

  localparam int ENTRIES = 8;
  localparam logic [3:0] RECIRCULATE_WAIT_LIMIT = 4'd4;

  logic [ENTRIES-1:0] entry_valid;
  logic [2:0] head;
  logic [2:0] tail;
  logic [META_BITS-1:0] meta [ENTRIES];
  logic [OPERAND_BITS-1:0] operands [ENTRIES];
  logic [3:0] waited [ENTRIES];
  logic [ENTRIES-1:0] predicted;

  assign write_slot = tail;

  // pointers and valid bits
  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      entry_valid <= '0;
    end else begin
      if (write_enable) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      for (int k = 0; k < ENTRIES; k++) begin
        if (write_enable && tail == 3'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (pop && head == 3'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  // wait counts and prediction marks
  logic status_clock;

  npe_clock_gate u_status_gate (
    .clock(clock),
    .enable(head_valid | write_enable),
    .scan_enable(scan_enable),
    .gated_clock(status_clock)
  );

  always_ff @(posedge status_clock) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (write_enable && tail == 3'(k)) begin
        waited[k] <= 4'd1;
        predicted[k] <= 1'b0;
      end else begin
        if (entry_valid[k]) begin
          waited[k] <= waited[k] + 4'd1;
        end
        if (mark_enable && mark_slot == 3'(k)) begin
          predicted[k] <= 1'b1;
        end
      end
    end
  end

  // entry storage, operands only for fields that use the multiplier
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic write_here;
    logic meta_clock;
    logic operand_clock;
    logic [META_BITS-1:0] stored_meta;
    logic [OPERAND_BITS-1:0] stored_operands;

    assign write_here = write_enable && tail == 3'(k);

    npe_clock_gate u_meta_gate (
      .clock(clock),
      .enable(write_here),
      .scan_enable(scan_enable),
      .gated_clock(meta_clock)
    );

    npe_clock_gate u_operand_gate (
      .clock(clock),
      .enable(write_here & write_operands_enable),
      .scan_enable(scan_enable),
      .gated_clock(operand_clock)
    );

    always_ff @(posedge meta_clock) begin
      stored_meta <= write_meta;
    end

    always_ff @(posedge operand_clock) begin
      stored_operands <= write_operands;
    end

    assign meta[k] = stored_meta;
    assign operands[k] = stored_operands;
  end

  // head
  assign head_valid = |entry_valid;
  assign head_meta = meta[head];
  assign head_operands = operands[head];
  assign head_wait_ok = waited[head] <= RECIRCULATE_WAIT_LIMIT;

  // A mark arriving in this cycle for the head reaches the issue register directly.
  assign head_predicted = predicted[head] | (mark_enable && mark_slot == head);

  // A marked field is written one edge before its mark arrives, so its slot is not yet
  // written again and a clear valid bit means it was issued at that edge.
  assign mark_held = entry_valid[mark_slot];

endmodule
