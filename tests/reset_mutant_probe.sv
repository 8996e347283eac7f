// --------------------------------------------------------------------
// reset_mutant_probe.sv
// Reset-entry probes for the reset-value mutant runs
// --------------------------------------------------------------------

// Bound into the block for the mutant runs only. The probes print and check nothing.

module schio_exchange_probe (
  input logic clk,
  input logic reset,
  input logic pass_active,
  input logic exchange_start
);

  logic   reset_q       = 1'b0;
  longint cycle         = 0;
  longint release_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (reset && !reset_q)
      $display("probe: exchange reset entered with pass_active %b", pass_active);
    if (!reset && reset_q)
      release_cycle = cycle;
    if (exchange_start && release_cycle >= 0) begin
      $display("probe: exchange start %0d cycles after the release", cycle - release_cycle);
      release_cycle = -1;
    end
    reset_q <= reset;
  end

endmodule

module schio_check_memory_probe (
  input logic       clk,
  input logic       reset,
  input logic [3:0] step,
  input logic       layer_read_done
);

  logic   reset_q       = 1'b0;
  longint cycle         = 0;
  longint release_cycle = -1;

  always @(posedge clk) begin
    cycle++;
    if (reset && !reset_q)
      $display("probe: check memory reset entered with step %0d", step);
    if (!reset && reset_q)
      release_cycle = cycle;
    if (layer_read_done && release_cycle >= 0) begin
      $display("probe: check memory layer read %0d cycles after the release", cycle - release_cycle);
      release_cycle = -1;
    end
    reset_q <= reset;
  end

endmodule

bind schio_exchange schio_exchange_probe u_reset_probe (
  .clk            (clk),
  .reset          (reset),
  .pass_active    (pass_active),
  .exchange_start (exchange_start)
);

bind schio_check_memory schio_check_memory_probe u_reset_probe (
  .clk             (clk),
  .reset           (reset),
  .step            (step),
  .layer_read_done (layer_read_done)
);
