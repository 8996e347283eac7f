// --------------------------------------------------------------------
// schio_check_memory.sv
// Check-record RAMs with prefetch and current record banks
// --------------------------------------------------------------------

module schio_check_memory (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         layer_read_done,
  input  logic [4:0]   layer_position,
  input  logic         transfer,
  input  logic [735:0] finished,
  output logic [735:0] record_ahead
);

  // --------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------

  // Step k runs in the cycle after edge T + k, T being the last read of the layer,
  // and requests the access sampled at T + k + 2. The next layer's last read comes
  // 13 edges later at the earliest, so a sequence ends before the next one starts.
  // Prefetch reads of layer position n + 2 fall on T + 3 .. T + 11, after the
  // current bank took layer n + 1 at T + 3. Writes of the finished layer n fall
  // on T + 6 .. T + 14, after its records were finished at T + 5.
  logic [3:0] step;
  logic [4:0] sequence_position;

  always_ff @(posedge clk) begin
    if (reset)
      step <= 4'd0;
    else if (layer_read_done)
      step <= 4'd1;
    else if (step == 4'd12)
      step <= 4'd0;
    else if (step != 4'd0)
      step <= step + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (layer_read_done)
      sequence_position <= layer_position;
  end

  logic       read_now;
  logic       write_now;
  logic [2:0] word_now;

  always_comb begin
    read_now  = 1'b0;
    write_now = 1'b0;
    word_now  = 3'd0;
    case (step)
      4'd1:    begin read_now  = 1'b1; word_now = 3'd0; end
      4'd2:    begin read_now  = 1'b1; word_now = 3'd1; end
      4'd3:    begin read_now  = 1'b1; word_now = 3'd2; end
      4'd4:    begin write_now = 1'b1; word_now = 3'd0; end
      4'd5:    begin read_now  = 1'b1; word_now = 3'd3; end
      4'd6:    begin write_now = 1'b1; word_now = 3'd1; end
      4'd7:    begin read_now  = 1'b1; word_now = 3'd4; end
      4'd8:    begin write_now = 1'b1; word_now = 3'd2; end
      4'd9:    begin read_now  = 1'b1; word_now = 3'd5; end
      4'd10:   begin write_now = 1'b1; word_now = 3'd3; end
      4'd11:   begin write_now = 1'b1; word_now = 3'd4; end
      4'd12:   begin write_now = 1'b1; word_now = 3'd5; end
      default: begin end
    endcase
  end

  // --------------------------------------------------------------------
  // RAM requests
  // --------------------------------------------------------------------

  logic [4:0] prefetch_position;
  logic [7:0] read_base;
  logic [7:0] write_base;
  logic       ram_read;
  logic       ram_write;
  logic [7:0] ram_address;
  logic [2:0] ram_word;

  assign prefetch_position = sequence_position + 5'd2;
  assign read_base         = {prefetch_position, 2'b00} + {1'b0, prefetch_position, 1'b0};
  assign write_base        = {sequence_position, 2'b00} + {1'b0, sequence_position, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_read  <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_read  <= read_now;
      ram_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= (write_now ? write_base : read_base) + {5'd0, word_now};
    ram_word    <= word_now;
  end

  logic [127:0] write_word;

  always_comb begin
    case (ram_word)
      3'd0:    write_word = finished[127:0];
      3'd1:    write_word = finished[255:128];
      3'd2:    write_word = finished[383:256];
      3'd3:    write_word = finished[511:384];
      3'd4:    write_word = finished[639:512];
      default: write_word = {32'd0, finished[735:640]};
    endcase
  end

  logic         ram_clk;
  logic [127:0] read_word;

  schio_clock_gate u_ram_gate (
    .clk       (clk),
    .enable    (ram_read | ram_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  for (genvar half = 0; half < 2; half++) begin : g_ram
    schio_sram_256x64 u_ram (
      .clk        (ram_clk),
      .reset      (reset),
      .read       (ram_read),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (write_word[64 * half +: 64]),
      .read_data  (read_word[64 * half +: 64])
    );
  end

  // --------------------------------------------------------------------
  // Prefetch bank
  // --------------------------------------------------------------------

  logic [5:0]   load_slice;
  logic [735:0] prefetch;

  always_ff @(posedge clk) begin
    if (reset)
      load_slice <= 6'd0;
    else
      load_slice <= ram_read ? 6'(1 << ram_word) : 6'd0;
  end

  for (genvar slice = 0; slice < 6; slice++) begin : g_prefetch
    localparam int WIDTH = (slice == 5) ? 96 : 128;
    logic slice_clk;

    schio_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_slice[slice]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    logic [WIDTH-1:0] slice_records;

    always_ff @(posedge slice_clk) begin
      slice_records <= read_word[WIDTH-1:0];
    end

    assign prefetch[128 * slice +: WIDTH] = slice_records;
  end

  // --------------------------------------------------------------------
  // Current bank
  // --------------------------------------------------------------------

  logic         current_clk;
  logic [735:0] current;

  schio_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (transfer),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= prefetch;
  end

  // The lanes take their records one stage ahead of the current bank. A read in that
  // stage while the bank is loaded already belongs to the prefetched layer.
  assign record_ahead = transfer ? prefetch : current;

endmodule
