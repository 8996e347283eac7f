// --------------------------------------------------------------------
// schio_regfile_128x64.sv
// One-read one-write 128x64 register file wrapper
// --------------------------------------------------------------------

module schio_regfile_128x64 (
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // The two ports are clocked through separate gates, whose edges can lie some picoseconds apart,
  // so a read of the address written at the same edge would have no defined result.
  assert property (@(posedge write_clk) !(read === 1'b1 && write === 1'b1 && read_address == write_address))
    else $error("%m: read of the address written at the same edge");

endmodule
