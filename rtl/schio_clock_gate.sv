// --------------------------------------------------------------------
// schio_clock_gate.sv
// Integrated clock gate wrapper
// --------------------------------------------------------------------

module schio_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate opens during reset so that a synchronous reset reaches the bank.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
