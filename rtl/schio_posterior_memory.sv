// --------------------------------------------------------------------
// schio_posterior_memory.sv
// Posterior register files shared by the three phases
// --------------------------------------------------------------------

module schio_posterior_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         phase_exchange,
  input  logic         phase_decoder,
  input  logic         phase_readout,

  input  logic         exchange_read,
  input  logic [6:0]   exchange_read_column,
  input  logic         exchange_write,
  input  logic [6:0]   exchange_write_column,
  input  logic [191:0] exchange_write_data,

  input  logic         decoder_read,
  input  logic [6:0]   decoder_read_column,
  input  logic         decoder_write,
  input  logic [6:0]   decoder_write_column,
  input  logic [191:0] decoder_write_data,

  input  logic         readout_read,
  input  logic [6:0]   readout_read_column,

  output logic [191:0] read_data
);

  // --------------------------------------------------------------------
  // Requester select
  // --------------------------------------------------------------------

  logic         read;
  logic [6:0]   read_column;
  logic         write;
  logic [6:0]   write_column;
  logic [191:0] write_data;

  always_comb begin
    read         = 1'b0;
    read_column  = 7'd0;
    write        = 1'b0;
    write_column = 7'd0;
    write_data   = 192'd0;
    if (phase_exchange) begin
      read         = exchange_read;
      read_column  = exchange_read_column;
      write        = exchange_write;
      write_column = exchange_write_column;
      write_data   = exchange_write_data;
    end else if (phase_decoder) begin
      read         = decoder_read;
      read_column  = decoder_read_column;
      write        = decoder_write;
      write_column = decoder_write_column;
      write_data   = decoder_write_data;
    end else if (phase_readout) begin
      read        = readout_read;
      read_column = readout_read_column;
    end
  end

  // --------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------

  // The read and write ports are clocked apart, because each clock pin of a register file draws
  // its full access energy on every edge, whether or not that port is enabled.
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
    schio_regfile_128x64 u_regfile (
      .read_clk      (read_clk),
      .read          (read),
      .read_address  (read_column),
      .read_data     (read_data[64 * part +: 64]),
      .write_clk     (write_clk),
      .write         (write),
      .write_address (write_column),
      .write_data    (write_data[64 * part +: 64])
    );
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  logic exchange_access;
  logic decoder_access;
  logic readout_access;

  assign exchange_access = exchange_read || exchange_write;
  assign decoder_access  = decoder_read || decoder_write;
  assign readout_access  = readout_read;

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(exchange_access && decoder_access) && !(exchange_access && readout_access)
    && !(decoder_access && readout_access))
    else $error("schio_posterior_memory: two phases access the memory in one cycle");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(exchange_access && !phase_exchange) && !(decoder_access && !phase_decoder)
    && !(readout_access && !phase_readout))
    else $error("schio_posterior_memory: access outside its phase");

  // Outstanding decoder writes, tracked at the memory pins only to check the scoreboard.
  logic [127:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= '0;
    else if (phase_decoder)
      outstanding <= (outstanding & ~(decoder_write ? (128'd1 << decoder_write_column) : 128'd0))
                   | (decoder_read ? (128'd1 << decoder_read_column) : 128'd0);
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(phase_decoder && decoder_read && outstanding[decoder_read_column]))
    else $error("schio_posterior_memory: decoder read of a column with a write pending");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(phase_decoder && decoder_write && !outstanding[decoder_write_column]))
    else $error("schio_posterior_memory: decoder write without a read");

endmodule
