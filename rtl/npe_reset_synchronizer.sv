// Reset synchronizer: an active-low pin in, an active-high synchronous reset out
module npe_reset_synchronizer (
  input  logic clock,
  input  logic reset_pin_n,
  output logic reset
);

  // Scan flops have no asynchronous reset, so the pin is sampled like any
  // other asynchronous input and the reset asserts two cycles late.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock) begin
    first_stage <= ~reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage;

endmodule
