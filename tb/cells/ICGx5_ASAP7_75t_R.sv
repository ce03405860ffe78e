// Behavioural model of the kit's larger clock gate, which the flow gives the cloned gates
module ICGx5_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // Transparent while the clock is low, as the cell's latch is.
  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
