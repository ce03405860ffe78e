// Core side of the register ring.
// The agent synchronises the node's request, copies the held command in the first cycle it sees the request, and
// carries it out against the table, the exception queue, the counters or the enable bit. It then holds the response
// and raises acknowledge, and drops acknowledge once the request is seen low. A command whose request fell while it
// was being served is still completed, but it is not acknowledged.
module npe_ring_agent (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic         node_request,
  input  logic [2:0]   held_command,
  input  logic [9:0]   held_index,
  input  logic [127:0] held_entry,
  output logic         agent_acknowledge,
  output logic [7:0]   response_status,
  output logic [5:0]   response_length,
  output logic [255:0] response_payload,

  output logic         enable,

  output logic         write_request,
  output logic [9:0]   write_index,
  output logic [127:0] write_data,
  input  logic         write_done,

  output logic         read_head_request,
  input  logic         read_head_done,
  output logic         remove_head_request,
  input  logic         remove_head_done,
  input  logic         head_empty,
  input  logic [255:0] head_entry,

  output logic [3:0]   counter_number,
  input  logic [31:0]  counter_value
);

  localparam logic [2:0] COMMAND_WRITE_TABLE = 3'd1;
  localparam logic [2:0] COMMAND_READ_COUNTER = 3'd2;
  localparam logic [2:0] COMMAND_READ_HEAD = 3'd3;
  localparam logic [2:0] COMMAND_REMOVE_HEAD = 3'd4;
  localparam logic [2:0] COMMAND_SET_ENABLE = 3'd5;

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_EMPTY = 8'h01;

  localparam logic [5:0] LENGTH_COUNTER = 6'd4;
  localparam logic [5:0] LENGTH_ENTRY = 6'd32;

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_ISSUE,
    AGENT_WAIT,
    AGENT_ACKNOWLEDGE
  } agent_state_t;

  agent_state_t agent_state;

  logic request_seen;
  logic request_lost;
  logic [5:0] settle_count;
  logic [2:0] copied_command;
  logic [9:0] copied_index;
  logic [127:0] copied_entry;

  // request from the node
  npe_synchronizer request_synchronizer (
    .clock(clock),
    .reset(reset),
    .data_in(node_request),
    .data_out(request_seen)
  );

  // settle time after reset
  // A core reset can cut an acknowledge short while the node is still copying the response. We serve no request for
  // 63 cycles after the reset (74 ns, where the node needs at most three ring periods), so the response registers
  // stay put until that copy is done.
  logic settled;

  assign settled = &settle_count;

  always_ff @(posedge clock) begin
    if (reset) begin
      settle_count <= 6'd0;
    end else if (~settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // command copy
  logic copy_request;
  logic copy_clock;

  assign copy_request = (agent_state == AGENT_IDLE) & request_seen & settled;

  npe_clock_gate copy_gate (
    .clock(clock),
    .enable(copy_request),
    .scan_enable(scan_enable),
    .gated_clock(copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copied_command <= held_command;
    copied_index <= held_index;
    copied_entry <= held_entry;
  end

  assign write_index = copied_index;
  assign write_data = copied_entry;
  assign counter_number = copied_entry[3:0];

  // action
  logic immediate;
  logic action_done;
  logic respond;

  assign immediate = (copied_command == COMMAND_READ_COUNTER) | (copied_command == COMMAND_SET_ENABLE);
  assign action_done = ((agent_state == AGENT_ISSUE) & immediate)
                     | ((agent_state == AGENT_WAIT) & (write_done | read_head_done | remove_head_done));
  assign respond = request_seen & ~request_lost;

  always_ff @(posedge clock) begin
    if (reset) begin
      agent_state <= AGENT_IDLE;
    end else begin
      case (agent_state)
        AGENT_IDLE: begin
          if (copy_request) begin
            agent_state <= AGENT_ISSUE;
          end
        end
        AGENT_ISSUE: begin
          if (action_done & respond) begin
            agent_state <= AGENT_ACKNOWLEDGE;
          end else if (action_done) begin
            agent_state <= AGENT_IDLE;
          end else begin
            agent_state <= AGENT_WAIT;
          end
        end
        AGENT_WAIT: begin
          if (action_done & respond) begin
            agent_state <= AGENT_ACKNOWLEDGE;
          end else if (action_done) begin
            agent_state <= AGENT_IDLE;
          end
        end
        default: begin
          if (~request_seen) begin
            agent_state <= AGENT_IDLE;
          end
        end
      endcase
    end
  end

  // A request that falls and rises again during an action belongs to a new command, so the fall is remembered.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_lost <= 1'b0;
    end else if (copy_request) begin
      request_lost <= 1'b0;
    end else if (~request_seen) begin
      request_lost <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      agent_acknowledge <= 1'b0;
    end else if (action_done & respond) begin
      agent_acknowledge <= 1'b1;
    end else if ((agent_state == AGENT_ACKNOWLEDGE) & ~request_seen) begin
      agent_acknowledge <= 1'b0;
    end
  end

  // requests to the table and the queue
  logic issue;

  assign issue = agent_state == AGENT_ISSUE;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_request <= 1'b0;
      read_head_request <= 1'b0;
      remove_head_request <= 1'b0;
    end else begin
      write_request <= issue & (copied_command == COMMAND_WRITE_TABLE);
      read_head_request <= issue & (copied_command == COMMAND_READ_HEAD);
      remove_head_request <= issue & (copied_command == COMMAND_REMOVE_HEAD);
    end
  end

  // enable bit
  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (issue & (copied_command == COMMAND_SET_ENABLE)) begin
      enable <= copied_entry[0];
    end
  end

  // response header
  logic found_empty;
  logic header_clock;

  assign found_empty = head_empty & ((copied_command == COMMAND_READ_HEAD) | (copied_command == COMMAND_REMOVE_HEAD));

  npe_clock_gate header_gate (
    .clock(clock),
    .enable(action_done),
    .scan_enable(scan_enable),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    response_status <= found_empty ? STATUS_EMPTY : STATUS_DONE;
    if (copied_command == COMMAND_READ_COUNTER) begin
      response_length <= LENGTH_COUNTER;
    end else if ((copied_command == COMMAND_READ_HEAD) & ~head_empty) begin
      response_length <= LENGTH_ENTRY;
    end else begin
      response_length <= 6'd0;
    end
  end

  // response payload
  // A counter value goes into the top four bytes, which the node sends first.
  logic counter_capture;
  logic entry_capture;
  logic payload_clock;

  assign counter_capture = issue & (copied_command == COMMAND_READ_COUNTER);
  assign entry_capture = (agent_state == AGENT_WAIT) & read_head_done & ~head_empty;

  npe_clock_gate payload_gate (
    .clock(clock),
    .enable(counter_capture | entry_capture),
    .scan_enable(scan_enable),
    .gated_clock(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    response_payload[255:224] <= counter_capture ? counter_value : head_entry[255:224];
    response_payload[223:0] <= head_entry[223:0];
  end

endmodule
