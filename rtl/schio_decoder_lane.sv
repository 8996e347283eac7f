// --------------------------------------------------------------------
// schio_decoder_lane.sv
// Two-minimum row lane of the layered decoder
// --------------------------------------------------------------------

module schio_decoder_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        q_clk,
  input  logic        state_clk,
  input  logic        last_clk,
  input  logic        old_message_clk,
  input  logic        finish_clk,
  input  logic        writeback_clk,

  input  logic [5:0]  posterior,
  input  logic [22:0] record,
  input  logic [3:0]  read_position,
  input  logic        first_iteration,
  output logic [5:0]  q,

  input  logic        q_valid,
  input  logic [3:0]  q_position,
  input  logic        q_start,
  output logic [22:0] finished,

  input  logic        message_last,
  input  logic [3:0]  message_position,
  input  logic [5:0]  buffer_q,
  output logic [5:0]  sum
);

  localparam logic [4:0] MAGNITUDE_START = 5'd31;
  localparam logic [3:0] LAST_POSITION   = 4'd12;

  // --------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------

  function automatic logic [3:0] signed_message(input logic [22:0] source, input logic [3:0] position);
    logic [2:0]  magnitude;
    logic [15:0] signs;
    magnitude = (source[9:6] == position) ? source[5:3] : source[2:0];
    signs     = {3'd0, source[22:10]};
    return {signs[position], magnitude};
  endfunction

  function automatic logic [5:0] saturate(input logic [6:0] value);
    if ($signed(value) > 7'sd31)
      return 6'sd31;
    else if ($signed(value) < -7'sd31)
      return -6'sd31;
    else
      return value[5:0];
  endfunction

  // message in sign-magnitude added to a posterior-width value
  function automatic logic [5:0] add_message(input logic [5:0] value, input logic [3:0] message);
    logic [6:0] extended;
    logic [6:0] magnitude;
    extended  = {value[5], value};
    magnitude = {4'd0, message[2:0]};
    return saturate(message[3] ? extended - magnitude : extended + magnitude);
  endfunction

  // --------------------------------------------------------------------
  // Variable-to-check value
  // --------------------------------------------------------------------

  // The old message is taken from the record one stage ahead of the subtraction, so
  // that the record select and the subtraction fall into different cycles.
  logic [3:0] old_message;

  always_ff @(posedge old_message_clk) begin
    if (first_iteration)
      old_message <= 4'd0;
    else
      old_message <= signed_message(record, read_position);
  end

  // The old message is subtracted by adding it with the opposite sign.
  always_ff @(posedge q_clk) begin
    q <= add_message(posterior, {~old_message[3], old_message[2:0]});
  end

  // --------------------------------------------------------------------
  // Two-minimum update
  // --------------------------------------------------------------------

  logic [4:0]  min1;
  logic [4:0]  min2;
  logic [3:0]  index;
  logic        parity;
  logic [12:0] q_signs;

  logic [4:0]  q_magnitude;
  logic        restart;
  logic [4:0]  base_min1;
  logic [4:0]  base_min2;
  logic [3:0]  base_index;
  logic        base_parity;
  logic [4:0]  min1_next;
  logic [4:0]  min2_next;
  logic [3:0]  index_next;

  assign q_magnitude = q[5] ? 5'(-q) : q[4:0];
  assign restart     = q_start;
  assign base_min1   = restart ? MAGNITUDE_START : min1;
  assign base_min2   = restart ? MAGNITUDE_START : min2;
  assign base_index  = restart ? 4'd0 : index;
  assign base_parity = restart ? 1'b0 : parity;

  always_comb begin
    min1_next  = base_min1;
    min2_next  = base_min2;
    index_next = base_index;
    if (q_magnitude < base_min1) begin
      min2_next  = base_min1;
      min1_next  = q_magnitude;
      index_next = q_position;
    end else if (q_magnitude < base_min2) begin
      min2_next = q_magnitude;
    end
  end

  always_ff @(posedge state_clk) begin
    min1                <= min1_next;
    min2                <= min2_next;
    index               <= index_next;
    parity              <= base_parity ^ q[5];
    q_signs[q_position] <= q[5];
  end

  // --------------------------------------------------------------------
  // Finished record
  // --------------------------------------------------------------------

  function automatic logic [2:0] offset_magnitude(input logic [4:0] magnitude);
    if (magnitude == 5'd0)
      return 3'd0;
    else if (magnitude > 5'd8)
      return 3'd7;
    else
      return 3'(magnitude - 5'd1);
  endfunction

  logic [22:0] record_next;

  assign record_next = {q_signs ^ {13{parity}}, index, offset_magnitude(min2), offset_magnitude(min1)};

  always_ff @(posedge finish_clk) begin
    finished <= record_next;
  end

  // --------------------------------------------------------------------
  // Write-back
  // --------------------------------------------------------------------

  logic [5:0] q_last;
  logic [3:0] message;
  logic       sum_last;

  always_ff @(posedge last_clk) begin
    q_last <= q;
  end

  // The last-read position takes its message from the state that is being finished.
  // Each lane keeps its own copy of the slot-0 flag, because one register driving all
  // lanes was too slow. The clock runs at every slot, so the copy always follows.
  always_ff @(posedge writeback_clk) begin
    sum_last <= message_last;
    if (message_last)
      message <= signed_message(record_next, LAST_POSITION);
    else
      message <= signed_message(finished, message_position);
    sum <= add_message(sum_last ? q_last : buffer_q, message);
  end

  // --------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------

  logic [4:0] expected_min1;
  logic [4:0] expected_min2;

  assign expected_min1 = (q_magnitude < base_min1) ? q_magnitude : base_min1;
  assign expected_min2 = (q_magnitude < base_min1) ? base_min1
                       : ((q_magnitude < base_min2) ? q_magnitude : base_min2);

  // The minima must be complete one edge after the value arrives.
  logic       checked;
  logic [4:0] checked_min1;
  logic [4:0] checked_min2;

  always_ff @(posedge clk) begin
    checked      <= q_valid && !reset;
    checked_min1 <= expected_min1;
    checked_min2 <= expected_min2;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(checked && (min1 != checked_min1 || min2 != checked_min2)))
    else $error("schio_decoder_lane: two-minimum update not complete in one cycle");

endmodule
