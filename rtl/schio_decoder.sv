// --------------------------------------------------------------------
// schio_decoder.sv
// Layered offset min-sum decoder datapath
// --------------------------------------------------------------------

module schio_decoder
  import schio_code_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         read,
  input  logic [6:0]   read_column,
  input  logic [4:0]   read_shift,
  input  logic [3:0]   read_position,
  input  logic [4:0]   read_layer,
  input  logic         read_first,
  input  logic         read_run_last,
  input  logic [191:0] read_data,

  output logic         write,
  output logic [6:0]   write_column,
  output logic [191:0] write_data,

  output logic         writeback_clear,
  output logic [6:0]   writeback_clear_column,
  output logic         run_ending
);

  localparam logic [3:0] LAST_POSITION = 4'd12;
  localparam int         LANES         = 32;

  // --------------------------------------------------------------------
  // Read pipeline control
  // --------------------------------------------------------------------

  // Stage k holds the read sampled by the posterior memory k edges ago.
  logic       stage_valid     [5];
  logic       stage_last      [5];
  logic       stage_start     [5];
  logic       stage_run_last  [5];
  logic [3:0] stage_position  [5];
  logic [4:0] stage_layer     [5];
  logic       stage_first     [5];
  logic [4:0] read_stage_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 5; k++)
        stage_valid[k] <= 1'b0;
    end else begin
      stage_valid[0] <= read;
      for (int k = 1; k < 5; k++)
        stage_valid[k] <= stage_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_last[0]     <= (read_position == LAST_POSITION);
    stage_start[0]    <= (read_position == 4'd0);
    stage_run_last[0] <= read_run_last;
    stage_position[0] <= read_position;
    stage_layer[0]    <= read_layer;
    stage_first[0]    <= read_first;
    read_stage_shift  <= read_shift;
    for (int k = 1; k < 5; k++) begin
      stage_last[k]     <= stage_last[k-1];
      stage_start[k]    <= stage_start[k-1];
      stage_run_last[k] <= stage_run_last[k-1];
      stage_position[k] <= stage_position[k-1];
      stage_layer[k]    <= stage_layer[k-1];
      stage_first[k]    <= stage_first[k-1];
    end
  end

  logic layer_read_done;
  logic transfer;
  logic last_q;
  logic finish;

  assign layer_read_done = stage_valid[0] && stage_last[0];
  assign transfer        = stage_valid[2] && stage_last[2];
  assign last_q          = stage_valid[3] && stage_last[3];
  assign finish          = stage_valid[4] && stage_last[4];

  // --------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------

  logic shift_clk;
  logic old_message_clk;
  logic q_clk;
  logic state_clk;
  logic last_clk;
  logic finish_clk;
  logic message_clk;
  logic inverse_clk;
  logic write_clk;
  logic message_valid;
  logic sum_valid;
  logic inverse_valid [2];
  logic writeback_start;
  logic [3:0] writeback_slot;

  schio_clock_gate u_shift_gate (
    .clk (clk), .enable (stage_valid[0] | stage_valid[1]), .reset (reset), .scan_en (scan_en),
    .gated_clk (shift_clk)
  );

  schio_clock_gate u_old_message_gate (
    .clk (clk), .enable (stage_valid[1]), .reset (reset), .scan_en (scan_en),
    .gated_clk (old_message_clk)
  );

  schio_clock_gate u_q_gate (
    .clk (clk), .enable (stage_valid[2]), .reset (reset), .scan_en (scan_en),
    .gated_clk (q_clk)
  );

  schio_clock_gate u_state_gate (
    .clk (clk), .enable (stage_valid[3]), .reset (reset), .scan_en (scan_en),
    .gated_clk (state_clk)
  );

  schio_clock_gate u_last_gate (
    .clk (clk), .enable (last_q), .reset (reset), .scan_en (scan_en),
    .gated_clk (last_clk)
  );

  schio_clock_gate u_finish_gate (
    .clk (clk), .enable (finish), .reset (reset), .scan_en (scan_en),
    .gated_clk (finish_clk)
  );

  schio_clock_gate u_message_gate (
    .clk (clk), .enable (writeback_start | (writeback_slot != 4'd0) | message_valid),
    .reset (reset), .scan_en (scan_en),
    .gated_clk (message_clk)
  );

  schio_clock_gate u_inverse_gate (
    .clk (clk), .enable (sum_valid | inverse_valid[0]), .reset (reset), .scan_en (scan_en),
    .gated_clk (inverse_clk)
  );

  schio_clock_gate u_write_gate (
    .clk (clk), .enable (inverse_valid[1]), .reset (reset), .scan_en (scan_en),
    .gated_clk (write_clk)
  );

  // --------------------------------------------------------------------
  // Forward shifter
  // --------------------------------------------------------------------

  logic [191:0] shifted;

  schio_cyclic_shifter #(.INVERSE (1'b0)) u_forward (
    .clk      (shift_clk),
    .data_in  (read_data),
    .shift    (read_stage_shift),
    .data_out (shifted)
  );

  // --------------------------------------------------------------------
  // Check records and variable-to-check buffer
  // --------------------------------------------------------------------

  logic [735:0] record_ahead;
  logic [735:0] finished;
  logic [191:0] q;
  logic [191:0] buffer_q;
  logic         buffer_write;
  logic         buffer_read;

  schio_check_memory u_check_memory (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .layer_read_done (layer_read_done),
    .layer_position  (stage_layer[0]),
    .transfer        (transfer),
    .finished        (finished),
    .record_ahead    (record_ahead)
  );

  // The last-read position goes to write-back from the pipeline and is not buffered.
  always_ff @(posedge clk) begin
    if (reset)
      buffer_write <= 1'b0;
    else
      buffer_write <= stage_valid[2] && !stage_last[2];
  end

  schio_v2c_buffer u_v2c_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (buffer_write),
    .write_data (q),
    .read       (buffer_read),
    .read_data  (buffer_q)
  );

  // --------------------------------------------------------------------
  // Write-back sequence
  // --------------------------------------------------------------------

  // Slot 0 is the last-read position, whose message is taken at T + 5 from the
  // final state. Slots 1 to 12 are positions 0 to 11, read from the buffer at
  // T + 6 .. T + 17.
  logic       writeback_run_last;
  logic [3:0] writeback_position;
  logic       message_final;
  logic [6:0] message_column;
  logic [4:0] message_shift;
  logic       sum_final;
  logic [6:0] sum_column;
  logic [4:0] sum_shift;
  logic       inverse_final  [2];
  logic [6:0] inverse_column [2];

  assign writeback_start = finish;

  always_ff @(posedge clk) begin
    if (reset)
      writeback_slot <= 4'd0;
    else if (writeback_start)
      writeback_slot <= 4'd1;
    else if (writeback_slot == 4'd12)
      writeback_slot <= 4'd0;
    else if (writeback_slot != 4'd0)
      writeback_slot <= writeback_slot + 4'd1;
  end

  // The table row of the layer is loaded at T + 4, at the edge of the previous layer's
  // last lookup, so that each lookup is a select by position and not a full table decode.
  // The layer is decoded to one-hot at T + 3, so that each row bit is a plain OR.
  logic [LAYERS-1:0] writeback_layer;
  logic [12:0][6:0]  row_column;
  logic [12:0][4:0]  row_shift;
  logic [12:0][6:0]  table_row_column;
  logic [12:0][4:0]  table_row_shift;

  always_ff @(posedge clk) begin
    if (transfer)
      writeback_layer <= LAYERS'(1) << stage_layer[2];
  end

  always_comb begin
    table_row_column = '0;
    table_row_shift  = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (writeback_layer[layer]) begin
        for (int i = 0; i < WEIGHT; i++) begin
          table_row_column[i] |= LAYER_COLUMN[WEIGHT * layer + i];
          table_row_shift[i]  |= LAYER_SHIFT[WEIGHT * layer + i];
        end
      end
    end
  end

  always_ff @(posedge last_clk) begin
    row_column <= table_row_column;
    row_shift  <= table_row_shift;
  end

  // The position holds the last-read position for slot 0 and then steps through
  // positions 0 to 11. It also gives the lanes the message position of each slot.
  always_ff @(posedge clk) begin
    if (last_q)
      writeback_position <= LAST_POSITION;
    else if (writeback_start)
      writeback_position <= 4'd0;
    else if (writeback_slot != 4'd0)
      writeback_position <= writeback_position + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (writeback_start)
      writeback_run_last <= stage_run_last[4];
  end

  always_ff @(posedge clk) begin
    if (reset)
      buffer_read <= 1'b0;
    else
      buffer_read <= writeback_start || (writeback_slot != 4'd0 && writeback_slot != 4'd12);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      message_valid    <= 1'b0;
      sum_valid        <= 1'b0;
      inverse_valid[0] <= 1'b0;
      inverse_valid[1] <= 1'b0;
    end else begin
      message_valid    <= writeback_start || (writeback_slot != 4'd0);
      sum_valid        <= message_valid;
      inverse_valid[0] <= sum_valid;
      inverse_valid[1] <= inverse_valid[0];
    end
  end

  // Positions 13 to 15 never occur, so they select nothing.
  logic [6:0] position_column;
  logic [4:0] position_shift;

  always_comb begin
    position_column = '0;
    position_shift  = '0;
    for (int i = 0; i < WEIGHT; i++) begin
      if (writeback_position == 4'(i)) begin
        position_column = row_column[i];
        position_shift  = row_shift[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    message_final     <= writeback_run_last && (writeback_slot == 4'd12);
    message_column    <= position_column;
    message_shift     <= position_shift;
    sum_final         <= message_final;
    sum_column        <= message_column;
    sum_shift         <= message_shift;
    inverse_final[0]  <= sum_final;
    inverse_column[0] <= sum_column;
    inverse_final[1]  <= inverse_final[0];
    inverse_column[1] <= inverse_column[0];
  end

  // --------------------------------------------------------------------
  // Row lanes
  // --------------------------------------------------------------------

  logic [191:0] sums;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    schio_decoder_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .q_clk            (q_clk),
      .state_clk        (state_clk),
      .last_clk         (last_clk),
      .old_message_clk  (old_message_clk),
      .finish_clk       (finish_clk),
      .writeback_clk    (message_clk),
      .posterior        (shifted[6 * lane +: 6]),
      .record           (record_ahead[23 * lane +: 23]),
      .read_position    (stage_position[1]),
      .first_iteration  (stage_first[1]),
      .q                (q[6 * lane +: 6]),
      .q_valid          (stage_valid[3]),
      .q_position       (stage_position[3]),
      .q_start          (stage_start[3]),
      .finished         (finished[23 * lane +: 23]),
      .message_last     (writeback_start),
      .message_position (writeback_position),
      .buffer_q         (buffer_q[6 * lane +: 6]),
      .sum              (sums[6 * lane +: 6])
    );
  end

  // --------------------------------------------------------------------
  // Inverse shifter and write register
  // --------------------------------------------------------------------

  logic [191:0] restored;

  schio_cyclic_shifter #(.INVERSE (1'b1)) u_inverse (
    .clk      (inverse_clk),
    .data_in  (sums),
    .shift    (sum_shift),
    .data_out (restored)
  );

  always_ff @(posedge clk) begin
    if (reset)
      write <= 1'b0;
    else
      write <= inverse_valid[1];
  end

  always_ff @(posedge clk) begin
    write_column <= inverse_column[1];
  end

  always_ff @(posedge write_clk) begin
    write_data <= restored;
  end

  assign writeback_clear        = inverse_valid[1];
  assign writeback_clear_column = inverse_column[1];
  assign run_ending             = inverse_valid[1] && inverse_final[1];

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  // A layer's last read must be written back exactly 10 edges later, inside the limit of 12.
  logic [9:0]      turnaround_last;
  logic [9:0][6:0] turnaround_column;

  always_ff @(posedge clk) begin
    turnaround_last[0]   <= read && (read_position == LAST_POSITION) && !reset;
    turnaround_column[0] <= read_column;
    for (int k = 1; k < 10; k++) begin
      turnaround_last[k]   <= turnaround_last[k-1] && !reset;
      turnaround_column[k] <= turnaround_column[k-1];
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(turnaround_last[9] && !(write && write_column == turnaround_column[9])))
    else $error("schio_decoder: last read of a layer not written back 10 edges later");

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(writeback_start && writeback_slot != 4'd0))
    else $error("schio_decoder: write-back of two layers overlaps");

endmodule
