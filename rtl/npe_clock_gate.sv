// Clock gate wrapper around the kit's integrated clock gate
module npe_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clock),
    .ENA(enable),
    .SE(scan_enable),
    .GCLK(gated_clock)
  );

endmodule
