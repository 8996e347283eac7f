// --------------------------------------------------------------------
// schio_async_fifo.sv
// Eight-word asynchronous FIFO with Gray pointers
// --------------------------------------------------------------------

module schio_async_fifo #(
  parameter int WIDTH = 66
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_take,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_seen;
  logic [3:0]       read_pointer_seen;
  logic [3:0]       write_pointer_next;
  logic             write_ready_q;
  logic             push;
  logic [WIDTH-1:0] storage [DEPTH];

  schio_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .in  (read_gray),
    .out (read_gray_seen)
  );

  assign read_pointer_seen  = gray_to_binary(read_gray_seen);
  assign write_ready        = write_ready_q & ~write_reset;
  assign push               = write_valid & write_ready;
  assign write_pointer_next = write_pointer + {3'd0, push};

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
      write_ready_q <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
      write_ready_q <= (write_pointer_next - read_pointer_seen) != 4'd8;
    end
  end

  // storage words
  // The words have no reset, and the read side can still take them while the write side is in
  // reset, so their gates open only for a push and stay shut during reset.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    schio_clock_gate u_word_gate (
      .clk       (write_clk),
      .enable    (push && write_pointer[2:0] == i),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  assert property (@(posedge write_clk) write_reset !== 1'b0
                   || (push && (write_pointer - read_pointer_seen) == 4'd8) !== 1'b1)
    else $error("schio_async_fifo: write into a full FIFO");

  // --------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------

  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_seen;
  logic [3:0] write_pointer_seen;
  logic       pop;
  logic       read_data_clk;

  schio_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .in  (write_gray),
    .out (write_gray_seen)
  );

  // The extra register keeps the write pointer one edge behind the front-end reset
  // state, so a pointer cleared by that reset never reaches a read side out of reset.
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      write_pointer_seen <= 4'd0;
    end else begin
      write_pointer_seen <= gray_to_binary(write_gray_seen);
    end
  end

  assign pop               = ~read_reset & (read_pointer != write_pointer_seen) & (~read_valid | read_take);
  assign read_pointer_next = read_pointer + {3'd0, pop};

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
      read_valid   <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      read_valid   <= pop | (read_valid & ~read_take);
    end
  end

  schio_clock_gate u_read_data_gate (
    .clk       (read_clk),
    .enable    (pop),
    .reset     (read_reset),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_pointer[2:0]];
  end

  assert property (@(posedge read_clk) (pop && read_reset) !== 1'b1)
    else $error("schio_async_fifo: read during reset");

  assert property (@(posedge read_clk) read_reset !== 1'b0
                   || (pop && read_pointer == write_pointer_seen) !== 1'b1)
    else $error("schio_async_fifo: read from an empty FIFO");

endmodule
