// Perham-NPE parser slice, converting ASCII numeric fields to binary64.
// Fields flow from the input stream through the front end, the table lookup, the scaler and round-and-pack into the
// output queue, and escalations go into the exception queue. The ring node on ring_clk hands commands to the ring agent
// on core_clk, which loads the table, drains the exception queue, reads the counters and sets the enable bit.
module npe_slice
  import npe_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic [17:0]  in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [63:0]  out_tdata,
  output logic [17:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int OUTPUT_ENTRIES = 24;

  // Scan chains are stitched by the flow, which connects scan_in and drives scan_out.
  assign scan_out = 8'd0;

  // resets
  logic core_reset;
  logic ring_reset;

  npe_reset_synchronizer u_core_reset (
    .clock(core_clk),
    .reset_pin_n(core_rst_n),
    .reset(core_reset)
  );

  npe_reset_synchronizer u_ring_reset (
    .clock(ring_clk),
    .reset_pin_n(ring_rst_n),
    .reset(ring_reset)
  );

  // input control
  logic enable;
  logic field_accepted;
  logic predict_slot_request;
  logic recirculate_slot_request;
  logic table_slot_request;
  logic result_valid;
  result_t result;
  logic [4:0] output_occupancy;

  npe_input_control #(
    .OUTPUT_ENTRIES(OUTPUT_ENTRIES)
  ) u_input_control (
    .clock(core_clk),
    .reset(core_reset),
    .enable(enable),
    .in_tvalid(in_tvalid),
    .in_last(in_tuser[USER_END]),
    .in_tready(in_tready),
    .field_accepted(field_accepted),
    .result_valid(result_valid),
    .output_occupancy(output_occupancy),
    .predict_slot_request(predict_slot_request),
    .recirculate_slot_request(recirculate_slot_request),
    .table_slot_request(table_slot_request)
  );

  // front end
  logic table_read_valid;
  logic [TABLE_INDEX_BITS-1:0] table_read_index;
  logic ext_escalate_request;
  logic [QUEUE_ENTRY_BITS-1:0] ext_escalate_entry;
  logic ext_escalate_grant;
  reduced_field_t reduced_field;

  npe_front_end u_front_end (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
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

  // table
  logic table_write_request;
  logic [9:0] table_write_index;
  logic [127:0] table_write_data;
  logic table_write_done;
  logic [127:0] table_entry;

  npe_table u_table (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .table_read_valid(table_read_valid),
    .table_read_index(table_read_index),
    .write_request(table_write_request),
    .write_index(table_write_index),
    .write_data(table_write_data),
    .write_done(table_write_done),
    .table_slot_request(table_slot_request),
    .table_entry(table_entry)
  );

  // scaler
  rounding_field_t rounding_field;
  logic second_pass_event;
  logic deadline_event;

  npe_scaler u_scaler (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .reduced_field(reduced_field),
    .table_entry(table_entry),
    .predict_slot_request(predict_slot_request),
    .recirculate_slot_request(recirculate_slot_request),
    .rounding_field(rounding_field),
    .second_pass_event(second_pass_event),
    .deadline_event(deadline_event)
  );

  // round and pack
  logic pack_escalate_request;
  logic [QUEUE_ENTRY_BITS-1:0] pack_escalate_entry;
  logic pack_escalate_grant;

  npe_round_pack u_round_pack (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .field(rounding_field),
    .result_valid(result_valid),
    .result(result),
    .escalate_request(pack_escalate_request),
    .escalate_entry(pack_escalate_entry),
    .escalate_grant(pack_escalate_grant)
  );

  // exception queue
  logic read_head_request;
  logic read_head_done;
  logic remove_head_request;
  logic remove_head_done;
  logic head_empty;
  logic [QUEUE_ENTRY_BITS-1:0] head_entry;
  logic [6:0] queue_occupancy;
  logic entry_written;

  npe_exception_queue u_exception_queue (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .pack_escalate_request(pack_escalate_request),
    .pack_escalate_entry(pack_escalate_entry),
    .pack_escalate_grant(pack_escalate_grant),
    .ext_escalate_request(ext_escalate_request),
    .ext_escalate_entry(ext_escalate_entry),
    .ext_escalate_grant(ext_escalate_grant),
    .read_head_request(read_head_request),
    .read_head_done(read_head_done),
    .remove_head_request(remove_head_request),
    .remove_head_done(remove_head_done),
    .head_empty(head_empty),
    .head_entry(head_entry),
    .occupancy(queue_occupancy),
    .entry_written(entry_written)
  );

  // output queue
  npe_output_queue #(
    .ENTRIES(OUTPUT_ENTRIES)
  ) u_output_queue (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .result_valid(result_valid),
    .result(result),
    .out_tvalid(out_tvalid),
    .out_tdata(out_tdata),
    .out_tuser(out_tuser),
    .out_tready(out_tready),
    .occupancy(output_occupancy)
  );

  // ring node on ring_clk
  logic node_request;
  logic [2:0] held_command;
  logic [9:0] held_index;
  logic [127:0] held_entry;
  logic agent_acknowledge;
  logic [7:0] response_status;
  logic [5:0] response_length;
  logic [255:0] response_payload;

  npe_ring_node u_ring_node (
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

  // ring agent on core_clk
  logic [3:0] counter_number;
  logic [31:0] counter_value;

  npe_ring_agent u_ring_agent (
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
    .write_request(table_write_request),
    .write_index(table_write_index),
    .write_data(table_write_data),
    .write_done(table_write_done),
    .read_head_request(read_head_request),
    .read_head_done(read_head_done),
    .remove_head_request(remove_head_request),
    .remove_head_done(remove_head_done),
    .head_empty(head_empty),
    .head_entry(head_entry),
    .counter_number(counter_number),
    .counter_value(counter_value)
  );

  // counters
  logic [3:0] result_status;

  for (genvar s = 0; s < 4; s++) begin : g_status
    assign result_status[s] = result_valid & (result.status == 2'(s));
  end

  npe_counters u_counters (
    .clock(core_clk),
    .reset(core_reset),
    .scan_enable(scan_en),
    .field_accepted(field_accepted),
    .result_status(result_status),
    .second_pass_event(second_pass_event),
    .deadline_event(deadline_event),
    .entry_written(entry_written),
    .table_written(table_write_done),
    .queue_occupancy(queue_occupancy),
    .counter_number(counter_number),
    .counter_value(counter_value)
  );

endmodule
