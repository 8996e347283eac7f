// --------------------------------------------------------------------
// schio_demapper_lane.sv
// Max-log demapper for one PPM-16 symbol
// --------------------------------------------------------------------

module schio_demapper_lane (
  input  logic        clk,
  input  logic [7:0]  scale,
  input  logic [7:0]  [2:0] correction,
  input  logic [15:0] [3:0] metrics,
  input  logic [3:0]  [4:0] a_priori,
  output logic [3:0]  [4:0] llr
);

  // --------------------------------------------------------------------
  // Stage 1: scaled metrics and a priori subset sums
  // --------------------------------------------------------------------

  // Sums over every subset of the four a priori values but the full set, indexed by
  // the subset's bit mask. Mask 0 is the empty sum.
  logic        [11:0] scaled_q     [16];
  logic signed [6:0]  subset_sum_q [15];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      scaled_q[k] <= scale * metrics[k];
    end
    for (int mask = 0; mask < 15; mask++) begin
      logic signed [6:0] sum;
      sum = 7'sd0;
      for (int j = 0; j < 4; j++) begin
        if (mask[j]) begin
          sum = sum + 7'(signed'(a_priori[j]));
        end
      end
      subset_sum_q[mask] <= sum;
    end
  end

  // --------------------------------------------------------------------
  // Stage 2: tree inputs
  // --------------------------------------------------------------------

  // x(b, k) adds A(j) for every other bit j that is 0 in slot k, in units of 1/16 LLR.
  logic signed [13:0] tree_input_q [4][16];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 16; k++) begin
        logic [3:0] mask;
        mask = ~4'(k) & ~(4'd1 << b);
        tree_input_q[b][k] <= signed'({2'd0, scaled_q[k]}) + 14'(subset_sum_q[mask] * 16);
      end
    end
  end

  // --------------------------------------------------------------------
  // Stages 3 to 8: max* trees
  // --------------------------------------------------------------------

  // Tree v of bit b takes the eight slots whose bit b equals v, in increasing order.
  logic signed [13:0] tree_result [4][2];

  for (genvar b = 0; b < 4; b++) begin : g_bit
    for (genvar value = 0; value < 2; value++) begin : g_tree
      logic signed [13:0] level1 [4];
      logic signed [13:0] level2 [2];

      for (genvar i = 0; i < 4; i++) begin : g_level1
        localparam int SLOT_A = (((2 * i) >> b) << (b + 1)) | (value << b) | ((2 * i) & ((1 << b) - 1));
        localparam int SLOT_B = (((2 * i + 1) >> b) << (b + 1)) | (value << b) | ((2 * i + 1) & ((1 << b) - 1));

        schio_max_star u_max_star (
          .clk        (clk),
          .correction (correction),
          .u          (tree_input_q[b][SLOT_A]),
          .v          (tree_input_q[b][SLOT_B]),
          .result     (level1[i])
        );
      end

      for (genvar i = 0; i < 2; i++) begin : g_level2
        schio_max_star u_max_star (
          .clk        (clk),
          .correction (correction),
          .u          (level1[2 * i]),
          .v          (level1[2 * i + 1]),
          .result     (level2[i])
        );
      end

      schio_max_star u_level3 (
        .clk        (clk),
        .correction (correction),
        .u          (level2[0]),
        .v          (level2[1]),
        .result     (tree_result[b][value])
      );
    end
  end

  // --------------------------------------------------------------------
  // Stages 9 and 10: difference and quantizer
  // --------------------------------------------------------------------

  logic signed [14:0] difference_q [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      difference_q[b] <= 15'(tree_result[b][0]) - 15'(tree_result[b][1]) + 15'sd8;
    end
  end

  // Q(a) = S15((a + 8) >>> 4) on the tree difference.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      logic signed [10:0] quotient;
      quotient = 11'(difference_q[b] >>> 4);
      if (quotient > 11'sd15) begin
        llr[b] <= 5'sd15;
      end else if (quotient < -11'sd15) begin
        llr[b] <= -5'sd15;
      end else begin
        llr[b] <= 5'(quotient);
      end
    end
  end

endmodule
