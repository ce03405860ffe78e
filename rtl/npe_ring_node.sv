// Register ring node on ring_clk.
// Every byte passes one register on its way to ring_out: a frame for a later slice is forwarded with its hop count
// decremented, a response passes unchanged, and a frame with hop count zero is taken into the held command registers.
// We check a taken frame here and hand a valid command to the core by a four-phase request and acknowledge, then send
// the response, or our own reject, as one frame as soon as ring_out carries no forwarded frame.
module npe_ring_node (
  input  logic         ring_clock,
  input  logic         ring_reset,
  input  logic         scan_enable,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  output logic         node_request,
  output logic [2:0]   held_command,
  output logic [9:0]   held_index,
  output logic [127:0] held_entry,
  input  logic         agent_acknowledge,
  input  logic [7:0]   response_status,
  input  logic [5:0]   response_length,
  input  logic [255:0] response_payload
);

  localparam logic [7:0] HOP_HERE = 8'h00;
  localparam logic [7:0] HOP_RESPONSE = 8'hFF;

  localparam logic [7:0] COMMAND_WRITE_TABLE = 8'h01;
  localparam logic [7:0] COMMAND_READ_COUNTER = 8'h02;
  localparam logic [7:0] COMMAND_READ_HEAD = 8'h03;
  localparam logic [7:0] COMMAND_REMOVE_HEAD = 8'h04;
  localparam logic [7:0] COMMAND_SET_ENABLE = 8'h05;

  localparam logic [7:0] STATUS_REJECTED = 8'h02;
  localparam logic [15:0] LAST_INDEX = 16'd650;
  localparam logic [7:0] LAST_COUNTER = 8'd9;

  // A frame for this slice is at most 20 bytes, so the count stops at 21 and any longer frame reads as 21.
  localparam logic [4:0] LONG_FRAME = 5'd21;

  typedef enum logic [1:0] {
    RECEIVE_SKIP,
    RECEIVE_IDLE,
    RECEIVE_FORWARD,
    RECEIVE_TAKE
  } receive_state_t;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_WAIT,
    NODE_READY,
    NODE_REPLY,
    NODE_GAP
  } node_state_t;

  receive_state_t receive_state;
  node_state_t node_state;

  logic acknowledge_seen;
  logic [4:0] frame_length;
  logic [7:0] command_byte;
  logic [15:0] index_word;
  logic [7:0] reply_status;
  logic [5:0] reply_length;
  logic [255:0] reply_payload;
  logic [5:0] reply_position;

  // acknowledge from the core
  npe_synchronizer acknowledge_synchronizer (
    .clock(ring_clock),
    .reset(ring_reset),
    .data_in(agent_acknowledge),
    .data_out(acknowledge_seen)
  );

  // byte decisions
  logic frame_start;
  logic replying;
  logic take_frame;
  logic forward_start;
  logic forward_byte;
  logic take_byte;
  logic frame_end;
  logic reply_start;
  logic reply_byte;
  logic reply_last;

  assign frame_start = (receive_state == RECEIVE_IDLE) & ring_in_valid;
  assign replying = (node_state == NODE_READY) | (node_state == NODE_REPLY) | (node_state == NODE_GAP);
  assign take_frame = frame_start & (ring_in_data == HOP_HERE) & (node_state == NODE_IDLE);
  assign forward_start = frame_start & (ring_in_data != HOP_HERE) & ~replying;
  assign forward_byte = forward_start | ((receive_state == RECEIVE_FORWARD) & ring_in_valid);
  assign take_byte = (receive_state == RECEIVE_TAKE) & ring_in_valid;
  assign frame_end = (receive_state == RECEIVE_TAKE) & ~ring_in_valid;
  assign reply_start = (node_state == NODE_READY) & (receive_state != RECEIVE_FORWARD);
  assign reply_byte = reply_start | (node_state == NODE_REPLY);
  assign reply_last = reply_position == (reply_length + 6'd2);

  // receive state
  // A frame that starts while a response goes out, or one for this slice while a command is open, is skipped whole.
  // In reset the state follows ring_in_valid, so that only a frame still passing at the reset's last edge is skipped.
  always_ff @(posedge ring_clock) begin
    if (ring_reset & ring_in_valid) begin
      receive_state <= RECEIVE_SKIP;
    end else if (~ring_in_valid) begin
      receive_state <= RECEIVE_IDLE;
    end else if (take_frame) begin
      receive_state <= RECEIVE_TAKE;
    end else if (forward_start) begin
      receive_state <= RECEIVE_FORWARD;
    end else if (frame_start) begin
      receive_state <= RECEIVE_SKIP;
    end
  end

  // frame length
  always_ff @(posedge ring_clock) begin
    if (take_frame) begin
      frame_length <= 5'd1;
    end else if (take_byte & (frame_length != LONG_FRAME)) begin
      frame_length <= frame_length + 5'd1;
    end
  end

  // command byte
  // The hop byte of a taken frame is zero, so loading it clears the command of a frame that ends after one byte.
  logic command_clock;

  npe_clock_gate command_gate (
    .clock(ring_clock),
    .enable(take_frame | (take_byte & (frame_length == 5'd1))),
    .scan_enable(scan_enable),
    .gated_clock(command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_byte <= ring_in_data;
  end

  // held arguments
  // Bytes 2 to 19 shift through index_word and held_entry, so the argument of a three-byte command ends up in
  // held_entry[7:0] and a table write leaves its index in index_word and its entry in held_entry.
  logic argument_clock;

  npe_clock_gate argument_gate (
    .clock(ring_clock),
    .enable(take_byte & (frame_length >= 5'd2) & (frame_length <= 5'd19)),
    .scan_enable(scan_enable),
    .gated_clock(argument_clock)
  );

  always_ff @(posedge argument_clock) begin
    index_word <= {index_word[7:0], held_entry[127:120]};
    held_entry <= {held_entry[119:0], ring_in_data};
  end

  assign held_command = command_byte[2:0];
  assign held_index = index_word[9:0];

  // frame check
  logic command_valid;

  always_comb begin
    case (command_byte)
      COMMAND_WRITE_TABLE: command_valid = (frame_length == 5'd20) & (index_word <= LAST_INDEX);
      COMMAND_READ_COUNTER: command_valid = (frame_length == 5'd3) & (held_entry[7:0] <= LAST_COUNTER);
      COMMAND_READ_HEAD: command_valid = frame_length == 5'd2;
      COMMAND_REMOVE_HEAD: command_valid = frame_length == 5'd2;
      COMMAND_SET_ENABLE: command_valid = frame_length == 5'd3;
      default: command_valid = 1'b0;
    endcase
  end

  // command state and request
  logic copy_response;
  logic reject;

  assign copy_response = (node_state == NODE_WAIT) & node_request & acknowledge_seen;
  assign reject = frame_end & ~command_valid;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      node_state <= NODE_IDLE;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (frame_end & command_valid) begin
            node_state <= NODE_WAIT;
          end else if (frame_end) begin
            node_state <= NODE_READY;
          end
        end
        NODE_WAIT: begin
          if (copy_response) begin
            node_state <= NODE_READY;
          end
        end
        NODE_READY: begin
          if (reply_start) begin
            node_state <= NODE_REPLY;
          end
        end
        NODE_REPLY: begin
          if (reply_last) begin
            node_state <= NODE_GAP;
          end
        end
        default: begin
          node_state <= NODE_IDLE;
        end
      endcase
    end
  end

  // The request rises only once the acknowledge of the previous command has been seen low, also after a ring reset.
  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      node_request <= 1'b0;
    end else if ((node_state == NODE_WAIT) & ~node_request & ~acknowledge_seen) begin
      node_request <= 1'b1;
    end else if (copy_response) begin
      node_request <= 1'b0;
    end
  end

  // reply header
  logic header_clock;

  npe_clock_gate header_gate (
    .clock(ring_clock),
    .enable(copy_response | reject),
    .scan_enable(scan_enable),
    .gated_clock(header_clock)
  );

  always_ff @(posedge header_clock) begin
    reply_status <= copy_response ? response_status : STATUS_REJECTED;
    reply_length <= copy_response ? response_length : 6'd0;
  end

  // reply payload
  logic payload_shift;
  logic payload_clock;

  assign payload_shift = (node_state == NODE_REPLY) & (reply_position >= 6'd3);

  npe_clock_gate payload_gate (
    .clock(ring_clock),
    .enable(copy_response | payload_shift),
    .scan_enable(scan_enable),
    .gated_clock(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    reply_payload <= copy_response ? response_payload : {reply_payload[247:0], 8'h00};
  end

  // reply position
  always_ff @(posedge ring_clock) begin
    if (reply_start) begin
      reply_position <= 6'd1;
    end else if (node_state == NODE_REPLY) begin
      reply_position <= reply_position + 6'd1;
    end
  end

  // ring output
  logic [7:0] next_data;
  logic out_clock;

  always_comb begin
    if (reply_start) begin
      next_data = HOP_RESPONSE;
    end else if (node_state == NODE_REPLY) begin
      case (reply_position)
        6'd1: next_data = command_byte;
        6'd2: next_data = reply_status;
        default: next_data = reply_payload[255:248];
      endcase
    end else if ((receive_state == RECEIVE_IDLE) & (ring_in_data != HOP_RESPONSE)) begin
      next_data = ring_in_data - 8'd1;
    end else begin
      next_data = ring_in_data;
    end
  end

  npe_clock_gate out_gate (
    .clock(ring_clock),
    .enable(forward_byte | reply_byte | ring_reset),
    .scan_enable(scan_enable),
    .gated_clock(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (ring_reset) begin
      ring_out_data <= 8'h00;
    end else begin
      ring_out_data <= next_data;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward_byte | reply_byte;
    end
  end

endmodule
