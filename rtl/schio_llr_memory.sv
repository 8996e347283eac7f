// --------------------------------------------------------------------
// schio_llr_memory.sv
// Demapper LLR RAMs, one per word parity
// --------------------------------------------------------------------

module schio_llr_memory (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read,
  input  logic [8:0]  read_word,
  output logic [39:0] read_data,

  input  logic        write,
  input  logic [8:0]  write_word,
  input  logic [39:0] write_data
);

  // LLR word w sits in RAM w mod 2 at address w/2, in bits 39 to 0.
  logic        read_ram_q;
  logic [63:0] ram_data [2];

  for (genvar r = 0; r < 2; r++) begin : g_ram
    logic ram_clk;
    logic ram_read;
    logic ram_write;

    assign ram_read  = read & (read_word[0] == 1'(r));
    assign ram_write = write & (write_word[0] == 1'(r));

    schio_clock_gate u_ram_gate (
      .clk       (clk),
      .enable    (ram_read | ram_write),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (ram_clk)
    );

    schio_sram_256x64 u_ram (
      .clk        (ram_clk),
      .reset      (reset),
      .read       (ram_read),
      .write      (ram_write),
      .address    (ram_write ? write_word[8:1] : read_word[8:1]),
      .write_data ({24'd0, write_data}),
      .read_data  (ram_data[r])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_ram_q <= 1'b0;
    end else if (read) begin
      read_ram_q <= read_word[0];
    end
  end

  assign read_data = ram_data[read_ram_q][39:0];

endmodule
