// --------------------------------------------------------------------
// schio_sync_jitter.sv
// Synchronizer model with random late resolution
// --------------------------------------------------------------------

`timescale 1ns/1ps

module schio_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  localparam int LATE_EDGES = 1;

  // ------------------------------------------------------------------
  // Options
  // ------------------------------------------------------------------

  real         margin_ns;
  int          late_percent;
  int          jitter_seed;
  logic [63:0] random_state;

  // Each instance mixes its own path into the seed, so that its draws do
  // not depend on the order in which the simulator starts processes.
  initial begin
    string path;

    path = $sformatf("%m");
    if (!$value$plusargs("late_margin_ns=%f", margin_ns))
      margin_ns = 0.1;
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
    if (!$value$plusargs("jitter_seed=%d", jitter_seed))
      jitter_seed = 1;
    random_state = 64'hcbf2_9ce4_8422_2325 ^ 64'(jitter_seed);
    for (int i = 0; i < path.len(); i++)
      random_state = (random_state ^ 64'(path[i])) * 64'h0000_0100_0000_01b3;
    if (random_state == 64'd0)
      random_state = 64'd1;
  end

  function automatic bit draw_late();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state % 64'd100 < 64'(late_percent);
  endfunction

  // ------------------------------------------------------------------
  // Input changes
  // ------------------------------------------------------------------

  // A first stage that resolves late holds the value from before the
  // latest change, which on a Gray-coded bus differs in one bit only.
  // Changes within one time step count as one.
  logic [WIDTH-1:0] in_seen;
  logic [WIDTH-1:0] in_before;
  real              change_ns = -1.0;
  bit               changed   = 0;

  always @(in) begin
    if (in !== in_seen) begin
      if (!(changed && change_ns == $realtime))
        in_before = in_seen;
      in_seen   = in;
      change_ns = $realtime;
      changed   = 1;
    end
  end

  // ------------------------------------------------------------------
  // Stages
  // ------------------------------------------------------------------

  logic [WIDTH-1:0] stage;
  logic [WIDTH-1:0] held;
  int               hold_edges = 0;
  int               pending    = 0;
  int               late_edges = 0;

  // A draw is made at every edge, so that the pattern of late edges
  // follows the timing of the run and not only the order of changes.
  always @(posedge clk) begin
    bit late;

    late = draw_late();
    if (in !== stage)
      pending++;

    if (hold_edges > 0) begin
      hold_edges--;
      stage <= held;
    end else if (late && changed && $realtime - change_ns < margin_ns && in_before !== in
                 && !$isunknown(in_before)) begin
      held       = in_before;
      hold_edges = LATE_EDGES - 1;
      late_edges++;
      stage     <= held;
    end else begin
      stage <= in;
    end

    out     <= stage;
    changed  = 0;
  end

  final
    $display("sync jitter: %m late on %0d of %0d edges with a change", late_edges, pending);

endmodule
