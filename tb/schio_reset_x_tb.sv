// --------------------------------------------------------------------
// schio_reset_x_tb.sv
// Four-state check of the outputs after reset
// --------------------------------------------------------------------

`timescale 1ns/1ps

module schio_reset_x_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam real        CLK_PERIOD_NS  = 0.909;
  localparam real        FE_PERIOD_NS   = 2.5;
  localparam real        FE_PHASE_NS    = 0.613;
  localparam real        SAMPLE_LEAD_NS = 0.02;
  localparam int         SYMBOL_BEATS   = 1024;
  localparam int         LONG_FE_EDGES  = 8;
  localparam int         SHORT_FE_EDGES = 3;
  localparam int         READY_LOW_EDGE = 3;
  localparam int         CORE_EDGES     = 16;
  localparam int         QUIET_CYCLES   = 400;
  localparam int         RELEASE_LIMIT  = 10;
  localparam int         DECODE_LIMIT   = 20000;
  localparam int         ERROR_LIMIT    = 10;

  localparam logic [7:0] TYPE_FRAME     = 8'h01;
  localparam logic [7:0] TYPE_CONFIG    = 8'h02;

  // One exchange of one iteration keeps the decode short. Scale 1.0, default table.
  localparam logic [39:0] QUICK_CONFIG  = 40'h00_129d_1011;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        fe_clk;
  logic        fe_rst_n;
  logic        s_valid;
  logic        s_ready;
  logic [63:0] s_data;
  logic        s_last;
  logic        m_valid;
  logic        m_ready;
  logic [63:0] m_data;
  logic        m_last;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  schio dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .fe_clk   (fe_clk),
    .fe_rst_n (fe_rst_n),
    .s_valid  (s_valid),
    .s_ready  (s_ready),
    .s_data   (s_data),
    .s_last   (s_last),
    .m_valid  (m_valid),
    .m_ready  (m_ready),
    .m_data   (m_data),
    .m_last   (m_last),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  event core_sample;
  event fe_sample;

  initial begin : core_clock
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> core_sample;
      #(SAMPLE_LEAD_NS);
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : front_end_clock
    fe_clk = 1'b0;
    #(FE_PHASE_NS);
    forever begin
      #(FE_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      -> fe_sample;
      #(SAMPLE_LEAD_NS);
      fe_clk = 1'b1;
      #(FE_PERIOD_NS / 2.0);
      fe_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  // The core side must be in reset 10 ns plus four clk cycles after rst_n
  // falls (CORE_EDGES), and s_ready low from the third fe_clk edge after
  // either pin falls. Each group of checks starts there and stays on.
  bit     core_armed  = 0;
  bit     front_armed = 0;
  int     core_edges  = 0;
  int     pin_edges   = 0;
  int     errors      = 0;
  longint core_cycle  = 0;

  function automatic void report(string message);
    errors++;
    $error("reset_x: %s at %0.3f ns", message, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("RESET_X FAIL: %0d errors, run stopped", errors);
      $fatal(1);
    end
  endfunction

  always @(core_sample) begin
    core_cycle++;
    if (rst_n === 1'b0)
      core_edges++;
    else
      core_edges = 0;

    if (core_edges >= CORE_EDGES)
      core_armed = 1;

    if (core_armed) begin
      if ($isunknown(m_valid))
        report($sformatf("m_valid is %b", m_valid));
      if ($isunknown(m_last))
        report($sformatf("m_last is %b", m_last));
      if ($isunknown(m_data))
        report($sformatf("m_data is %h", m_data));
      if (core_edges >= CORE_EDGES && m_valid !== 1'b0)
        report($sformatf("m_valid is %b in core reset", m_valid));
    end
  end

  always @(fe_sample) begin
    if (rst_n !== 1'b1 || fe_rst_n !== 1'b1)
      pin_edges++;
    else
      pin_edges = 0;

    if (pin_edges >= READY_LOW_EDGE)
      front_armed = 1;

    if (front_armed) begin
      if ($isunknown(s_ready))
        report($sformatf("s_ready is %b", s_ready));
      if (pin_edges >= READY_LOW_EDGE && s_ready !== 1'b0)
        report($sformatf("s_ready is %b in reset", s_ready));
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  task automatic drive_beat(logic [63:0] data, logic last);
    s_valid = 1'b1;
    s_data  = data;
    s_last  = last;
    do
      @(fe_sample);
    while (s_ready !== 1'b1);
    @(posedge fe_clk);
    #(SAMPLE_LEAD_NS);
    s_valid = 1'b0;
  endtask

  task automatic send_frame();
    drive_beat({TYPE_FRAME, 56'h0}, 1'b0);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++)
      drive_beat({4{16'(beat * 40503 + 12345)}}, beat == SYMBOL_BEATS - 1);
  endtask

  task automatic hold_reset(bit core, bit front_end, int edges);
    @(posedge fe_clk);
    #(SAMPLE_LEAD_NS);
    if (core)
      rst_n = 1'b0;
    if (front_end)
      fe_rst_n = 1'b0;
    repeat (edges)
      @(posedge fe_clk);
    #(SAMPLE_LEAD_NS);
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
  endtask

  // After a release nothing is due, so m_valid must stay low and s_ready
  // must rise.
  task automatic check_quiet(string after);
    int edges = 0;

    while (s_ready !== 1'b1 && edges <= RELEASE_LIMIT) begin
      @(fe_sample);
      edges++;
    end
    if (s_ready !== 1'b1)
      report($sformatf("s_ready still low %0d fe_clk edges after %s", edges, after));
    repeat (QUIET_CYCLES) begin
      @(core_sample);
      if (m_valid !== 1'b0)
        report($sformatf("m_valid is %b after %s with no frame due", m_valid, after));
    end
  endtask

  initial begin : run
    longint start;

    // Every register of the block starts unknown, with both resets low
    // from time zero and the output stalled.
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    m_ready  = 1'b0;
    s_valid  = 1'b0;
    s_data   = '0;
    s_last   = 1'b0;
    repeat (LONG_FE_EDGES)
      @(posedge fe_clk);
    #(SAMPLE_LEAD_NS);
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    check_quiet("the first reset");
    $display("reset_x: outputs known after the reset from an unknown start");

    // Core reset while a decoded beat waits on m_ready low
    drive_beat({TYPE_CONFIG, 56'h0}, 1'b0);
    drive_beat({24'h0, QUICK_CONFIG}, 1'b1);
    send_frame();
    start = core_cycle;
    while (m_valid !== 1'b1) begin
      @(core_sample);
      if (core_cycle - start > DECODE_LIMIT) begin
        report("no decoded beat before the core reset");
        break;
      end
    end
    $display("reset_x: m_valid high %0d clk cycles after the frame, at %0.3f ns", core_cycle - start,
             $realtime);
    repeat (20)
      @(core_sample);
    // A pulse of the shortest length must still clear the held beat.
    hold_reset(1, 0, SHORT_FE_EDGES);
    check_quiet("the core reset with m_valid high and m_ready low");
    $display("reset_x: outputs known after the core reset with the output stalled");

    // Front-end reset alone, then both
    hold_reset(0, 1, SHORT_FE_EDGES);
    check_quiet("the front-end reset");
    hold_reset(1, 1, LONG_FE_EDGES);
    check_quiet("both resets");

    if (errors == 0)
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
