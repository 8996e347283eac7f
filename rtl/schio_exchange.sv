// --------------------------------------------------------------------
// schio_exchange.sv
// Demapper exchange pass with interleaver and posterior update
// --------------------------------------------------------------------

module schio_exchange
  import schio_code_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         exchange_start,
  input  logic         exchange_buffer,
  input  logic         exchange_first,
  input  logic [7:0]   exchange_scale,
  input  logic [23:0]  exchange_table,
  output logic         exchange_done,

  output logic         slot_read,
  output logic         slot_read_buffer,
  output logic [8:0]   slot_read_pair,
  input  logic [127:0] slot_read_data,

  output logic         exchange_post_read,
  output logic [6:0]   exchange_post_read_column,
  input  logic [191:0] post_read_data,
  output logic         exchange_post_write,
  output logic [6:0]   exchange_post_write_column,
  output logic [191:0] exchange_post_write_data
);

  // Pair w is read at edge e0 + w. Its LLR word is written back at e0 + w + 13, an odd
  // distance, so each LLR RAM reads on one cycle parity and writes on the other. The
  // posterior word of group g is written at e0 + 4g + 17, so the last one lands at
  // e0 + 525.
  localparam int DEMAP_STAGE = 2;
  localparam int LLR_STAGE   = DEMAP_STAGE + 10;
  localparam int WRITE_STAGE = LLR_STAGE + 1;

  // --------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------

  logic         pass_active;
  logic         first_q;
  logic [7:0]   scale_q;
  logic [23:0]  table_q;
  logic         read_active;
  logic [8:0]   read_pair;
  logic         setup_clk;

  assign slot_read      = read_active;
  assign slot_read_pair = read_pair;

  schio_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (exchange_start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (reset) begin
      first_q          <= 1'b0;
      slot_read_buffer <= 1'b0;
      scale_q          <= 8'd0;
      table_q          <= 24'd0;
    end else begin
      first_q          <= exchange_first;
      slot_read_buffer <= exchange_buffer;
      scale_q          <= exchange_scale;
      table_q          <= exchange_table;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      read_active <= 1'b0;
      read_pair   <= 9'd0;
    end else begin
      if (exchange_start) begin
        pass_active <= 1'b1;
      end else if (exchange_done) begin
        pass_active <= 1'b0;
      end
      if (exchange_start) begin
        read_active <= 1'b1;
        read_pair   <= 9'd0;
      end else if (read_active) begin
        read_active <= read_pair != 9'd511;
        read_pair   <= read_pair + 9'd1;
      end
    end
  end

  assert property (@(posedge clk) reset !== 1'b0 || (exchange_start && pass_active) !== 1'b1)
    else $error("schio_exchange: start during a pass");

  // --------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------

  // stage_valid[k] is high in cycle e0 + w + k for every pair w.
  logic [WRITE_STAGE-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-2:0], read_active};
    end
  end

  // --------------------------------------------------------------------
  // Posterior and LLR reads
  // --------------------------------------------------------------------

  logic             llr_read;
  logic [39:0]      llr_read_data;
  logic [1:0][19:0] llr;
  logic             llr_write;
  logic [8:0]       llr_write_word;
  logic [39:0]      llr_q;
  logic [6:0]       read_group_next;
  logic             post_read_q;
  logic [191:0]     post_hold;
  logic             llr_clk;
  logic             hold_clk;

  assign llr_read = read_active & ~first_q;

  // Group g is read at e0 + 4g, while its first pair is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      exchange_post_read <= 1'b0;
      post_read_q        <= 1'b0;
      read_group_next    <= 7'd1;
    end else begin
      exchange_post_read <= (exchange_start & ~exchange_first)
                          | (read_active & ~first_q & read_pair[1:0] == 2'd3 & read_pair != 9'd511);
      post_read_q        <= exchange_post_read;
      if (exchange_start) begin
        read_group_next <= 7'd1;
      end else if (read_active && read_pair[1:0] == 2'd3) begin
        read_group_next <= read_group_next + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exchange_start) begin
      exchange_post_read_column <= GROUP_COLUMN[0];
    end else if (read_active && read_pair[1:0] == 2'd3) begin
      exchange_post_read_column <= GROUP_COLUMN[read_group_next];
    end
  end

  schio_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (post_read_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    post_hold <= post_read_data;
  end

  schio_llr_memory u_llr_memory (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .read       (llr_read),
    .read_word  (read_pair),
    .read_data  (llr_read_data),
    .write      (llr_write),
    .write_word (llr_write_word),
    .write_data (llr)
  );

  schio_clock_gate u_llr_gate (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    llr_q <= llr_read_data;
  end

  // --------------------------------------------------------------------
  // Extrinsic and a priori values
  // --------------------------------------------------------------------

  // E = P - L for the eight bits of the pair, A = S15(E), and A = 0 in pass 0.
  logic [1:0]        front_pair;
  logic signed [6:0] extrinsic [8];
  logic [1:0][19:0]  a_priori;
  logic              front_clk;
  logic [1:0][19:0]  a_priori_q;
  logic [127:0]      metrics_q;

  always_ff @(posedge clk) begin
    if (reset || exchange_start) begin
      front_pair <= 2'd0;
    end else if (stage_valid[1]) begin
      front_pair <= front_pair + 2'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [5:0] posterior;
      logic signed [4:0] old_llr;
      posterior = '0;
      for (int pair = 0; pair < 4; pair++) begin
        if (front_pair == 2'(pair)) begin
          posterior = post_hold[6 * BIT_ELEMENT[8 * pair + j] +: 6];
        end
      end
      old_llr      = llr_q[5 * j +: 5];
      extrinsic[j] = 7'(posterior) - 7'(old_llr);
      if (first_q) begin
        a_priori[j / 4][5 * (j % 4) +: 5] = 5'd0;
      end else if (extrinsic[j] > 7'sd15) begin
        a_priori[j / 4][5 * (j % 4) +: 5] = 5'sd15;
      end else if (extrinsic[j] < -7'sd15) begin
        a_priori[j / 4][5 * (j % 4) +: 5] = -5'sd15;
      end else begin
        a_priori[j / 4][5 * (j % 4) +: 5] = 5'(extrinsic[j]);
      end
    end
  end

  schio_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  always_ff @(posedge front_clk) begin
    a_priori_q <= a_priori;
    metrics_q  <= slot_read_data;
  end

  // --------------------------------------------------------------------
  // Demapper
  // --------------------------------------------------------------------

  schio_demapper #(.D(2)) u_demapper (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .active     (pass_active),
    .scale      (scale_q),
    .correction (table_q),
    .metrics    (metrics_q),
    .a_priori   (a_priori_q),
    .llr        (llr)
  );

  // --------------------------------------------------------------------
  // Extrinsic delay to the demapper output
  // --------------------------------------------------------------------

  logic signed [6:0] extrinsic_delay [LLR_STAGE-DEMAP_STAGE+1][8];
  logic              delay_clk;

  schio_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (pass_active),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    extrinsic_delay[0] <= extrinsic;
    for (int k = 1; k <= LLR_STAGE - DEMAP_STAGE; k++) begin
      extrinsic_delay[k] <= extrinsic_delay[k-1];
    end
  end

  // --------------------------------------------------------------------
  // LLR write-back
  // --------------------------------------------------------------------

  assign llr_write = stage_valid[LLR_STAGE];

  always_ff @(posedge clk) begin
    if (reset || exchange_start) begin
      llr_write_word <= 9'd0;
    end else if (llr_write) begin
      llr_write_word <= llr_write_word + 9'd1;
    end
  end

  // --------------------------------------------------------------------
  // Posterior update
  // --------------------------------------------------------------------

  // P' = S31(E + L'), or L' in pass 0.
  logic signed [5:0] posterior_new [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [4:0] new_llr;
      logic signed [7:0] sum;
      new_llr = llr[j / 4][5 * (j % 4) +: 5];
      sum     = 8'(extrinsic_delay[LLR_STAGE-DEMAP_STAGE][j]) + 8'(new_llr);
      if (first_q) begin
        posterior_new[j] = 6'(new_llr);
      end else if (sum > 8'sd31) begin
        posterior_new[j] = 6'sd31;
      end else if (sum < -8'sd31) begin
        posterior_new[j] = -6'sd31;
      end else begin
        posterior_new[j] = 6'(sum);
      end
    end
  end

  // --------------------------------------------------------------------
  // Posterior word assembly and write
  // --------------------------------------------------------------------

  logic [1:0] write_pair;
  logic [6:0] write_group;
  logic       assemble;

  assign assemble = stage_valid[WRITE_STAGE-1];

  for (genvar pair = 0; pair < 4; pair++) begin : g_assembly
    logic              assembly_clk;
    logic signed [5:0] field [8];

    schio_clock_gate u_assembly_gate (
      .clk       (clk),
      .enable    (assemble && write_pair == 2'(pair)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      field <= posterior_new;
    end

    for (genvar j = 0; j < 8; j++) begin : g_element
      assign exchange_post_write_data[6 * BIT_ELEMENT[8 * pair + j] +: 6] = field[j];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || exchange_start) begin
      write_pair          <= 2'd0;
      write_group         <= 7'd0;
      exchange_post_write <= 1'b0;
      exchange_done       <= 1'b0;
    end else begin
      if (assemble) begin
        write_pair <= write_pair + 2'd1;
        if (write_pair == 2'd3) begin
          write_group <= write_group + 7'd1;
        end
      end
      exchange_post_write <= assemble & (write_pair == 2'd3);
      exchange_done       <= assemble & (write_pair == 2'd3) & (write_group == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    exchange_post_write_column <= GROUP_COLUMN[write_group];
  end

endmodule
