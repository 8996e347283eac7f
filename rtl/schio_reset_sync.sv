// --------------------------------------------------------------------
// schio_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// --------------------------------------------------------------------

module schio_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage;
  logic released;

  // These are the only flops with an asynchronous clear. The scan mux in front of
  // them is added by scan insertion.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  assign reset = ~released;

endmodule
