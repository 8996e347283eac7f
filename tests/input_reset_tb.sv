// --------------------------------------------------------------------
// input_reset_tb.sv
// Front-end reset behind a frame header waiting for a buffer
// --------------------------------------------------------------------

`timescale 1ps/1ps

module input_reset_tb;

  // --------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------

  localparam int          FE_PERIOD     = 2500;
  localparam int          HOLD          = 20;
  localparam int          FIRST_CYCLE   = -8;
  localparam int          LAST_CYCLE    = 8;
  localparam int          CYCLES        = LAST_CYCLE - FIRST_CYCLE + 1;
  localparam int          POINTS        = 8;
  localparam int          PHASES        = 2;
  localparam int          RESET_EDGES   = 10;
  localparam int          READY_LIMIT   = 11;
  localparam int          SYMBOL_BEATS  = 1024;
  localparam int          ERROR_LIMIT   = 20;

  // Edge 3 of the front-end reset lies this many fe_clk periods after the edge that sets the
  // trial's clock phase. The stall behind H is complete some 2,080 periods after that edge, and
  // each trial checks that it is.
  localparam int          EDGE3_PERIODS = 2096;

  // beats of P, A, B and H's header, then the eight behind H
  localparam int          STALL_BEATS   = 2 + 2 * (SYMBOL_BEATS + 1) + 1 + 8;

  // outcomes
  localparam int          OUTCOME_C     = 0;
  localparam int          OUTCOME_P     = 1;
  localparam int          OUTCOME_G     = 2;
  localparam int          OUTCOME_OTHER = 3;

  localparam logic [63:0] FRAME_HEADER   = 64'h0100_0000_0000_0000;
  localparam logic [63:0] CONFIG_HEADER  = 64'h0200_0000_0000_0000;
  localparam logic [63:0] UNKNOWN_HEADER = 64'h0700_0000_0000_0000;
  localparam int          UNKNOWN_BEATS  = 20;

  // configuration beats: table, scale, iterations, exchanges
  localparam logic [63:0] CONFIG_P = {24'h0, 24'h2c_b1d4, 8'd64, 4'd3, 4'd2};
  localparam logic [63:0] CONFIG_C = {24'h0, 24'h6b_5a3c, 8'd144, 4'd4, 4'd3};
  localparam logic [63:0] CONFIG_G = {24'h0, 24'hfa_c688, 8'd223, 4'd1, 4'd1};

  // --------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------

  int     clk_period = 909;
  longint clk_origin;
  logic   clk = 1'b0;
  logic   fe_clk = 1'b0;
  longint fe_stretch = 0;
  longint fe_rise = 0;

  // --------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------

  logic             rst_n = 1'b0;
  logic             fe_rst_n = 1'b0;
  logic             reset;
  logic             s_valid = 1'b0;
  logic             s_ready;
  logic [63:0]      s_data = '0;
  logic             s_last = 1'b0;
  logic             slot_write;
  logic             slot_write_buffer;
  logic [8:0]       slot_write_pair;
  logic [127:0]     slot_write_data;
  logic [1:0]       buffer_full;
  logic [1:0][2:0]  buffer_exchanges;
  logic [1:0][2:0]  buffer_iterations;
  logic [1:0][7:0]  buffer_scale;
  logic [1:0][23:0] buffer_table;
  logic [1:0]       buffer_release = 2'b00;

  schio_input u_input (
    .clk               (clk),
    .rst_n             (rst_n),
    .fe_clk            (fe_clk),
    .fe_rst_n          (fe_rst_n),
    .scan_en           (1'b0),
    .reset             (reset),
    .s_valid           (s_valid),
    .s_ready           (s_ready),
    .s_data            (s_data),
    .s_last            (s_last),
    .slot_write        (slot_write),
    .slot_write_buffer (slot_write_buffer),
    .slot_write_pair   (slot_write_pair),
    .slot_write_data   (slot_write_data),
    .buffer_full       (buffer_full),
    .buffer_exchanges  (buffer_exchanges),
    .buffer_iterations (buffer_iterations),
    .buffer_scale      (buffer_scale),
    .buffer_table      (buffer_table),
    .buffer_release    (buffer_release)
  );

  // --------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------

  logic [64:0] queue [$];
  int          accepted = 0;
  logic        sender_stop = 1'b0;

  // The sender is reset with the pin, so from edge 1 on it offers nothing and leaves the legal
  // configuration beat G on the pins with s_last high.
  always @(negedge fe_rst_n) sender_stop = 1'b1;

  always @(posedge fe_clk) begin
    if (s_valid && s_ready) begin
      accepted++;
      void'(queue.pop_front());
    end
    if (sender_stop) begin
      sender_stop = 1'b0;
      queue.delete();
      #HOLD;
      s_valid = 1'b0;
      s_last  = 1'b1;
      s_data  = CONFIG_G;
    end else begin
      #HOLD;
      if (fe_rst_n && queue.size() > 0) begin
        s_valid = 1'b1;
        {s_last, s_data} = queue[0];
      end else begin
        s_valid = 1'b0;
      end
    end
  end

  task automatic send(input logic [63:0] data, input logic last);
    queue.push_back({last, data});
  endtask

  task automatic send_frame(input int symbols);
    send(FRAME_HEADER, 1'b0);
    for (int beat = 0; beat < symbols; beat++)
      send({$urandom, $urandom}, beat == symbols - 1);
  endtask

  task automatic send_config(input logic [63:0] value);
    send(CONFIG_HEADER, 1'b0);
    send(value, 1'b1);
  endtask

  // --------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------

  longint edge3_time;
  longint release_time;
  int     release_edges = 0;
  int     rises [$];
  logic   watch = 1'b0;
  logic   [1:0] full_seen = 2'b00;
  int     errors = 0;

  always @(negedge fe_rst_n) begin
    repeat (3) @(posedge fe_clk);
    edge3_time = $time;
  end

  always @(posedge clk) begin
    if (buffer_release !== 2'b00) begin
      release_edges++;
      release_time = $time;
    end
    for (int f = 0; f < 2; f++) begin
      if (buffer_full[f] === 1'b1 && full_seen[f] !== 1'b1)
        rises.push_back(f);
    end
    full_seen = buffer_full;
  end

  // Outputs known from the first release of the power-up reset on
  always @(posedge clk) begin
    if (watch && $isunknown({s_ready, reset, slot_write, buffer_full, buffer_exchanges,
                             buffer_iterations, buffer_scale, buffer_table}))
      fail($sformatf("unknown output at %0d ps: s_ready %b, reset %b, slot_write %b, buffer_full %b",
                     $time, s_ready, reset, slot_write, buffer_full));
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $error("input_reset_tb: %s", message);
  endfunction

  // --------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------

  function automatic longint wrap(input longint value, input longint period);
    longint result = value % period;
    return result < 0 ? result + period : result;
  endfunction

  function automatic logic [63:0] attached(input int f);
    return {24'h0, buffer_table[f], buffer_scale[f], 1'b0, buffer_iterations[f], 1'b0,
            buffer_exchanges[f]};
  endfunction

  function automatic int classify(input logic [63:0] value);
    if (value === CONFIG_C)
      return OUTCOME_C;
    if (value === CONFIG_P)
      return OUTCOME_P;
    if (value === CONFIG_G)
      return OUTCOME_G;
    return OUTCOME_OTHER;
  endfunction

  // Waits for s_ready seen high, at most READY_LIMIT edges after a release
  task automatic wait_ready(input string what);
    int edges = 0;
    do begin
      @(posedge fe_clk);
      edges++;
    end while (s_ready !== 1'b1 && edges < READY_LIMIT);
    if (s_ready !== 1'b1)
      fail($sformatf("s_ready still low %0d fe_clk edges after the release of %s", edges, what));
  endtask

  // --------------------------------------------------------------------
  // One placement
  // --------------------------------------------------------------------

  int   outcome [CYCLES][4];
  int   slots_hit [CYCLES][POINTS];
  int   early_beats = 0;
  int   phase_base [PHASES];
  logic release_done;

  task automatic run_trial(input int cycle, input int slot, input int phase, input int low_periods);
    longint target;
    longint set_phase;
    longint set_edge;
    longint edge3;
    longint release_edge;
    longint fall;
    longint offset;
    longint fraction;
    int     measured_cycle;
    int     frame_a;
    int     frame_b;
    int     beats_before;
    int     waited;
    int     result;

    // Clock phase, so that edge 3 lies target ps after a clk edge
    target    = phase_base[phase] + slot * clk_period / POINTS;
    set_phase = wrap(target - longint'(EDGE3_PERIODS) * FE_PERIOD, clk_period);
    @(posedge fe_clk);
    fe_stretch = wrap(set_phase - (fe_rise + FE_PERIOD - clk_origin), clk_period);
    set_edge   = fe_rise + FE_PERIOD + fe_stretch;
    @(posedge fe_clk);
    if ($time != set_edge)
      fail($sformatf("fe_clk edge at %0d ps, expected %0d ps", $time, set_edge));

    // Both resets, so every placement starts from the default state
    #(FE_PERIOD / 2);
    rst_n    = 1'b0;
    fe_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge fe_clk);
    #(FE_PERIOD / 2);
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    wait_ready("both resets");
    watch = 1'b1;
    accepted = 0;
    rises.delete();

    // P, frames A and B, H, then C and D behind it
    send_config(CONFIG_P);
    send_frame(SYMBOL_BEATS);
    send_frame(SYMBOL_BEATS);
    send_frame(1);
    send_config(CONFIG_C);
    send(UNKNOWN_HEADER, 1'b0);
    for (int beat = 1; beat < UNKNOWN_BEATS; beat++)
      send({$urandom, $urandom}, beat == UNKNOWN_BEATS - 1);

    edge3        = set_edge + longint'(EDGE3_PERIODS) * FE_PERIOD;
    release_edge = edge3 - target - longint'(cycle) * clk_period;
    fall         = edge3 - 2 * FE_PERIOD - $urandom_range(FE_PERIOD / 5, FE_PERIOD * 4 / 5);
    if (wrap(release_edge - clk_origin, clk_period) != 0)
      fail($sformatf("release at %0d ps is not a clk edge", release_edge));

    // The stall must be complete before the release and the fall
    #((release_edge - clk_period < fall ? release_edge - clk_period : fall) - $time);
    if (accepted != STALL_BEATS || s_ready !== 1'b0 || rises.size() != 2 || buffer_full !== 2'b11) begin
      fail($sformatf("no stall behind H at %0d ps: %0d beats accepted, s_ready %b, buffer_full %b",
                     $time, accepted, s_ready, buffer_full));
      return;
    end
    frame_a = rises[0];
    frame_b = rises[1];
    beats_before = accepted;
    release_edges = 0;

    // Release pulse of A's buffer, sampled at release_edge
    release_done = 1'b0;
    fork
      begin
        #(release_edge - clk_period / 2 - $time);
        buffer_release[frame_a] = 1'b1;
        #(clk_period);
        buffer_release = 2'b00;
        release_done = 1'b1;
      end
    join_none

    // Front-end reset
    #(fall - $time);
    fe_rst_n = 1'b0;
    #(low_periods * FE_PERIOD);
    fe_rst_n = 1'b1;
    wait_ready("fe_rst_n");
    wait (release_done);
    early_beats += accepted - beats_before;
    if (release_edges != 1 || buffer_full[frame_a] !== 1'b0)
      fail($sformatf("release of buffer %0d not seen: %0d edges, buffer_full %b", frame_a,
                     release_edges, buffer_full));

    // Frame X, which must take A's buffer
    send_frame(SYMBOL_BEATS);
    waited = 0;
    while (buffer_full[frame_a] !== 1'b1 && waited < 2 * (SYMBOL_BEATS + 20)) begin
      @(posedge fe_clk);
      waited++;
    end
    repeat (2) @(posedge clk);

    // Placement of edge 3 against the release edge, as measured
    offset         = edge3_time - release_time;
    fraction       = wrap(offset, clk_period);
    measured_cycle = int'((offset - fraction) / clk_period);
    if (edge3_time != edge3 || release_time != release_edge || measured_cycle != cycle) begin
      fail($sformatf("edge 3 at %0d ps and release at %0d ps, planned %0d and %0d", edge3_time,
                     release_time, edge3, release_edge));
      return;
    end
    slots_hit[cycle - FIRST_CYCLE][fraction * POINTS / clk_period]++;

    // Configuration attached to X, and to B, which the reset must not touch
    result = classify(attached(frame_a));
    if (buffer_full !== 2'b11) begin
      result = OUTCOME_OTHER;
      fail($sformatf("frame X never filled buffer %0d (buffer_full %b), edge 3 %0d ps after the release edge",
                     frame_a, buffer_full, offset));
    end else if (result == OUTCOME_G) begin
      fail($sformatf("configuration G applied to frame X, edge 3 %0d ps after the release edge (cycle %0d), pin low %0d fe_clk cycles",
                     offset, cycle, low_periods));
    end else if (result == OUTCOME_OTHER) begin
      fail($sformatf("frame X got configuration %h, neither C nor P, edge 3 %0d ps after the release edge",
                     attached(frame_a), offset));
    end
    if (classify(attached(frame_b)) != OUTCOME_P)
      fail($sformatf("frame B's configuration changed to %h", attached(frame_b)));
    outcome[cycle - FIRST_CYCLE][result]++;
  endtask

  // --------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------

  initial begin
    int trials;
    int total [4];
    int uncovered;

    void'($value$plusargs("period_ps=%d", clk_period));
    clk_origin = clk_period - clk_period / 2;

    fork
      forever begin
        #(clk_period - clk_period / 2) clk = 1'b1;
        #(clk_period / 2) clk = 1'b0;
      end
      forever begin
        #(FE_PERIOD / 2 + fe_stretch);
        fe_stretch = 0;
        fe_clk  = 1'b1;
        fe_rise = $time;
        #(FE_PERIOD / 2);
        fe_clk  = 1'b0;
      end
    join_none

    // Random phases, kept a tenth of a slot away from the slot edges
    for (int phase = 0; phase < PHASES; phase++)
      phase_base[phase] = $urandom_range(clk_period / POINTS / 10, clk_period / POINTS * 9 / 10);

    trials = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        for (int slot = 0; slot < POINTS; slot++) begin
          run_trial(cycle, slot, phase, $urandom_range(3, 6));
          trials++;
        end
      end
    end

    // Outcomes per clk cycle of edge 3 against the release edge
    $display("input_reset_tb: clk %0d ps, phases %0d and %0d ps, %0d placements", clk_period,
             phase_base[0], phase_base[1], trials);
    uncovered = 0;
    total = '{default: 0};
    for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
      int index;
      int hit;
      index = cycle - FIRST_CYCLE;
      hit = 0;
      for (int slot = 0; slot < POINTS; slot++)
        if (slots_hit[index][slot] > 0)
          hit++;
      if (hit < POINTS)
        uncovered++;
      $display("input_reset_tb: cycle %3d: C %2d, P %2d, G %2d, other %2d, slots hit %0d of %0d",
               cycle, outcome[index][OUTCOME_C], outcome[index][OUTCOME_P], outcome[index][OUTCOME_G],
               outcome[index][OUTCOME_OTHER], hit, POINTS);
      for (int result = 0; result < 4; result++)
        total[result] += outcome[index][result];
    end
    $display("input_reset_tb: clk %0d ps: C %0d, P %0d, G %0d, other %0d, beats accepted after the fall %0d",
             clk_period, total[OUTCOME_C], total[OUTCOME_P], total[OUTCOME_G], total[OUTCOME_OTHER],
             early_beats);

    if (uncovered > 0)
      fail($sformatf("%0d clk cycles of the window were not covered in every slot", uncovered));
    if (total[OUTCOME_C] == 0 || total[OUTCOME_P] == 0)
      fail("the window did not reach both outcomes C and P");

    if (errors == 0)
      $display("INPUT RESET TB PASS");
    else
      $fatal(1, "input_reset_tb: %0d checks failed", errors);
    $finish;
  end

endmodule
