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
  // The flop loaded at edge e decides the acceptance at edge e+1, so the sum of the output queue's occupancy and the
  // fields in flight, with the field accepted at edge e, must stay at most OUTPUT_ENTRIES - 1. A result then never
  // finds the queue full whatever out_tready does. With out_tready high a result leaves at most 21 edges after its
  // last beat, so the sum is at most 21 and in_tready stays high at one field per cycle.
  logic [5:0] committed;
  logic credit_ok;

  assign committed = 6'(output_occupancy) + 6'(in_flight);
  assign credit_ok = last_accepted ? (committed <= 6'(OUTPUT_ENTRIES - 2)) : (committed <= 6'(OUTPUT_ENTRIES - 1));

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
  // A slot requested in this cycle is owed from this edge on, so only the slots owed before it can be repaid here.
  logic [4:0] owed;
  logic [1:0] requested;
  logic repay;
  logic [4:0] owed_after;
  logic slots_clear;

  assign requested = 2'(recirculate_slot_request) + 2'(table_slot_request);
  assign repay = (owed != 5'd0) & ~last_accepted & ~prediction_hole;
  assign owed_after = owed - 5'(repay) + 5'(requested);
  assign slots_clear = ((owed == 5'd0) | ((owed == 5'd1) & repay)) & (requested == 2'd0);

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
