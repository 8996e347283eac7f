// --------------------------------------------------------------------
// schio_input.sv
// Slot stream input unit and reset sequencing
// --------------------------------------------------------------------

module schio_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fe_clk,
  input  logic             fe_rst_n,
  input  logic             scan_en,
  output logic             reset,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [63:0]      s_data,
  input  logic             s_last,

  output logic             slot_write,
  output logic             slot_write_buffer,
  output logic [8:0]       slot_write_pair,
  output logic [127:0]     slot_write_data,

  output logic [1:0]       buffer_full,
  output logic [1:0][2:0]  buffer_exchanges,
  output logic [1:0][2:0]  buffer_iterations,
  output logic [1:0][7:0]  buffer_scale,
  output logic [1:0][23:0] buffer_table,
  input  logic [1:0]       buffer_release
);

  // --------------------------------------------------------------------
  // Reset sequencing
  // --------------------------------------------------------------------

  logic front_reset;
  logic front_reset_seen;
  logic read_reset;
  logic read_reset_q;
  logic read_reset_seen;
  logic write_reset;

  schio_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  // Either pin clears the write side at once, so s_ready falls in the same fe_clk
  // cycle as the pin.
  schio_reset_sync u_front_reset_sync (
    .clk     (fe_clk),
    .reset_n (rst_n & fe_rst_n),
    .reset   (front_reset)
  );

  schio_sync u_front_reset_crossing (
    .clk (clk),
    .in  (front_reset),
    .out (front_reset_seen)
  );

  assign read_reset = reset | front_reset_seen;

  always_ff @(posedge clk) begin
    read_reset_q <= read_reset;
  end

  schio_sync u_read_reset_crossing (
    .clk (fe_clk),
    .in  (read_reset_q),
    .out (read_reset_seen)
  );

  // The write side leaves reset only after the read side has.
  assign write_reset = front_reset | read_reset_seen;

  // --------------------------------------------------------------------
  // Packet start marking
  // --------------------------------------------------------------------

  logic accept;
  logic packet_start;

  assign accept = s_valid & s_ready;

  always_ff @(posedge fe_clk) begin
    if (write_reset) begin
      packet_start <= 1'b1;
    end else if (accept) begin
      packet_start <= s_last;
    end
  end

  assert property (@(posedge fe_clk) (s_valid && s_ready && write_reset) !== 1'b1)
    else $error("schio_input: beat accepted during reset");

  // --------------------------------------------------------------------
  // Clock crossing
  // --------------------------------------------------------------------

  logic        beat_valid;
  logic        beat_take;
  logic [65:0] beat;

  schio_async_fifo #(.WIDTH(66)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (fe_clk),
    .write_reset (write_reset),
    .write_valid (s_valid),
    .write_ready (s_ready),
    .write_data  ({packet_start, s_last, s_data}),
    .read_clk    (clk),
    .read_reset  (read_reset),
    .read_valid  (beat_valid),
    .read_take   (beat_take),
    .read_data   (beat)
  );

  // --------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------

  schio_packet_parser u_parser (
    .clk               (clk),
    .reset             (reset),
    .stream_reset      (read_reset),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat              (beat),
    .beat_take         (beat_take),
    .slot_write        (slot_write),
    .slot_write_buffer (slot_write_buffer),
    .slot_write_pair   (slot_write_pair),
    .slot_write_data   (slot_write_data),
    .buffer_full       (buffer_full),
    .buffer_exchanges  (buffer_exchanges),
    .buffer_iterations (buffer_iterations),
    .buffer_scale      (buffer_scale),
    .buffer_table      (buffer_table),
    .buffer_release    (buffer_release)
  );

endmodule
