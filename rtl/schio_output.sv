// --------------------------------------------------------------------
// schio_output.sv
// Read-out of decoded columns and output stream
// --------------------------------------------------------------------

module schio_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         readout_start,
  output logic         readout_last_issue,
  output logic         readout_read,
  output logic [6:0]   readout_read_column,
  input  logic [191:0] read_data,

  output logic         m_valid,
  input  logic         m_ready,
  output logic [63:0]  m_data,
  output logic         m_last
);

  localparam logic [6:0] LAST_COLUMN = 7'd95;
  localparam logic [2:0] BEAT_CREDIT = 3'd4;

  // --------------------------------------------------------------------
  // Read issue
  // --------------------------------------------------------------------

  // A beat is reserved when its even column is read, so that the buffer can
  // take every beat in flight when m_ready falls.
  logic       reading;
  logic [6:0] column;
  logic [2:0] reserved;
  logic       issue;
  logic       beat_taken;

  assign issue              = (reading || readout_start) && (column[0] || reserved < BEAT_CREDIT);
  assign readout_last_issue = issue && (column == LAST_COLUMN);
  assign beat_taken         = m_valid && m_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading      <= 1'b0;
      column       <= 7'd0;
      reserved     <= 3'd0;
      readout_read <= 1'b0;
    end else begin
      reading      <= (reading || readout_start) && !readout_last_issue;
      readout_read <= issue;
      if (issue)
        column <= readout_last_issue ? 7'd0 : column + 7'd1;
      reserved <= reserved + {2'd0, issue && !column[0]} - {2'd0, beat_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      readout_read_column <= column;
  end

  // --------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------

  logic        returning;
  logic        returning_odd;
  logic        returning_last;
  logic [31:0] signs;
  logic [31:0] even_signs;
  logic        even_clk;

  always_ff @(posedge clk) begin
    if (reset)
      returning <= 1'b0;
    else
      returning <= readout_read;
  end

  always_ff @(posedge clk) begin
    returning_odd  <= readout_read_column[0];
    returning_last <= (readout_read_column == LAST_COLUMN);
  end

  for (genvar element = 0; element < 32; element++) begin : g_sign
    assign signs[element] = read_data[6 * element + 5];
  end

  schio_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (returning && !returning_odd),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_signs <= signs;
  end

  // --------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------

  logic [64:0] entries [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;
  logic        empty;
  logic        load_output;

  assign push        = returning && returning_odd;
  assign empty       = (write_pointer == read_pointer);
  assign load_output = !empty && (!m_valid || m_ready);

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    schio_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer[1:0] == entry),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [64:0] entry_beat;

    always_ff @(posedge entry_clk) begin
      entry_beat <= {returning_last, signs, even_signs};
    end

    assign entries[entry] = entry_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (load_output)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // --------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------

  logic output_clk;

  schio_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      m_valid <= 1'b0;
    else if (load_output)
      m_valid <= 1'b1;
    else if (m_ready)
      m_valid <= 1'b0;
  end

  // The output register is cleared so that the port never shows unknown data.
  always_ff @(posedge output_clk) begin
    if (reset)
      {m_last, m_data} <= 65'd0;
    else
      {m_last, m_data} <= entries[read_pointer[1:0]];
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(push && write_pointer[1:0] == read_pointer[1:0] && !empty))
    else $error("schio_output: skid buffer overflow");

  logic        held;
  logic [64:0] held_beat;

  always_ff @(posedge clk) begin
    held      <= m_valid && !m_ready && !reset;
    held_beat <= {m_last, m_data};
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(held && !(m_valid && {m_last, m_data} == held_beat)))
    else $error("schio_output: beat changed before it was taken");

endmodule
