// --------------------------------------------------------------------
// schio_max_star.sv
// Two-stage max* operator with table correction
// --------------------------------------------------------------------

module schio_max_star (
  input  logic       clk,
  input  logic [7:0] [2:0]    correction,
  input  logic       signed [13:0] u,
  input  logic       signed [13:0] v,
  output logic       signed [13:0] result
);

  // --------------------------------------------------------------------
  // Compare and table index
  // --------------------------------------------------------------------

  logic signed [13:0] u_minus_v;
  logic signed [13:0] v_minus_u;
  logic        [2:0]  u_index;
  logic        [2:0]  v_index;
  logic               u_larger;
  logic signed [13:0] larger_q;
  logic        [2:0]  index_q;

  assign u_minus_v = u - v;
  assign v_minus_u = v - u;
  assign u_larger  = ~u_minus_v[13];

  // The index counts half-LLR steps of the distance and stops at 7. Both candidates
  // are formed before the sign is known, so the sign only drives the final select.
  assign u_index = (u_minus_v[12:6] != 7'd0) ? 3'd7 : u_minus_v[5:3];
  assign v_index = (v_minus_u[12:6] != 7'd0) ? 3'd7 : v_minus_u[5:3];

  always_ff @(posedge clk) begin
    larger_q <= u_larger ? u : v;
    index_q  <= u_larger ? u_index : v_index;
  end

  // --------------------------------------------------------------------
  // Correction add
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    result <= larger_q + signed'({10'd0, correction[index_q], 1'b0});
  end

endmodule
