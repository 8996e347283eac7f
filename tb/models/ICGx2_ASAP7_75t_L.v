// --------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v
// Simulation model of the kit's integrated clock gate
// --------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // enable latch, transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
