// --------------------------------------------------------------------
// schio_scheduler.sv
// Frame, exchange and layer sequencing with the column scoreboard
// --------------------------------------------------------------------

module schio_scheduler
  import schio_code_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [1:0]   buffer_full,
  input  logic [1:0][2:0]  buffer_exchanges,
  input  logic [1:0][2:0]  buffer_iterations,
  input  logic [1:0][7:0]  buffer_scale,
  input  logic [1:0][23:0] buffer_table,
  output logic [1:0]   buffer_release,

  output logic         exchange_start,
  output logic         exchange_buffer,
  output logic         exchange_first,
  output logic [7:0]   exchange_scale,
  output logic [23:0]  exchange_table,
  input  logic         exchange_done,

  output logic         decoder_read,
  output logic [6:0]   decoder_read_column,
  output logic [4:0]   decoder_read_shift,
  output logic [3:0]   decoder_read_position,
  output logic [4:0]   decoder_read_layer,
  output logic         decoder_read_first,
  output logic         decoder_read_run_last,
  input  logic         writeback_clear,
  input  logic [6:0]   writeback_clear_column,
  input  logic         run_ending,

  output logic         readout_start,
  input  logic         readout_last_issue,

  output logic         phase_exchange,
  output logic         phase_decoder,
  output logic         phase_readout
);

  localparam logic [4:0] LAST_LAYER    = 5'(LAYERS - 1);
  localparam logic [3:0] LAST_POSITION = 4'(WEIGHT - 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_EXCHANGE,
    PHASE_DECODER,
    PHASE_READOUT
  } phase_t;

  // --------------------------------------------------------------------
  // Frame and pass sequencing
  // --------------------------------------------------------------------

  phase_t     phase;
  logic       frame_buffer;
  logic [2:0] pass;
  logic [2:0] frame_passes;
  logic [2:0] frame_iterations;
  logic       readout_closing;
  logic       idle_start;
  logic       next_frame_start;
  logic       next_pass;

  assign idle_start       = (phase == PHASE_IDLE) && !exchange_start && buffer_full[frame_buffer];
  assign next_frame_start = readout_last_issue && buffer_full[!frame_buffer];
  assign next_pass        = run_ending && (pass + 3'd1 < frame_passes);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase           <= PHASE_IDLE;
      frame_buffer    <= 1'b0;
      pass            <= 3'd0;
      exchange_start  <= 1'b0;
      exchange_first  <= 1'b0;
      readout_start   <= 1'b0;
      readout_closing <= 1'b0;
      buffer_release  <= 2'b00;
    end else begin
      exchange_start  <= idle_start || next_frame_start || next_pass;
      readout_start   <= run_ending && !next_pass;
      readout_closing <= readout_last_issue;
      buffer_release  <= readout_last_issue ? (frame_buffer ? 2'b10 : 2'b01) : 2'b00;

      if (idle_start || next_frame_start) begin
        exchange_first <= 1'b1;
        pass           <= 3'd0;
      end else if (next_pass) begin
        exchange_first <= 1'b0;
        pass           <= pass + 3'd1;
      end

      if (readout_last_issue)
        frame_buffer <= !frame_buffer;

      // The phase changes at the edge that samples the start of the next phase,
      // which is also the edge of the previous phase's last access.
      if (exchange_start)
        phase <= PHASE_EXCHANGE;
      else if (readout_start)
        phase <= PHASE_READOUT;
      else if (phase == PHASE_EXCHANGE && exchange_done)
        phase <= PHASE_DECODER;
      else if (readout_closing)
        phase <= PHASE_IDLE;
    end
  end

  // frame configuration, held while the frame is decoded
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_passes     <= 3'd4;
      frame_iterations <= 3'd2;
    end else if (idle_start) begin
      frame_passes     <= buffer_exchanges[frame_buffer];
      frame_iterations <= buffer_iterations[frame_buffer];
    end else if (next_frame_start) begin
      frame_passes     <= buffer_exchanges[!frame_buffer];
      frame_iterations <= buffer_iterations[!frame_buffer];
    end
  end

  assign exchange_buffer = frame_buffer;
  assign exchange_scale  = buffer_scale[frame_buffer];
  assign exchange_table  = buffer_table[frame_buffer];
  assign phase_exchange  = (phase == PHASE_EXCHANGE);
  assign phase_decoder   = (phase == PHASE_DECODER);
  assign phase_readout   = (phase == PHASE_READOUT);

  // --------------------------------------------------------------------
  // Read candidate
  // --------------------------------------------------------------------

  // The candidate is the next read of the run, and the read after it is looked up
  // a cycle ahead, so that the issue decision is a scoreboard select and a gate.
  logic [127:0] candidate_select;
  logic [6:0]   candidate_column;
  logic [4:0]   candidate_shift;
  logic [3:0]   candidate_position;
  logic [4:0]   candidate_layer;
  logic [6:0]   following_column;
  logic [4:0]   following_shift;
  logic [2:0]   iteration;
  logic         candidate_first;
  logic         candidate_run_last;
  logic         candidate_last_read;
  logic         iteration_last;

  // candidate_last_read marks the last read of an iteration.
  assign candidate_first    = (pass == 3'd0) && (iteration == 3'd0);
  assign iteration_last     = (iteration + 3'd1 == frame_iterations);
  assign candidate_run_last = candidate_last_read && iteration_last;

  // --------------------------------------------------------------------
  // Scoreboard and issue
  // --------------------------------------------------------------------

  // A column stays pending from the edge that loads its read request until the
  // edge that loads its write request, one edge before the write. A read request
  // loaded at that edge therefore reaches the memory one edge after the write.
  // The set term tests the candidate's own pending bit in place of the issue
  // decision. With a one-hot select the two agree, and the 128-bit reduction
  // stays off the pending register.
  logic [127:0] pending;
  logic         active;
  logic         run_start;
  logic         blocked;
  logic         issue;

  assign run_start = phase_exchange && exchange_done;
  assign blocked   = |(pending & candidate_select);
  assign issue     = (active || run_start) && !blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      active  <= 1'b0;
    end else begin
      pending <= (pending & ~(writeback_clear ? (128'd1 << writeback_clear_column) : 128'd0))
               | (candidate_select & ~pending & {128{active || run_start}});
      active  <= (active || run_start) && !(issue && candidate_run_last);
    end
  end

  // --------------------------------------------------------------------
  // Table lookup by layer
  // --------------------------------------------------------------------

  // The lookup read runs two reads ahead of the candidate. The table row of its layer
  // is held in a register, loaded in the cycle after the lookup enters the layer, so that
  // the read after an issue is a short select and never a full table decode. Position 0
  // of the next layer is kept apart, because it can be needed in that same cycle. The
  // layer is one-hot, so that each row bit is a plain OR of layer bits.
  logic [LAYERS-1:0]  lookup_layer;
  logic [3:0]         lookup_position;
  logic               row_load;
  logic [12:1][6:0]   row_column;
  logic [12:1][4:0]   row_shift;
  logic [6:0]         first_column;
  logic [4:0]         first_shift;
  logic [6:0]         upcoming_column;
  logic [4:0]         upcoming_shift;
  logic [12:1][6:0]   table_row_column;
  logic [12:1][4:0]   table_row_shift;
  logic [6:0]         table_upcoming_column;
  logic [4:0]         table_upcoming_shift;
  logic               lookup_layer_end;
  logic [6:0]         lookup_column;
  logic [4:0]         lookup_shift;

  assign lookup_layer_end = (lookup_position == LAST_POSITION);

  // Positions 13 to 15 never occur, so they select nothing.
  always_comb begin
    lookup_column = first_column;
    lookup_shift  = first_shift;
    for (int i = 1; i < WEIGHT; i++) begin
      if (lookup_position == 4'(i)) begin
        lookup_column = row_column[i];
        lookup_shift  = row_shift[i];
      end
    end
  end

  // row of the lookup layer and first read of the layer after it
  always_comb begin
    table_row_column      = '0;
    table_row_shift       = '0;
    table_upcoming_column = '0;
    table_upcoming_shift  = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (lookup_layer[layer]) begin
        for (int i = 1; i < WEIGHT; i++) begin
          table_row_column[i] |= LAYER_COLUMN[WEIGHT * layer + i];
          table_row_shift[i]  |= LAYER_SHIFT[WEIGHT * layer + i];
        end
        table_upcoming_column |= LAYER_COLUMN[WEIGHT * ((layer + 1) % LAYERS)];
        table_upcoming_shift  |= LAYER_SHIFT[WEIGHT * ((layer + 1) % LAYERS)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      row_load <= 1'b0;
    else
      row_load <= issue && lookup_layer_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i < WEIGHT; i++) begin
        row_column[i] <= LAYER_COLUMN[i];
        row_shift[i]  <= LAYER_SHIFT[i];
      end
      upcoming_column <= LAYER_COLUMN[WEIGHT];
      upcoming_shift  <= LAYER_SHIFT[WEIGHT];
    end else if (row_load) begin
      row_column      <= table_row_column;
      row_shift       <= table_row_shift;
      upcoming_column <= table_upcoming_column;
      upcoming_shift  <= table_upcoming_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_layer    <= LAYERS'(1);
      lookup_position <= 4'd2;
      first_column    <= LAYER_COLUMN[0];
      first_shift     <= LAYER_SHIFT[0];
    end else if (issue) begin
      if (lookup_layer_end) begin
        lookup_layer    <= {lookup_layer[LAYERS-2:0], lookup_layer[LAYERS-1]};
        lookup_position <= 4'd0;
        first_column    <= upcoming_column;
        first_shift     <= upcoming_shift;
      end else begin
        lookup_position <= lookup_position + 4'd1;
      end
    end
  end

  // candidate and following reads
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_select    <= 128'd1 << LAYER_COLUMN[0];
      candidate_column    <= LAYER_COLUMN[0];
      candidate_shift     <= LAYER_SHIFT[0];
      candidate_position  <= 4'd0;
      candidate_layer     <= 5'd0;
      candidate_last_read <= 1'b0;
      following_column    <= LAYER_COLUMN[1];
      following_shift     <= LAYER_SHIFT[1];
      iteration           <= 3'd0;
    end else if (issue) begin
      candidate_select    <= 128'd1 << following_column;
      candidate_column    <= following_column;
      candidate_shift     <= following_shift;
      candidate_last_read <= (candidate_layer == LAST_LAYER) && (candidate_position == LAST_POSITION - 4'd1);
      following_column    <= lookup_column;
      following_shift     <= lookup_shift;
      if (candidate_position == LAST_POSITION) begin
        candidate_position <= 4'd0;
        candidate_layer    <= candidate_layer + 5'd1;
      end else begin
        candidate_position <= candidate_position + 4'd1;
      end
      if (candidate_last_read)
        iteration <= candidate_run_last ? 3'd0 : iteration + 3'd1;
    end
  end

  // read request, sampled by the posterior memory at the next edge
  always_ff @(posedge clk) begin
    if (reset)
      decoder_read <= 1'b0;
    else
      decoder_read <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      decoder_read_column   <= candidate_column;
      decoder_read_shift    <= candidate_shift;
      decoder_read_position <= candidate_position;
      decoder_read_layer    <= candidate_layer;
      decoder_read_first    <= candidate_first;
      decoder_read_run_last <= candidate_run_last;
    end
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(run_start && active))
    else $error("schio_scheduler: decoder run started while one is active");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(writeback_clear && !pending[writeback_clear_column]))
    else $error("schio_scheduler: write-back of a column that was not pending");

endmodule
