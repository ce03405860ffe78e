// in_tready of the input stream.
// in_tready is a flop that is set when the enable bit is on, the output queue can take a result for every field that
// may be in flight by the time the flop could fall, and no multiplier or table slot is owed. A predicted exact fraction
// clears the flop at once, so its own hole always follows eight edges after its last beat. Other slots are owed and
// repaid by every later edge at which no last beat is accepted, so gaps in the traffic repay them.
module npe_input_control #(
  parameter int OUTPUT_ENTRIES = 24
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       enable,
  input  logic       in_tvalid,
  input  logic       in_last,
  output logic       in_tready,
  output logic       field_accepted,
  input  logic       result_valid,
  input  logic [4:0] output_occupancy,
  input  logic       predict_slot_request,
  input  logic       recirculate_slot_request,
  input  logic       table_slot_request
);

  logic ready;
  logic last_accepted;

  // The flop alone would stay high for the first cycle of a reset, so the reset also masks the port.
  assign in_tready = ready & ~reset;
  assign last_accepted = in_tvalid & in_tready & in_last;
  assign field_accepted = last_accepted;

  // fields in flight
  logic [4:0] in_flight;

  always_ff @(posedge clock) begin
    if (reset) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + 5'(last_accepted) - 5'(result_valid);
    end
  end

  // output queue credit
  // The value computed in cycle e is loaded at edge e+1 and decides the acceptance at edge e+2, while the present
  // value of the flop still allows one at edge e+1. Two more fields can therefore join the sum of the output queue's
  // occupancy and the fields in flight, so in_tready is set only while that sum is at most OUTPUT_ENTRIES - 2, and a
  // result never finds the queue full whatever out_tready does. With out_tready high a result is written at most 20
  // edges after its last beat and leaves at the next edge, so only fields accepted at edges e-20 to e are counted at
  // edge e. That is at most 21, and 21 + 2 <= 24 keeps in_tready high at one field per cycle.
  localparam int CREDIT_MARGIN = 2;

  logic [5:0] committed;
  logic credit_ok;

  assign committed = 6'(output_occupancy) + 6'(in_flight);
  assign credit_ok = committed <= 6'(OUTPUT_ENTRIES - CREDIT_MARGIN);

  // prediction holes
  // An idle edge must not stand in for a prediction's hole: its empty slot can reach the multiplier while nobody
  // waits, and the slot that the second pass took is then repaid too late for the deadline rule.
  logic prediction_hole;

  always_ff @(posedge clock) begin
    if (reset) begin
      prediction_hole <= 1'b0;
    end else begin
      prediction_hole <= predict_slot_request;
    end
  end

  // owed slots
  logic [4:0] owed;
  logic [4:0] owed_total;
  logic repay;
  logic [4:0] owed_after;
  logic slots_clear;

  assign owed_total = owed + 5'(recirculate_slot_request) + 5'(table_slot_request);
  assign repay = (owed_total != 5'd0) & ~last_accepted & ~prediction_hole;
  assign owed_after = owed_total - 5'(repay);
  assign slots_clear = (owed_total == 5'd0) | ((owed_total == 5'd1) & repay);

  always_ff @(posedge clock) begin
    if (reset) begin
      owed <= 5'd0;
    end else begin
      owed <= owed_after;
    end
  end

  // ready flop
  always_ff @(posedge clock) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= enable & credit_ok & slots_clear & ~predict_slot_request;
    end
  end

endmodule
