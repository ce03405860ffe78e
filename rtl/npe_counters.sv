// Event counters of the register ring, each behind a clock gate opened by its own event
module npe_counters (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_enable,

  input  logic        field_accepted,
  input  logic [3:0]  result_status,
  input  logic        second_pass_event,
  input  logic        deadline_event,
  input  logic        entry_written,
  input  logic        table_written,
  input  logic [6:0]  queue_occupancy,

  input  logic [3:0]  counter_number,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 10;
  localparam int OCCUPANCY_NUMBER = 8;
  localparam int EVENTS = COUNTERS - 1;

  // event registers
  // We register the pulses on arrival, so a pulse from across the strip drives a flop and not a clock gate enable.
  // Counter numbers above the occupancy use the event one below their number.
  logic [EVENTS-1:0] event_input;
  logic [EVENTS-1:0] event_seen;

  assign event_input = {table_written, entry_written, deadline_event, second_pass_event, result_status, field_accepted};

  always_ff @(posedge clock) begin
    if (reset) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_input;
    end
  end

  // counters
  logic [31:0] counter_values [COUNTERS];

  for (genvar number = 0; number < COUNTERS; number++) begin : counter_bank
    if (number == OCCUPANCY_NUMBER) begin : occupancy
      assign counter_values[number] = {25'd0, queue_occupancy};
    end else begin : counter
      logic count_clock;
      logic [31:0] count;

      npe_clock_gate count_gate (
        .clock(clock),
        .enable(event_seen[number < OCCUPANCY_NUMBER ? number : number - 1] | reset),
        .scan_enable(scan_enable),
        .gated_clock(count_clock)
      );

      always_ff @(posedge count_clock) begin
        if (reset) begin
          count <= 32'd0;
        end else begin
          count <= count + 32'd1;
        end
      end

      assign counter_values[number] = count;
    end
  end

  // read port
  always_comb begin
    if (counter_number < 4'(COUNTERS)) begin
      counter_value = counter_values[counter_number];
    end else begin
      counter_value = 32'd0;
    end
  end

endmodule
