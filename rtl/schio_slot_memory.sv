// --------------------------------------------------------------------
// schio_slot_memory.sv
// Slot metric RAMs for two frame buffers
// --------------------------------------------------------------------

module schio_slot_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write,
  input  logic         write_buffer,
  input  logic [8:0]   write_pair,
  input  logic [127:0] write_data,

  input  logic         read,
  input  logic         read_buffer,
  input  logic [8:0]   read_pair,
  output logic [127:0] read_data
);

  // Frame buffer f uses RAMs 2f and 2f+1, and symbol pair w sits in RAM 2f + (w mod 2)
  // at address w/2.
  logic [1:0]   write_ram;
  logic [1:0]   read_ram;
  logic [1:0]   read_ram_q;
  logic [1:0]   read_ram_data;
  logic [127:0] ram_data [4];

  assign write_ram = {write_buffer, write_pair[0]};
  assign read_ram  = {read_buffer, read_pair[0]};

  for (genvar r = 0; r < 4; r++) begin : g_ram
    logic ram_clk;
    logic ram_read;
    logic ram_write;

    assign ram_read  = read & (read_ram == r);
    assign ram_write = write & (write_ram == r);

    schio_clock_gate u_ram_gate (
      .clk       (clk),
      .enable    (ram_read | ram_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    schio_sram_256x128 u_ram (
      .clk        (ram_clk),
      .reset      (reset),
      .read       (ram_read),
      .write      (ram_write),
      .address    (ram_write ? write_pair[8:1] : read_pair[8:1]),
      .write_data (write_data),
      .read_data  (ram_data[r])
    );
  end

  // The pair read at edge t is presented during cycle t + 1, one cycle late, so that
  // the demapper takes it without a register of its own. A RAM keeps its read data for
  // that cycle because consecutive reads alternate between the two RAMs of a buffer,
  // and the buffer being read is never written.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ram_q    <= 2'd0;
      read_ram_data <= 2'd0;
    end else begin
      if (read) begin
        read_ram_q <= read_ram;
      end
      read_ram_data <= read_ram_q;
    end
  end

  assign read_data = ram_data[read_ram_data];

  logic read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  assert property (@(posedge clk) reset !== 1'b0 || (read && read_q && read_ram == read_ram_q) !== 1'b1)
    else $error("schio_slot_memory: consecutive reads of one RAM");

  assert property (@(posedge clk) reset !== 1'b0 || (read && write && read_buffer == write_buffer) !== 1'b1)
    else $error("schio_slot_memory: read and write of one frame buffer");

endmodule
