// --------------------------------------------------------------------
// schio_sram_256x64.sv
// Single-port 256x64 RAM wrapper
// --------------------------------------------------------------------

module schio_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // single port, so a read and a write never share a cycle
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read && write))
    else $error("schio_sram_256x64: read and write in one cycle");

endmodule
