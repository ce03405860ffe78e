// Output queue of results, first in first out, in flops.
// Every result is written into the entry array, and the output register holds a copy of the head, so a result that
// finds the queue empty is on out_tvalid at the edge that writes it. out_tready reaches only the output register's
// clock gate, the valid flop and the read pointer. The input control keeps the queue from overflowing.
module npe_output_queue
  import npe_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         result_valid,
  input  result_t      result,
  output logic         out_tvalid,
  output logic [63:0]  out_tdata,
  output logic [17:0]  out_tuser,
  input  logic         out_tready,
  output logic [4:0]   occupancy
);

  // pointers with a lap bit each
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic write_lap;
  logic read_lap;
  logic [4:0] write_next;
  logic [4:0] read_next;
  logic advance;
  logic valid;

  assign write_next = (write_pointer == 5'(ENTRIES - 1)) ? 5'd0 : write_pointer + 5'd1;
  assign read_next = (read_pointer == 5'(ENTRIES - 1)) ? 5'd0 : read_pointer + 5'd1;
  assign advance = out_tvalid & out_tready;

  // The flop alone would stay high for the first cycle of a reset, so the reset also masks the port.
  assign out_tvalid = valid & ~reset;
  assign occupancy = (write_lap == read_lap) ? write_pointer - read_pointer : 5'(ENTRIES) + write_pointer - read_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 5'd0;
      write_lap <= 1'b0;
    end else if (result_valid) begin
      write_pointer <= write_next;
      write_lap <= write_lap ^ (write_next == 5'd0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= 5'd0;
      read_lap <= 1'b0;
    end else if (advance) begin
      read_pointer <= read_next;
      read_lap <= read_lap ^ (read_next == 5'd0);
    end
  end

  // entry array
  result_t entry [ENTRIES];

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic entry_clock;
    result_t entry_result;

    npe_clock_gate u_entry_gate (
      .clock(clock),
      .enable(result_valid & (write_pointer == 5'(k))),
      .scan_enable(scan_enable),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_result <= result;
    end

    assign entry[k] = entry_result;
  end

  // output register
  // With two or more results stored the next head comes from the array, otherwise it can only be the incoming result.
  // The choice depends on the occupancy alone, so out_tready reaches only the load enable.
  logic more_than_one;
  logic output_load;
  logic output_clock;
  result_t output_next;
  result_t output_result;

  assign more_than_one = occupancy > 5'd1;
  assign output_load = (result_valid & ~valid) | (advance & (more_than_one | result_valid));
  assign output_next = more_than_one ? entry[read_next] : result;

  npe_clock_gate u_output_gate (
    .clock(clock),
    .enable(output_load),
    .scan_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    output_result <= output_next;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= result_valid | more_than_one | (valid & ~out_tready);
    end
  end

  assign out_tdata = output_result.data;
  assign out_tuser = {output_result.status, output_result.tag};

endmodule
