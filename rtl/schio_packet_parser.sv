// --------------------------------------------------------------------
// schio_packet_parser.sv
// Slot stream packet parser and frame buffer tracking
// --------------------------------------------------------------------

module schio_packet_parser (
  input  logic             clk,
  input  logic             reset,
  input  logic             stream_reset,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [65:0]      beat,
  output logic             beat_take,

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
  // Packet codes and configuration defaults
  // --------------------------------------------------------------------

  localparam logic [7:0]  TYPE_FRAME         = 8'h01;
  localparam logic [7:0]  TYPE_CONFIG        = 8'h02;
  localparam logic [9:0]  LAST_SYMBOL        = 10'd1023;
  localparam logic [2:0]  DEFAULT_EXCHANGES  = 3'd4;
  localparam logic [2:0]  DEFAULT_ITERATIONS = 3'd2;
  localparam logic [7:0]  DEFAULT_SCALE      = 8'd16;
  localparam logic [23:0] DEFAULT_TABLE      = {3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2, 3'd3, 3'd5};

  typedef enum logic [1:0] {
    SEEK,
    FRAME,
    CONFIG,
    SKIP
  } state_t;

  // --------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------

  logic        first;
  logic        last;
  logic [63:0] data;
  logic [7:0]  packet_type;
  logic        fill_free;
  logic        header;
  logic        frame_header;
  logic        config_header;
  logic        symbol;
  logic        config_beat;
  logic        config_legal;
  logic        frame_complete;
  logic        stall;

  state_t      state;
  logic [9:0]  symbol_count;
  logic        fill_buffer;

  assign first       = beat[65];
  assign last        = beat[64];
  assign data        = beat[63:0];
  assign packet_type = data[63:56];
  assign fill_free   = ~buffer_full[fill_buffer];

  assign header        = beat_valid & first;
  assign frame_header  = header & (packet_type == TYPE_FRAME);
  assign config_header = header & (packet_type == TYPE_CONFIG);

  // A frame header waits for a free buffer unless its s_last already drops it.
  assign stall     = frame_header & ~last & ~fill_free;
  assign beat_take = beat_valid & ~stall;

  assign symbol         = beat_valid & ~first & (state == FRAME);
  assign config_beat    = beat_valid & ~first & (state == CONFIG);
  assign frame_complete = symbol & last & (symbol_count == LAST_SYMBOL);

  assign config_legal = (data[3:0] >= 4'd1) & (data[3:0] <= 4'd4)
                      & (data[7:4] >= 4'd1) & (data[7:4] <= 4'd4)
                      & (data[15:8] != 8'd0);

  // --------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (stream_reset) begin
      state        <= SEEK;
      symbol_count <= 10'd0;
    end else if (beat_take) begin
      if (first) begin
        symbol_count <= 10'd0;
        if (last) begin
          state <= SEEK;
        end else if (frame_header) begin
          state <= FRAME;
        end else if (config_header) begin
          state <= CONFIG;
        end else begin
          state <= SKIP;
        end
      end else begin
        case (state)
          FRAME: begin
            symbol_count <= symbol_count + 10'd1;
            if (last) begin
              state <= SEEK;
            end else if (symbol_count == LAST_SYMBOL) begin
              state <= SKIP;
            end
          end
          CONFIG: begin
            state <= last ? SEEK : SKIP;
          end
          SKIP: begin
            if (last) begin
              state <= SEEK;
            end
          end
          default: begin
            state <= SEEK;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------
  // Frame buffers
  // --------------------------------------------------------------------

  // Only a core reset clears the buffers, so a front-end reset keeps received frames.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b0;
      buffer_full <= 2'b00;
    end else begin
      if (frame_complete) begin
        fill_buffer <= ~fill_buffer;
      end
      for (int f = 0; f < 2; f++) begin
        if (frame_complete && fill_buffer == 1'(f)) begin
          buffer_full[f] <= 1'b1;
        end else if (buffer_release[f]) begin
          buffer_full[f] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) reset !== 1'b0 || (frame_complete && ~fill_free) !== 1'b1)
    else $error("schio_packet_parser: frame completed into a full buffer");

  // --------------------------------------------------------------------
  // Configuration and per-buffer shadows
  // --------------------------------------------------------------------

  logic        config_clk;
  logic [2:0]  exchanges;
  logic [2:0]  iterations;
  logic [7:0]  scale;
  logic [23:0] correction;

  schio_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_beat & last & config_legal),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      exchanges  <= DEFAULT_EXCHANGES;
      iterations <= DEFAULT_ITERATIONS;
      scale      <= DEFAULT_SCALE;
      correction <= DEFAULT_TABLE;
    end else begin
      exchanges  <= data[2:0];
      iterations <= data[6:4];
      scale      <= data[15:8];
      correction <= data[39:16];
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_shadow
    logic        shadow_clk;
    logic [2:0]  shadow_exchanges;
    logic [2:0]  shadow_iterations;
    logic [7:0]  shadow_scale;
    logic [23:0] shadow_table;

    schio_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (frame_header & beat_take & ~last & fill_buffer == 1'(f)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (reset) begin
        shadow_exchanges  <= DEFAULT_EXCHANGES;
        shadow_iterations <= DEFAULT_ITERATIONS;
        shadow_scale      <= DEFAULT_SCALE;
        shadow_table      <= DEFAULT_TABLE;
      end else begin
        shadow_exchanges  <= exchanges;
        shadow_iterations <= iterations;
        shadow_scale      <= scale;
        shadow_table      <= correction;
      end
    end

    assign buffer_exchanges[f]  = shadow_exchanges;
    assign buffer_iterations[f] = shadow_iterations;
    assign buffer_scale[f]      = shadow_scale;
    assign buffer_table[f]      = shadow_table;
  end

  // --------------------------------------------------------------------
  // Symbol pairing and slot RAM writes
  // --------------------------------------------------------------------

  logic        even_clk;
  logic        odd_clk;
  logic [63:0] even_symbol;
  logic [63:0] odd_symbol;

  schio_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (symbol & ~symbol_count[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (even_clk)
  );

  schio_clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (symbol & symbol_count[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (odd_clk)
  );

  // The even symbol register also holds the write data. It is next loaded one edge
  // after the pair's write request at the earliest, when the RAM has already sampled it.
  always_ff @(posedge even_clk) begin
    even_symbol <= data;
  end

  always_ff @(posedge odd_clk) begin
    odd_symbol        <= data;
    slot_write_buffer <= fill_buffer;
    slot_write_pair   <= symbol_count[9:1];
  end

  assign slot_write_data = {odd_symbol, even_symbol};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= 1'b0;
    end else begin
      slot_write <= symbol & symbol_count[0];
    end
  end

endmodule
