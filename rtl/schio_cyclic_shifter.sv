// --------------------------------------------------------------------
// schio_cyclic_shifter.sv
// Two-stage cyclic shifter of 32 six-bit elements
// --------------------------------------------------------------------

module schio_cyclic_shifter #(
  parameter bit INVERSE = 1'b0
) (
  input  logic         clk,
  input  logic [191:0] data_in,
  input  logic [4:0]   shift,
  output logic [191:0] data_out
);

  // --------------------------------------------------------------------
  // Element rotation
  // --------------------------------------------------------------------

  // The forward shifter gives lane r element (r + shift) mod 32, and the inverse
  // shifter puts lane r back at element (r + shift) mod 32.
  function automatic logic [191:0] rotate(input logic [191:0] data, input logic [4:0] elements);
    logic [383:0] doubled;
    if (INVERSE) begin
      doubled = {data, data} << (6 * elements);
      return doubled[383:192];
    end else begin
      doubled = {data, data} >> (6 * elements);
      return doubled[191:0];
    end
  endfunction

  logic [191:0] coarse;
  logic [1:0]   fine_shift;

  // coarse stage, multiples of four elements
  always_ff @(posedge clk) begin
    coarse     <= rotate(data_in, {shift[4:2], 2'b00});
    fine_shift <= shift[1:0];
  end

  // fine stage
  always_ff @(posedge clk) begin
    data_out <= rotate(coarse, {3'b000, fine_shift});
  end

endmodule
