// --------------------------------------------------------------------
// schio_demapper.sv
// D-lane demapper with a fixed ten-edge latency
// --------------------------------------------------------------------

module schio_demapper #(
  parameter int D = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         active,
  input  logic [7:0]   scale,
  input  logic [23:0]  correction,
  input  logic [D-1:0] [63:0]     metrics,
  input  logic [D-1:0] [19:0]     a_priori,
  output logic [D-1:0] [19:0]     llr
);

  for (genvar lane = 0; lane < D; lane++) begin : g_lane
    logic lane_clk;

    schio_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (active),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    schio_demapper_lane u_lane (
      .clk        (lane_clk),
      .scale      (scale),
      .correction (correction),
      .metrics    (metrics[lane]),
      .a_priori   (a_priori[lane]),
      .llr        (llr[lane])
    );
  end

endmodule
