// --------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test through every scan chain of a netlist
// --------------------------------------------------------------------

`timescale 1ns/1ps

module schio_scan_tb;

  localparam int CHAINS      = 16;
  localparam int HALF_PERIOD = 5;
  localparam int EXTRA       = 64;

  logic        clk      = 1'b0;
  logic        fe_clk   = 1'b0;
  logic        rst_n    = 1'b1;
  logic        fe_rst_n = 1'b1;
  logic        scan_en  = 1'b1;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;
  wire         s_ready;
  wire         m_valid;
  wire  [63:0] m_data;
  wire         m_last;

  schio dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .fe_clk   (fe_clk),
    .fe_rst_n (fe_rst_n),
    .s_valid  (1'b0),
    .s_ready  (s_ready),
    .s_data   (64'b0),
    .s_last   (1'b0),
    .m_valid  (m_valid),
    .m_ready  (1'b0),
    .m_data   (m_data),
    .m_last   (m_last),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length  [CHAINS];
  int errors  [CHAINS];
  int checked [CHAINS];
  bit history [CHAINS][];

  // Every scan flop stores SI and drives QN, so a chain of odd length inverts the pattern.
  // Both clocks shift together, and the lockup latches take the fe_clk to clk turns.
  initial begin
    int longest;
    int cycles;
    int failed;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]))
        $fatal(1, "SCAN FAIL: no +length_%0d given", c);
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = longest + EXTRA;
    for (int c = 0; c < CHAINS; c++) begin
      history[c] = new[cycles + 1];
      errors[c]  = 0;
      checked[c] = 0;
    end

    for (int t = 1; t <= cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        history[c][t] = $urandom_range(1, 0);
        scan_in[c]    = history[c][t];
      end
      #HALF_PERIOD;
      clk    = 1'b1;
      fe_clk = 1'b1;
      #HALF_PERIOD;
      clk    = 1'b0;
      fe_clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          logic expected;
          expected = history[c][t - length[c] + 1] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0)
              $display("chain %0d: cycle %0d gives %b, expected %b", c, t, scan_out[c], expected);
            errors[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] < EXTRA)
        failed++;
    end
    if (failed != 0)
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
