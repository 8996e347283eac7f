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
  // Reset requests
  // --------------------------------------------------------------------

  logic core_pin;
  logic front_pin;
  logic core_request;
  logic front_request;
  logic reset_request;

  // Both pins are sampled on fe_clk, so that s_ready and the packet marking change only on
  // fe_clk edges.
  schio_sync u_core_request_sync (
    .clk (fe_clk),
    .in  (rst_n),
    .out (core_pin)
  );

  schio_sync u_front_request_sync (
    .clk (fe_clk),
    .in  (fe_rst_n),
    .out (front_pin)
  );

  assign core_request  = ~core_pin;
  assign front_request = ~front_pin;
  assign reset_request = core_request | front_request;

  // --------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------

  logic handshake;
  logic core_hold;
  logic handshake_seen;
  logic read_reset;
  logic read_reset_q;
  logic read_reset_seen;
  logic write_reset;

  // A request stays open until the core side has been seen in reset, so a short pulse still
  // takes both sides through the whole sequence.
  always_ff @(posedge fe_clk) begin
    handshake <= reset_request | (handshake & ~read_reset_seen);
    core_hold <= core_request | (core_hold & ~read_reset_seen);
  end

  schio_sync u_handshake_sync (
    .clk (clk),
    .in  (handshake),
    .out (handshake_seen)
  );

  schio_sync u_core_hold_sync (
    .clk (clk),
    .in  (core_hold),
    .out (reset)
  );

  assign read_reset = reset | handshake_seen;

  always_ff @(posedge clk) begin
    read_reset_q <= read_reset;
  end

  schio_sync u_read_reset_sync (
    .clk (fe_clk),
    .in  (read_reset_q),
    .out (read_reset_seen)
  );

  // The write side enters reset with the request, before the core side, and leaves it only
  // after the core side has.
  assign write_reset = reset_request | handshake | read_reset_seen;

  // --------------------------------------------------------------------
  // Packet start marking
  // --------------------------------------------------------------------

  logic accept;
  logic packet_start;

  assign accept = s_valid & s_ready;

  // Only the front-end reset restarts the marking. The sender does not see a core reset and
  // continues its packet, whose rest must then stay unmarked.
  always_ff @(posedge fe_clk) begin
    if (front_request) begin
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
