// Exception queue of 64 entries in one SRAM, with a 4-place write buffer in front of its single port.
// An escalation is granted only if an entry can be reserved and a buffer place is free at the edge that stores it, so
// a granted field always gets its entry. PACK is served before EXT in one cycle because its field is older. The buffer
// drains into the SRAM one entry per cycle in grant order, and a ring read of the head takes the port only when the
// buffer is empty. Reading never removes. A separate remove advances the head.
module npe_exception_queue
  import npe_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         pack_escalate_request,
  input  logic [255:0] pack_escalate_entry,
  output logic         pack_escalate_grant,
  input  logic         ext_escalate_request,
  input  logic [255:0] ext_escalate_entry,
  output logic         ext_escalate_grant,
  input  logic         read_head_request,
  output logic         read_head_done,
  input  logic         remove_head_request,
  output logic         remove_head_done,
  output logic         head_empty,
  output logic [255:0] head_entry,
  output logic [6:0]   occupancy,
  output logic         entry_written
);

  localparam int BUFFER_PLACES = 4;

  logic [2:0] buffer_count;
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [6:0] stored_count;
  logic [5:0] queue_head;
  logic [5:0] queue_tail;

  // grants
  // The head of the buffer is written to the SRAM in this cycle whenever the buffer holds one, so its place counts as
  // free at the edge that stores a new entry.
  logic buffer_drain;
  logic [2:0] buffer_free;
  logic [6:0] queue_free;

  assign buffer_drain = buffer_count != 3'd0;
  assign buffer_free = 3'(BUFFER_PLACES) - buffer_count + 3'(buffer_drain);
  assign queue_free = 7'(QUEUE_ENTRIES) - stored_count - 7'(buffer_count);

  assign pack_escalate_grant = pack_escalate_request & (queue_free != 7'd0) & (buffer_free != 3'd0);
  assign ext_escalate_grant = ext_escalate_request & (queue_free > 7'(pack_escalate_grant)) & (buffer_free > 3'(pack_escalate_grant));

  // write buffer
  logic [1:0] ext_place;
  logic [255:0] buffer_entry [BUFFER_PLACES];

  assign ext_place = buffer_write + 2'(pack_escalate_grant);

  for (genvar k = 0; k < BUFFER_PLACES; k++) begin : g_place
    logic take_pack;
    logic take_ext;
    logic place_clock;
    logic [255:0] place_entry;

    assign take_pack = pack_escalate_grant & (buffer_write == 2'(k));
    assign take_ext = ext_escalate_grant & (ext_place == 2'(k));

    npe_clock_gate u_place_gate (
      .clock(clock),
      .enable(take_pack | take_ext),
      .scan_enable(scan_enable),
      .gated_clock(place_clock)
    );

    always_ff @(posedge place_clock) begin
      place_entry <= take_pack ? pack_escalate_entry : ext_escalate_entry;
    end

    assign buffer_entry[k] = place_entry;
  end

  // ring commands
  logic read_pending;
  logic read_finish;
  logic read_from_sram;
  logic queue_empty;
  logic remove_now;

  assign queue_empty = stored_count == 7'd0;
  assign read_finish = read_pending & ~buffer_drain;
  assign read_from_sram = read_finish & ~queue_empty;
  assign remove_now = remove_head_request & ~queue_empty;

  // SRAM port, buffer first
  // head_entry is the macro output itself, valid in the cycle of read_head_done only.
  logic sram_enable;
  logic [5:0] sram_address;

  assign sram_enable = buffer_drain | read_from_sram;
  assign sram_address = buffer_drain ? queue_tail : queue_head;

  npe_sram_64x256 u_sram (
    .clock(clock),
    .chip_enable(sram_enable),
    .write_enable(buffer_drain),
    .address(sram_address),
    .write_data(buffer_entry[buffer_read]),
    .read_data(head_entry)
  );

  // pointers and counts
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_count <= 3'd0;
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      stored_count <= 7'd0;
      queue_head <= 6'd0;
      queue_tail <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 3'(pack_escalate_grant) + 3'(ext_escalate_grant) - 3'(buffer_drain);
      buffer_write <= buffer_write + 2'(pack_escalate_grant) + 2'(ext_escalate_grant);
      buffer_read <= buffer_read + 2'(buffer_drain);
      stored_count <= stored_count + 7'(buffer_drain) - 7'(remove_now);
      queue_tail <= queue_tail + 6'(buffer_drain);
      queue_head <= queue_head + 6'(remove_now);
      read_pending <= read_head_request | (read_pending & ~read_finish);
    end
  end

  // answers
  always_ff @(posedge clock) begin
    if (reset) begin
      read_head_done <= 1'b0;
      remove_head_done <= 1'b0;
      head_empty <= 1'b0;
      entry_written <= 1'b0;
    end else begin
      read_head_done <= read_finish;
      remove_head_done <= remove_head_request;
      if (read_finish | remove_head_request) begin
        head_empty <= queue_empty;
      end
      entry_written <= buffer_drain;
    end
  end

  assign occupancy = stored_count;

endmodule
