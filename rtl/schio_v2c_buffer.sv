// --------------------------------------------------------------------
// schio_v2c_buffer.sv
// Circular buffer of variable-to-check words
// --------------------------------------------------------------------

module schio_v2c_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [191:0] write_data,
  input  logic         read,
  output logic [191:0] read_data
);

  // Words are read back in the order in which they were written, so the two
  // pointers simply follow each other around the 64 words.
  logic [5:0] write_address;
  logic [5:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= 6'd0;
      read_address  <= 6'd0;
    end else begin
      if (write)
        write_address <= write_address + 6'd1;
      if (read)
        read_address <= read_address + 6'd1;
    end
  end

  // Separate read and write clocks, as in the posterior memory.
  logic read_clk;
  logic write_clk;

  schio_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  schio_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  for (genvar part = 0; part < 3; part++) begin : g_regfile
    schio_regfile_64x64 u_regfile (
      .read_clk      (read_clk),
      .read          (read),
      .read_address  (read_address),
      .read_data     (read_data[64 * part +: 64]),
      .write_clk     (write_clk),
      .write         (write),
      .write_address (write_address),
      .write_data    (write_data[64 * part +: 64])
    );
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read && write_address == read_address))
    else $error("schio_v2c_buffer: read of an empty buffer");

endmodule
