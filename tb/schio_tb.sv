// --------------------------------------------------------------------
// schio_tb.sv
// Self-checking top-level testbench of the decoder slice
// --------------------------------------------------------------------

`timescale 1ns/1ps

module schio_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int         SYMBOL_BEATS      = 1024;
  localparam int         OUTPUT_BEATS      = 48;
  localparam int         MAX_FRAMES        = 16;
  localparam int         FIFO_DEPTH        = 8;
  localparam int         FRAME_LIMIT       = 7248;
  localparam int         RELEASE_LIMIT     = 10;
  localparam int         LOW_EDGE          = 3;
  localparam int         STALL_LIMIT       = 40000;
  localparam int         ERROR_LIMIT       = 8;
  localparam int         SWEEP_POINTS      = 24;

  localparam int         SET_DEFAULT       = 0;
  localparam int         SET_ALT           = 1;
  localparam int         SET_SHORT         = 2;
  localparam int         SET_DEEP          = 3;
  localparam int         SET_COUNT         = 4;
  localparam int         NO_SET            = -1;

  localparam logic [7:0] TYPE_FRAME        = 8'h01;
  localparam logic [7:0] TYPE_CONFIG       = 8'h02;

  localparam real        FE_PERIOD_NS      = 2.5;
  localparam real        FE_PHASE_NS       = 0.613;
  localparam real        SAMPLE_LEAD_NS    = 0.02;
  localparam real        DRIVE_LAG_NS      = 0.02;
  localparam real        DEFAULT_PERIOD_NS = 0.909;
  localparam real        DEFAULT_LATE_NS   = 0.1;
  localparam real        CORE_ENTRY_NS     = 10.0;
  localparam int         CORE_ENTRY_CYCLES = 4;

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
  // Run options
  // ------------------------------------------------------------------

  string       test_name;
  string       cases_dir;
  int          seed;
  real         period_ns;
  real         late_margin_ns;
  real         clk_high_ns;
  real         clk_low_ns;
  longint      cycle_limit;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DEFAULT_PERIOD_NS;
    if (!$value$plusargs("late_margin_ns=%f", late_margin_ns))
      late_margin_ns = DEFAULT_LATE_NS;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    cycle_limit = 200000;
  end

  // ------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------

  // The bench keeps its own generators, one per clock domain, so that a
  // seed gives the same stimulus in every simulator.
  logic [63:0] fe_random_state;
  logic [63:0] core_random_state;

  function automatic logic [63:0] xorshift(logic [63:0] value);
    logic [63:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] fe_random();
    fe_random_state = xorshift(fe_random_state);
    return fe_random_state;
  endfunction

  function automatic logic [63:0] core_random();
    core_random_state = xorshift(core_random_state);
    return core_random_state;
  endfunction

  function automatic int fe_pick(int low, int high);
    return low + int'(fe_random() % 64'(unsigned'(high - low + 1)));
  endfunction

  function automatic int core_pick(int low, int high);
    return low + int'(core_random() % 64'(unsigned'(high - low + 1)));
  endfunction

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $fatal(1);
    end
  endfunction

  function automatic void bench_error(string message);
    $display("BENCH FAIL: bench scenario error, %s (test %s)", message, test_name);
    $fatal(1);
  endfunction

  // ------------------------------------------------------------------
  // Test vectors
  // ------------------------------------------------------------------

  logic [63:0] default_symbols [0:MAX_FRAMES*SYMBOL_BEATS];
  logic [63:0] alt_symbols     [0:MAX_FRAMES*SYMBOL_BEATS];
  logic [63:0] short_symbols   [0:MAX_FRAMES*SYMBOL_BEATS];
  logic [63:0] deep_symbols    [0:MAX_FRAMES*SYMBOL_BEATS];
  logic [63:0] default_decoded [0:MAX_FRAMES*OUTPUT_BEATS];
  logic [63:0] alt_decoded     [0:MAX_FRAMES*OUTPUT_BEATS];
  logic [63:0] short_decoded   [0:MAX_FRAMES*OUTPUT_BEATS];
  logic [63:0] deep_decoded    [0:MAX_FRAMES*OUTPUT_BEATS];
  logic [63:0] default_config  [0:0];
  logic [63:0] alt_config      [0:0];
  logic [63:0] short_config    [0:0];
  logic [63:0] deep_config     [0:0];

  logic [39:0] set_config [SET_COUNT];
  int          set_frames [SET_COUNT];
  string       set_name   [SET_COUNT] = '{"default", "alt", "short", "deep"};

  function automatic logic [63:0] symbol_beat(int set, int frame, int beat);
    int index = 1 + frame * SYMBOL_BEATS + beat;
    case (set)
      SET_DEFAULT: return default_symbols[index];
      SET_ALT:     return alt_symbols[index];
      SET_SHORT:   return short_symbols[index];
      default:     return deep_symbols[index];
    endcase
  endfunction

  function automatic logic [63:0] decoded_beat(int set, int frame, int beat);
    int index = 1 + frame * OUTPUT_BEATS + beat;
    case (set)
      SET_DEFAULT: return default_decoded[index];
      SET_ALT:     return alt_decoded[index];
      SET_SHORT:   return short_decoded[index];
      default:     return deep_decoded[index];
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Configuration beats
  // ------------------------------------------------------------------

  function automatic logic [39:0] config_word(int exchanges, int iterations, int scale,
                                              int t0, int t1, int t2, int t3,
                                              int t4, int t5, int t6, int t7);
    logic [39:0] word;
    word[3:0]   = 4'(exchanges);
    word[7:4]   = 4'(iterations);
    word[15:8]  = 8'(scale);
    word[18:16] = 3'(t0);
    word[21:19] = 3'(t1);
    word[24:22] = 3'(t2);
    word[27:25] = 3'(t3);
    word[30:28] = 3'(t4);
    word[33:31] = 3'(t5);
    word[36:34] = 3'(t6);
    word[39:37] = 3'(t7);
    return word;
  endfunction

  function automatic bit config_legal(logic [63:0] beat);
    return beat[3:0] >= 1 && beat[3:0] <= 4 &&
           beat[7:4] >= 1 && beat[7:4] <= 4 &&
           beat[15:8] != 0;
  endfunction

  function automatic int config_set(logic [39:0] word);
    for (int set = 0; set < SET_COUNT; set++)
      if (set_config[set] == word)
        return set;
    return NO_SET;
  endfunction

  // Out-of-range beats carry another set's legal fields, so that a beat
  // applied in part would still change the decoded output.
  function automatic logic [39:0] with_exchanges(logic [39:0] word, int value);
    word[3:0] = 4'(value);
    return word;
  endfunction

  function automatic logic [39:0] with_iterations(logic [39:0] word, int value);
    word[7:4] = 4'(value);
    return word;
  endfunction

  function automatic logic [39:0] with_scale(logic [39:0] word, int value);
    word[15:8] = 8'(value);
    return word;
  endfunction

  // ------------------------------------------------------------------
  // Vector loading
  // ------------------------------------------------------------------

  task automatic load_vectors();
    logic [39:0] spec_default;

    $readmemh({cases_dir, "/default.symbols.hex"}, default_symbols);
    $readmemh({cases_dir, "/alt.symbols.hex"},     alt_symbols);
    $readmemh({cases_dir, "/short.symbols.hex"},   short_symbols);
    $readmemh({cases_dir, "/deep.symbols.hex"},    deep_symbols);
    $readmemh({cases_dir, "/default.decoded.hex"}, default_decoded);
    $readmemh({cases_dir, "/alt.decoded.hex"},     alt_decoded);
    $readmemh({cases_dir, "/short.decoded.hex"},   short_decoded);
    $readmemh({cases_dir, "/deep.decoded.hex"},    deep_decoded);
    $readmemh({cases_dir, "/default.config.hex"},  default_config);
    $readmemh({cases_dir, "/alt.config.hex"},      alt_config);
    $readmemh({cases_dir, "/short.config.hex"},    short_config);
    $readmemh({cases_dir, "/deep.config.hex"},     deep_config);

    set_config[SET_DEFAULT] = default_config[0][39:0];
    set_config[SET_ALT]     = alt_config[0][39:0];
    set_config[SET_SHORT]   = short_config[0][39:0];
    set_config[SET_DEEP]    = deep_config[0][39:0];
    set_frames[SET_DEFAULT] = int'(default_symbols[0]);
    set_frames[SET_ALT]     = int'(alt_symbols[0]);
    set_frames[SET_SHORT]   = int'(short_symbols[0]);
    set_frames[SET_DEEP]    = int'(deep_symbols[0]);

    if (default_decoded[0] !== default_symbols[0] ||
        alt_decoded[0]     !== alt_symbols[0]     ||
        short_decoded[0]   !== short_symbols[0]   ||
        deep_decoded[0]    !== deep_symbols[0])
      bench_error("frame counts of symbol and decoded files differ");

    for (int set = 0; set < SET_COUNT; set++) begin
      if (set_frames[set] < 1 || set_frames[set] > MAX_FRAMES)
        bench_error($sformatf("set %s has %0d frames or is missing", set_name[set], set_frames[set]));
      if (!config_legal({24'h0, set_config[set]}))
        bench_error($sformatf("set %s has an illegal configuration", set_name[set]));
    end

    // Defaults of interface section 2.3
    spec_default = config_word(4, 2, 16, 5, 3, 2, 1, 1, 0, 0, 0);
    if (set_config[SET_DEFAULT] != spec_default)
      bench_error($sformatf("default configuration %h differs from the interface defaults %h",
                            set_config[SET_DEFAULT], spec_default));
    for (int set = 0; set < SET_COUNT; set++)
      if (config_set(set_config[set]) != set)
        bench_error("two sets share one configuration");

    for (int set = 0; set < SET_COUNT; set++)
      $display("vectors: set %s, %0d frames, configuration %h", set_name[set], set_frames[set],
               set_config[set]);
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // Inputs are driven just after a rising edge and outputs are sampled
  // just before the next one, which keeps the bench clear of races with
  // gated clocks inside the block.
  event     core_edge;
  event     fe_edge;
  longint   core_cycle   = 0;
  longint   fe_cycle     = 0;
  real      core_rise_ns = -1.0;
  real      fe_rise_ns   = FE_PHASE_NS - FE_PERIOD_NS / 2.0;

  initial begin : core_clock
    clk = 1'b0;
    #(0.001);
    forever begin
      #(clk_low_ns - SAMPLE_LEAD_NS);
      core_sample();
      #(SAMPLE_LEAD_NS);
      core_rise_ns = $realtime;
      clk          = 1'b1;
      core_cycle++;
      #(DRIVE_LAG_NS);
      core_drive();
      -> core_edge;
      #(clk_high_ns - DRIVE_LAG_NS);
      clk = 1'b0;
    end
  end

  initial begin : front_end_clock
    fe_clk = 1'b0;
    #(FE_PHASE_NS);
    forever begin
      #(FE_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      fe_sample();
      #(SAMPLE_LEAD_NS);
      fe_rise_ns = $realtime;
      fe_clk     = 1'b1;
      fe_cycle++;
      #(DRIVE_LAG_NS);
      fe_drive();
      -> fe_edge;
      #(FE_PERIOD_NS / 2.0 - DRIVE_LAG_NS);
      fe_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Reset sequence state
  // ------------------------------------------------------------------

  // A reset episode opens when a pin falls while both are high. Its edges
  // are counted from the first fe_clk rising edge after that fall.
  bit     checks_armed      = 0;
  bit     output_armed      = 0;
  bit     timing_armed      = 0;
  longint episode_edge      = 0;
  real    episode_fall_ns   = 0.0;
  bit     episode_late      = 0;
  int     episode_accepted  = 0;
  bit     core_reset_open   = 0;
  real    core_fall_ns      = 0.0;
  real    core_deadline_ns  = 0.0;
  longint core_fall_beats   = 0;
  int     core_resets       = 0;
  int     front_resets      = 0;

  // A fall less than late_margin_ns before edge 1 may be resolved one edge
  // late. Runs with the late-resolving synchronizer model widen the margin
  // to match the model's.
  function automatic int first_low_edge();
    return episode_late ? LOW_EDGE + 1 : LOW_EDGE;
  endfunction

  function automatic void open_episode();
    if (rst_n === 1'b1 && fe_rst_n === 1'b1) begin
      episode_edge     = fe_cycle;
      episode_fall_ns  = $realtime;
      episode_late     = fe_rise_ns + FE_PERIOD_NS - $realtime < late_margin_ns;
      episode_accepted = 0;
    end
    timing_armed = 1;
  endfunction

  // ------------------------------------------------------------------
  // Output timing
  // ------------------------------------------------------------------

  // Every output must change in the time step of a rising edge of its own
  // clock, so a change at any other time is a reset step taken between
  // edges. The last value seen is kept, because the simulator may wake a
  // watcher without a change.
  logic        s_ready_seen   = 1'bx;
  logic [65:0] output_seen    = 'x;
  real         s_ready_low_ns = -1.0;
  real         m_valid_low_ns = -1.0;

  always @(s_ready) begin
    if (s_ready !== s_ready_seen) begin
      if (s_ready === 1'b0)
        s_ready_low_ns = $realtime;
      if (timing_armed && $realtime != fe_rise_ns)
        fail($sformatf("s_ready changed to %b between fe_clk edges (last edge %0.3f ns)", s_ready,
                       fe_rise_ns));
    end
    s_ready_seen = s_ready;
  end

  always @(m_valid or m_data or m_last) begin
    if ({m_valid, m_last, m_data} !== output_seen) begin
      if (m_valid === 1'b0 && output_seen[65] !== 1'b0)
        m_valid_low_ns = $realtime;
      if (timing_armed && $realtime != core_rise_ns)
        fail($sformatf("m_valid/m_data/m_last changed to %b/%h/%b between clk edges (last edge %0.3f ns)",
                       m_valid, m_data, m_last, core_rise_ns));
    end
    output_seen = {m_valid, m_last, m_data};
  end

  // ------------------------------------------------------------------
  // Slot stream driver
  // ------------------------------------------------------------------

  // The beat on the bus is kept apart from the queue, because a beat that
  // the bench withdraws can still be accepted at the next edge.
  logic [64:0] beat_queue [$];
  int          tag_queue  [$];
  logic [64:0] bus_beat;
  int          bus_tag;
  bit          bus_valid          = 0;
  bit          bus_withdrawn      = 0;
  bit          hold_valid         = 0;
  bit          sender_open        = 0;
  bit          sender_reset       = 0;
  logic        sampled_s_ready    = 1'b0;
  int          gap_percent        = 0;
  int          gap_run            = 0;
  longint      beats_accepted     = 0;
  bit          release_pending    = 0;
  int          release_edges      = 0;
  int          s_ready_low_cycles = 0;

  // Frame tags name the vector frame whose symbols a frame packet carries
  function automatic int frame_tag(int set, int frame);
    return set * 256 + frame;
  endfunction

  function automatic void push_beat(logic [63:0] data, logic last, int tag);
    beat_queue.push_back({last, data});
    tag_queue.push_back(tag);
  endfunction

  function automatic void flush_beats();
    beat_queue.delete();
    tag_queue.delete();
    if (s_valid === 1'b1)
      bus_withdrawn = 1;
    else
      bus_valid = 0;
  endfunction

  // The sender finishes the packet in progress and withdraws the rest
  function automatic void flush_after_packet();
    int keep = 0;

    if (!sender_open) begin
      flush_beats();
      return;
    end
    if (!(bus_valid && bus_beat[64])) begin
      while (keep < beat_queue.size() && !beat_queue[keep][64])
        keep++;
      keep++;
    end
    while (beat_queue.size() > keep) begin
      void'(beat_queue.pop_back());
      void'(tag_queue.pop_back());
    end
  endfunction

  // A sender in front-end reset drops the rest of its open packet
  function automatic void abandon_packet();
    bit done;

    if (!sender_open)
      return;
    done      = bus_valid && bus_beat[64];
    bus_valid = 0;
    while (!done && beat_queue.size() > 0) begin
      done = beat_queue[0][64];
      void'(beat_queue.pop_front());
      void'(tag_queue.pop_front());
    end
    sender_open = 0;
  endfunction

  // Called just past a rising edge of fe_clk
  function automatic void hold_stream();
    hold_valid = 1;
    s_valid    = 1'b0;
  endfunction

  task automatic fe_sample();
    bit     pins_low    = (rst_n !== 1'b1) || (fe_rst_n !== 1'b1);
    longint edge_number = fe_cycle + 1 - episode_edge;

    sampled_s_ready = s_ready;

    if (pins_low) begin
      if (checks_armed && edge_number >= first_low_edge() && s_ready !== 1'b0)
        fail($sformatf("s_ready is %b at fe_clk edge %0d after a reset pin fell at %0.3f ns", s_ready,
                       edge_number, episode_fall_ns));
      release_pending = 1;
      release_edges   = 0;
    end else begin
      if (checks_armed && s_ready !== 1'b0 && s_ready !== 1'b1)
        fail("s_ready is unknown");
      if (release_pending) begin
        if (s_ready === 1'b1)
          release_pending = 0;
        else if (release_edges >= RELEASE_LIMIT) begin
          fail($sformatf("s_ready still low %0d fe_clk edges after reset release", release_edges));
          release_pending = 0;
        end
        release_edges++;
      end
    end

    s_ready_low_cycles = (s_ready === 1'b1) ? 0 : s_ready_low_cycles + 1;

    if (s_valid === 1'b1 && s_ready === 1'b1) begin
      logic [64:0] beat = bus_beat;
      int          tag  = bus_tag;
      bit          marked;

      if (!bus_valid)
        bench_error("s_valid high with no beat on the bus");
      bus_valid     = 0;
      bus_withdrawn = 0;
      beats_accepted++;

      if (pins_low) begin
        episode_accepted++;
        if (checks_armed && episode_accepted > first_low_edge() - 1)
          fail($sformatf("%0d beats accepted after a reset pin fell at %0.3f ns", episode_accepted,
                         episode_fall_ns));
      end

      // A beat accepted after rst_n rose comes after the core side's reset
      if (core_reset_open && rst_n === 1'b1)
        apply_core_reset();

      marked      = mark_next;
      mark_next   = beat[64];
      sender_open = !beat[64];
      accept_beat(beat[63:0], beat[64], tag, marked);
    end
  endtask

  task automatic fe_drive();
    logic [63:0] noise = fe_random();
    bit          gap   = 0;

    if (bus_withdrawn) begin
      bus_valid     = 0;
      bus_withdrawn = 0;
    end

    // The sender is held in reset by fe_rst_n from the first edge on
    if (fe_rst_n !== 1'b1) begin
      if (!sender_reset)
        abandon_packet();
      sender_reset = 1;
      s_valid      = 1'b0;
      s_data       = noise;
      s_last       = noise[11];
      return;
    end
    sender_reset = 0;

    if (gap_run > 0) begin
      gap = 1;
      gap_run--;
    end else if (gap_percent > 0 && fe_pick(0, 99) < gap_percent) begin
      gap     = 1;
      gap_run = fe_pick(0, 6);
    end

    if (gap || hold_valid || (!bus_valid && beat_queue.size() == 0)) begin
      s_valid = 1'b0;
      s_data  = noise;
      s_last  = noise[11];
    end else begin
      if (!bus_valid) begin
        bus_beat  = beat_queue.pop_front();
        bus_tag   = tag_queue.pop_front();
        bus_valid = 1;
      end
      s_valid = 1'b1;
      s_data  = bus_beat[63:0];
      s_last  = bus_beat[64];
    end
  endtask

  // ------------------------------------------------------------------
  // Reference packet parser
  // ------------------------------------------------------------------

  // Runs on every accepted beat and decides, by interface sections 2.4 and
  // 2.5, which frames the block must send and under which configuration.
  // The first-beat mark follows s_last from the front-end reset alone.
  typedef enum int {PARSE_SYNC, PARSE_FIRST, PARSE_FRAME, PARSE_CONFIG, PARSE_DISCARD} parse_state_t;

  parse_state_t parse_state     = PARSE_SYNC;
  bit           mark_next       = 0;
  int           parse_count     = 0;
  int           parse_tag       = -1;
  logic [39:0]  parse_config;
  logic [39:0]  active_config;
  int           expected_queue  [$];
  int           frames_promised = 0;
  int           frames_dropped  = 0;
  int           frames_lost     = 0;
  int           configs_taken   = 0;
  int           configs_dropped = 0;
  int           unknown_packets = 0;
  int           beats_discarded = 0;

  function automatic void promise_frame();
    int set = config_set(parse_config);
    int tag_set;

    if (parse_tag < 0)
      bench_error("a well-formed frame carries no vector tag");
    tag_set = parse_tag / 256;
    if (set != tag_set)
      bench_error($sformatf("frame of set %s sent under configuration %h", set_name[tag_set],
                            parse_config));
    expected_queue.push_back(parse_tag);
    frames_promised++;
  endfunction

  function automatic void accept_beat(logic [63:0] data, logic last, int tag, bit marked);
    // A marked beat ends an open packet as malformed
    if (marked) begin
      if (parse_state == PARSE_FRAME)
        frames_dropped++;
      if (parse_state == PARSE_CONFIG)
        configs_dropped++;
      parse_state = PARSE_FIRST;
    end else if (parse_state == PARSE_FIRST)
      bench_error("the parser model expects a packet start on an unmarked beat");

    case (parse_state)
      PARSE_SYNC: begin
        beats_discarded++;
      end

      PARSE_FIRST: begin
        case (data[63:56])
          TYPE_FRAME: begin
            parse_config = active_config;
            parse_tag    = tag;
            parse_count  = 0;
            if (last)
              frames_dropped++;
            else
              parse_state = PARSE_FRAME;
          end
          TYPE_CONFIG: begin
            if (last)
              configs_dropped++;
            else
              parse_state = PARSE_CONFIG;
          end
          default: begin
            unknown_packets++;
            if (!last)
              parse_state = PARSE_DISCARD;
          end
        endcase
      end

      PARSE_FRAME: begin
        parse_count++;
        if (parse_count == SYMBOL_BEATS && last) begin
          promise_frame();
          parse_state = PARSE_FIRST;
        end else if (last) begin
          frames_dropped++;
          parse_state = PARSE_FIRST;
        end else if (parse_count == SYMBOL_BEATS) begin
          frames_dropped++;
          parse_state = PARSE_DISCARD;
        end
      end

      PARSE_CONFIG: begin
        if (last && config_legal(data)) begin
          active_config = data[39:0];
          configs_taken++;
        end else begin
          configs_dropped++;
        end
        parse_state = last ? PARSE_FIRST : PARSE_DISCARD;
      end

      PARSE_DISCARD: begin
        if (last)
          parse_state = PARSE_FIRST;
      end
    endcase
  endfunction

  // A packet open at a reset is dropped whole, and the core side discards
  // beats up to the next marked one
  function automatic void parser_reset();
    if (parse_state == PARSE_FRAME)
      frames_dropped++;
    if (parse_state == PARSE_CONFIG)
      configs_dropped++;
    parse_state = PARSE_SYNC;
  endfunction

  // ------------------------------------------------------------------
  // Decoded stream monitor
  // ------------------------------------------------------------------

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode      = READY_HIGH;
  int          ready_run       = 0;
  bit          ready_level     = 1;
  int          output_beat     = 0;
  int          frames_received = 0;
  longint      first_beat_cycle [$];
  bit          hold_pending    = 0;
  logic [63:0] held_data;
  logic        held_last;
  longint      output_beats    = 0;
  longint      ready_resume_cycle = -1;

  // The bench's view of the core side follows a core reset at the latest
  // time at which the block may enter it, or at the first beat accepted
  // after the release, whichever comes first.
  function automatic string time_after_fall(real time_ns);
    if (time_ns < core_fall_ns)
      return "before";
    return $sformatf("%0.3f ns", time_ns - core_fall_ns);
  endfunction

  function automatic void apply_core_reset();
    if (output_armed)
      $display("core reset: rst_n fell at %0.3f ns, s_ready low %s, m_valid low %s, %0d output beats after the fall",
               core_fall_ns, time_after_fall(s_ready_low_ns), time_after_fall(m_valid_low_ns),
               output_beats - core_fall_beats);
    core_reset_open = 0;
    frames_lost     += expected_queue.size();
    frames_promised -= expected_queue.size();
    expected_queue.delete();
    output_beat     = 0;
    active_config   = set_config[SET_DEFAULT];
    parser_reset();
    output_armed    = 1;
  endfunction

  task automatic core_sample();
    bit core_reset_active = core_reset_open || (rst_n !== 1'b1);

    if (output_armed && m_valid !== 1'b0 && m_valid !== 1'b1)
      fail("m_valid is unknown");

    // A stalled beat may only be cut by a core reset that has already
    // lowered s_ready
    if (hold_pending) begin
      if (m_valid !== 1'b1) begin
        if (!core_reset_active)
          fail("m_valid fell before its beat was accepted");
        else if (!(s_ready === 1'b0 && s_ready_low_ns < core_rise_ns))
          fail($sformatf("m_valid fell at %0.3f ns in core reset while s_ready was still high",
                         core_rise_ns));
      end else if (m_data !== held_data || m_last !== held_last)
        fail($sformatf("beat changed while stalled: %h/%b became %h/%b", held_data, held_last,
                       m_data, m_last));
    end

    if (core_reset_open && $realtime > core_deadline_ns)
      apply_core_reset();

    if (!output_armed) begin
      hold_pending = 0;
      return;
    end

    if (!core_reset_open && rst_n !== 1'b1) begin
      if (m_valid !== 1'b0)
        fail($sformatf("m_valid is %b during core reset", m_valid));
      hold_pending = 0;
      return;
    end

    if (m_valid === 1'b1 && expected_queue.size() == 0)
      fail($sformatf("m_valid high with no frame due (data %h)", m_data));

    hold_pending = (m_valid === 1'b1) && (m_ready !== 1'b1);
    held_data    = m_data;
    held_last    = m_last;

    if (m_valid === 1'b1 && m_ready === 1'b1 && expected_queue.size() > 0)
      check_output_beat();
  endtask

  function automatic void check_output_beat();
    int          tag      = expected_queue[0];
    int          set      = tag / 256;
    int          frame    = tag % 256;
    logic [63:0] expected = decoded_beat(set, frame, output_beat);

    if (output_beat == 0)
      first_beat_cycle.push_back(core_cycle + 1);
    if (m_data !== expected)
      fail($sformatf("frame %0d (%s %0d) beat %0d: expected %h, seen %h", frames_received,
                     set_name[set], frame, output_beat, expected, m_data));
    if (m_last !== (output_beat == OUTPUT_BEATS - 1))
      fail($sformatf("frame %0d (%s %0d) beat %0d: m_last is %b", frames_received, set_name[set],
                     frame, output_beat, m_last));
    output_beats++;
    output_beat++;
    if (output_beat == OUTPUT_BEATS) begin
      output_beat = 0;
      frames_received++;
      void'(expected_queue.pop_front());
    end
  endfunction

  task automatic core_drive();
    if (ready_mode == READY_LOW && ready_resume_cycle >= 0 && core_cycle >= ready_resume_cycle) begin
      ready_mode         = READY_HIGH;
      ready_resume_cycle = -1;
    end

    case (ready_mode)
      READY_HIGH: m_ready = 1'b1;
      READY_LOW:  m_ready = 1'b0;
      default: begin
        if (ready_run == 0) begin
          case (core_pick(0, 9))
            0, 1: begin
              ready_level = 0;
              ready_run   = core_pick(100, 1500);
            end
            2, 3, 4: begin
              ready_level = 1;
              ready_run   = core_pick(10, 300);
            end
            default: begin
              ready_level = core_random() % 2 == 0;
              ready_run   = 1;
            end
          endcase
        end
        ready_run--;
        m_ready = ready_level;
      end
    endcase
  endtask

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  longint progress_cycle = 0;
  longint last_progress  = 0;

  function automatic bit work_pending();
    return beat_queue.size() > 0 || bus_valid || expected_queue.size() > 0;
  endfunction

  initial begin : watchdog
    forever begin
      @(core_edge);
      if (beats_accepted + output_beats != last_progress) begin
        last_progress  = beats_accepted + output_beats;
        progress_cycle = core_cycle;
      end
      if (core_cycle > cycle_limit) begin
        $display("BENCH FAIL: watchdog, %0d clk cycles reached (test %s)", cycle_limit, test_name);
        $fatal(1);
      end
      if (work_pending() && core_cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        $display("BENCH FAIL: watchdog, no beat moved for %0d clk cycles (queued %0d, frames due %0d, test %s)",
                 STALL_LIMIT, beat_queue.size(), expected_queue.size(), test_name);
        $fatal(1);
      end
    end
  end

  // ------------------------------------------------------------------
  // Packet builders
  // ------------------------------------------------------------------

  function automatic logic [63:0] header(logic [7:0] packet_type);
    logic [63:0] beat = fe_random();
    beat[63:56] = packet_type;
    return beat;
  endfunction

  function automatic void send_frame(int set, int frame);
    if (frame >= set_frames[set])
      bench_error($sformatf("set %s has no frame %0d", set_name[set], frame));
    push_beat(header(TYPE_FRAME), 1'b0, frame_tag(set, frame));
    for (int beat = 0; beat < SYMBOL_BEATS; beat++)
      push_beat(symbol_beat(set, frame, beat), beat == SYMBOL_BEATS - 1, -1);
  endfunction

  // Ignored bits of the configuration beat are filled with noise
  function automatic void send_config(logic [39:0] word);
    logic [63:0] beat = fe_random();
    beat[39:0] = word;
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(beat, 1'b1, -1);
  endfunction

  function automatic void send_unknown(int beats);
    push_beat(header(8'h5a), 1'b0, -1);
    for (int beat = 1; beat < beats; beat++)
      push_beat(fe_random(), beat == beats - 1, -1);
  endfunction

  // A frame whose last two symbol beats form a legal configuration packet
  function automatic void send_lure_frame(int set, int frame, logic [39:0] word);
    logic [63:0] lure = fe_random();

    lure[39:0] = word;
    push_beat(header(TYPE_FRAME), 1'b0, -1);
    for (int beat = 0; beat < SYMBOL_BEATS - 2; beat++)
      push_beat(symbol_beat(set, frame, beat), 1'b0, -1);
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(lure, 1'b1, -1);
  endfunction

  // ------------------------------------------------------------------
  // Scenario helpers
  // ------------------------------------------------------------------

  task automatic wait_core(int cycles);
    repeat (cycles) @(core_edge);
  endtask

  task automatic wait_fe(int cycles);
    repeat (cycles) @(fe_edge);
  endtask

  task automatic wait_accepted(longint count);
    while (beats_accepted < count)
      @(fe_edge);
  endtask

  task automatic wait_drained();
    while (work_pending())
      @(core_edge);
  endtask

  task automatic wait_s_ready_low();
    while (sampled_s_ready !== 1'b0)
      @(fe_edge);
  endtask

  // Called just past a rising edge of clk, so that m_ready changes away
  // from the sampling point
  function automatic void stall_output();
    ready_mode = READY_LOW;
    m_ready    = 1'b0;
  endfunction

  // Reset edges are placed just after a front-end rising edge, far from
  // the next sampling point of s_ready, unless a run sweeps the offset.
  function automatic void assert_core_reset();
    open_episode();
    rst_n            = 1'b0;
    core_reset_open  = 1;
    core_fall_ns     = $realtime;
    core_fall_beats  = output_beats;
    core_deadline_ns = $realtime + CORE_ENTRY_NS + CORE_ENTRY_CYCLES * period_ns;
    core_resets++;
  endfunction

  // Returns after the first edge, at which the sender lets go of the bus
  task automatic assert_fe_reset();
    open_episode();
    fe_rst_n = 1'b0;
    front_resets++;
    @(fe_edge);
  endtask

  // The first beat accepted after the release is marked
  function automatic void release_fe_reset();
    if (output_armed)
      $display("front-end reset: released at %0.3f ns, %0d beats accepted after the fall",
               $realtime, episode_accepted);
    fe_rst_n  = 1'b1;
    mark_next = 1;
    parser_reset();
  endfunction

  task automatic start_resets(int core_release, int fe_release);
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    #(0.1);
    checks_armed = 1;
    assert_core_reset();
    fe_rst_n = 1'b0;
    front_resets++;
    fork
      begin
        wait_fe(core_release);
        rst_n = 1'b1;
      end
      begin
        wait_fe(fe_release);
        release_fe_reset();
      end
    join
  endtask

  task automatic finish_run();
    wait_drained();
    wait_core(400);
    if (parse_state != PARSE_FIRST)
      fail("a packet was left open at the end of the run");
    if (frames_received != frames_promised)
      fail($sformatf("%0d frames received, %0d due", frames_received, frames_promised));
    $display("summary: %0d frames decoded, %0d dropped, %0d lost in core reset, %0d configurations taken, %0d dropped, %0d unknown packets, %0d beats discarded after reset, %0d core and %0d front-end resets, %0d clk cycles",
             frames_received, frames_dropped, frames_lost, configs_taken, configs_dropped,
             unknown_packets, beats_discarded, core_resets, front_resets, core_cycle);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------------

  // The first interval is skipped, because frame 0 starts from an empty
  // block and frame 1 may still be arriving when frame 0 ends.
  task automatic test_workload();
    longint interval;
    longint longest = 0;

    cycle_limit = 120000;
    start_resets(6, 6);
    for (int frame = 0; frame < set_frames[SET_DEFAULT]; frame++)
      send_frame(SET_DEFAULT, frame);
    wait_drained();

    if (first_beat_cycle.size() < 4)
      fail("too few frames for the frame interval");
    for (int frame = 2; frame < first_beat_cycle.size(); frame++) begin
      interval = first_beat_cycle[frame] - first_beat_cycle[frame - 1];
      $display("frame %0d first beat at cycle %0d, interval %0d", frame, first_beat_cycle[frame],
               interval);
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE frame_cycles %0d", longest);
    if (longest > longint'(FRAME_LIMIT))
      fail($sformatf("frame interval %0d exceeds %0d cycles", longest, FRAME_LIMIT));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Configuration changes
  // ------------------------------------------------------------------

  // Every frame below decodes differently under the configuration that it
  // follows and under each configuration that must be discarded before it.
  task automatic test_config();
    cycle_limit = 110000;
    start_resets(5, 7);

    // Alternative configuration while default frames are in the block
    send_frame(SET_DEFAULT, 1);
    send_frame(SET_DEFAULT, 9);
    send_config(set_config[SET_ALT]);
    send_frame(SET_ALT, 4);

    // Out-of-range beats are discarded whole
    send_config(with_exchanges(set_config[SET_SHORT], 0));
    send_config(with_exchanges(set_config[SET_DEEP], 5));
    send_frame(SET_ALT, 5);

    // Short configuration while alternative frames are in the block
    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 1);
    send_config(with_iterations(set_config[SET_ALT], 0));
    send_config(with_iterations(set_config[SET_DEFAULT], 5));
    send_config(with_scale(set_config[SET_DEEP], 0));
    send_frame(SET_SHORT, 3);

    // Deep configuration while a short frame is in the block
    send_config(set_config[SET_DEEP]);
    send_frame(SET_DEEP, 2);
    send_config(with_iterations(set_config[SET_SHORT], 0));
    send_frame(SET_DEEP, 3);

    // Back to the defaults while deep frames are in the block
    send_config(set_config[SET_DEFAULT]);
    send_frame(SET_DEFAULT, 9);

    // Packets taken while the buffer to be filled next still decodes, with
    // another configuration active, leave that frame's configuration alone.
    // Each buffer meets this once.
    send_unknown(3);
    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 1);
    send_unknown(3);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Backpressure on both streams
  // ------------------------------------------------------------------

  task automatic test_backpressure();
    cycle_limit = 90000;
    gap_percent = 10 + 15 * (seed % 3);
    ready_mode  = READY_RANDOM;
    start_resets(4, 5);

    send_config(set_config[SET_ALT]);
    for (int count = 0; count < 4; count++)
      send_frame(SET_ALT, fe_pick(0, set_frames[SET_ALT] - 1));
    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, fe_pick(0, set_frames[SET_SHORT] - 1));
    wait_drained();
    ready_mode = READY_HIGH;
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Malformed packets
  // ------------------------------------------------------------------

  // The short configuration is active throughout, and every malformed
  // configuration carries the alternative one, so that a packet taken by
  // mistake changes the decoded output.
  task automatic test_malformed();
    logic [63:0] lure;

    cycle_limit = 90000;
    start_resets(5, 5);
    lure       = fe_random();
    lure[39:0] = set_config[SET_ALT];

    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 0);

    // Unknown types, one with a configuration inside
    push_beat(header(8'h5a), 1'b0, -1);
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(lure, 1'b0, -1);
    push_beat(header(TYPE_FRAME), 1'b1, -1);
    push_beat(header(8'h00), 1'b1, -1);
    push_beat(header(8'hff), 1'b0, -1);
    push_beat(lure, 1'b1, -1);
    send_frame(SET_SHORT, 1);

    // Short frame, s_last on symbol beat 699
    push_beat(header(TYPE_FRAME), 1'b0, -1);
    for (int beat = 0; beat < 700; beat++)
      push_beat(symbol_beat(SET_SHORT, 0, beat), beat == 699, -1);
    send_frame(SET_SHORT, 0);

    // Long frame, s_last missing on symbol beat 1023 and given five beats later
    push_beat(header(TYPE_FRAME), 1'b0, -1);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++)
      push_beat(symbol_beat(SET_SHORT, 1, beat), 1'b0, -1);
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(lure, 1'b0, -1);
    for (int beat = 0; beat < 3; beat++)
      push_beat(fe_random(), beat == 2, -1);
    send_frame(SET_SHORT, 1);

    // Frame header with s_last
    push_beat(header(TYPE_FRAME), 1'b1, -1);

    // Configuration with s_last on its header, then a frame header whose
    // ignored bits hold a legal configuration
    push_beat(header(TYPE_CONFIG), 1'b1, -1);
    push_beat({TYPE_FRAME, lure[55:0]}, 1'b0, frame_tag(SET_SHORT, 0));
    for (int beat = 0; beat < SYMBOL_BEATS; beat++)
      push_beat(symbol_beat(SET_SHORT, 0, beat), beat == SYMBOL_BEATS - 1, -1);

    // Configuration too long
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(lure, 1'b0, -1);
    push_beat(lure, 1'b1, -1);
    send_frame(SET_SHORT, 1);

    // Configuration without s_last, ended by a frame header
    push_beat(header(TYPE_CONFIG), 1'b0, -1);
    push_beat(lure, 1'b0, -1);
    push_beat(header(TYPE_FRAME), 1'b1, -1);
    send_frame(SET_SHORT, 1);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-traffic
  // ------------------------------------------------------------------

  // The output is stalled with m_valid high when the reset falls, and
  // m_ready rises three cycles later, so that beats of the stalled frame
  // can still leave until the core side enters reset. The sender finishes
  // its open packet after the release and then offers the next frame.
  // A second reset falls in the first exchange pass of a lone frame, 40
  // to 300 cycles after its last beat, while the stream is idle. The next
  // frame is offered from the first edge at which s_ready is high again.
  task automatic test_core_reset();
    int     stall_beat = (seed == 1) ? 20 : fe_pick(1, OUTPUT_BEATS - 2);
    int     pass_delay = (seed == 1) ? 200 : core_pick(40, 300);
    longint cut;

    cycle_limit = 70000;
    start_resets(14, 4);

    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 1);
    send_frame(SET_SHORT, 0);
    send_frame(SET_SHORT, 1);

    // Output stalled on beat stall_beat of the first frame
    while (!(frames_received == 0 && output_beat == stall_beat))
      @(core_edge);
    stall_output();
    while (m_valid !== 1'b1)
      @(core_edge);
    wait_core(core_pick(2, 40));
    if (m_valid !== 1'b1)
      fail("m_valid fell while stalled");

    @(fe_edge);
    assert_core_reset();
    flush_after_packet();
    send_frame(SET_DEFAULT, (seed == 1) ? 3 : 5);
    if (seed == 1) begin
      send_config(set_config[SET_ALT]);
      send_frame(SET_ALT, 0);
    end
    wait_core(3);
    ready_mode = READY_HIGH;
    wait_fe(fe_pick(3, 8));
    rst_n = 1'b1;

    // Core reset during an exchange pass, frame offered at the release
    wait_drained();
    cut = beats_accepted + 1 + SYMBOL_BEATS;
    if (seed == 1)
      send_frame(SET_ALT, 3);
    else
      send_frame(SET_DEFAULT, 9);
    wait_accepted(cut);
    wait_core(pass_delay);
    @(fe_edge);
    assert_core_reset();
    wait_s_ready_low();
    send_frame(SET_DEFAULT, 9);
    wait_fe(fe_pick(3, 8));
    rst_n = 1'b1;
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Core reset inside a frame that hides a configuration
  // ------------------------------------------------------------------

  // Symbol beats 601 and 602 of the cut frame look like a configuration
  // packet that would select the short configuration. They are offered on
  // edges 1 and 2 after the fall and lost with the reset, and the rest of
  // the frame is offered after the release.
  task automatic test_parser_reset();
    logic [63:0] lure;
    longint      cut;

    cycle_limit = 50000;
    start_resets(6, 4);
    lure       = fe_random();
    lure[39:0] = set_config[SET_SHORT];

    push_beat(header(TYPE_FRAME), 1'b0, -1);
    for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
      logic [63:0] data = symbol_beat(SET_DEFAULT, 1, beat);
      if (beat == 601)
        data = header(TYPE_CONFIG);
      if (beat == 602)
        data = lure;
      push_beat(data, beat == SYMBOL_BEATS - 1, -1);
    end
    cut = beats_accepted + 1 + 601;
    wait_accepted(cut);
    assert_core_reset();
    wait_fe(fe_pick(3, 6));
    if (beats_accepted - cut > longint'(first_low_edge() - 1))
      fail($sformatf("%0d beats accepted during core reset", beats_accepted - cut));
    rst_n = 1'b1;

    send_frame(SET_DEFAULT, 2);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Front-end reset in mid-packet
  // ------------------------------------------------------------------

  task automatic test_fe_reset();
    longint base;

    cycle_limit = 60000;
    start_resets(4, 12);

    // Partial frame while a complete one decodes
    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 0);
    send_frame(SET_SHORT, 1);
    wait_accepted(2 + 1025 + 1 + 300);
    assert_fe_reset();
    flush_beats();
    base = beats_accepted;
    send_frame(SET_SHORT, 1);
    send_frame(SET_SHORT, 0);
    @(core_edge);
    stall_output();
    wait_fe(fe_pick(2, 5));
    release_fe_reset();

    // Frame held in the FIFO while one frame is in output and one waits
    wait_accepted(base + 1025 + 1);
    while (s_ready_low_cycles < 20)
      @(fe_edge);
    if (beats_accepted - base - 1025 < longint'(FIFO_DEPTH))
      fail($sformatf("only %0d beats taken before the stall", beats_accepted - base - 1025));
    assert_fe_reset();
    flush_beats();
    send_frame(SET_SHORT, 1);
    wait_fe(fe_pick(2, 5));
    release_fe_reset();
    wait_core(200);
    ready_mode = READY_HIGH;
    wait_drained();

    // Both resets overlapping with a frame in decoding, front end released first
    send_frame(SET_SHORT, 0);
    send_frame(SET_SHORT, 1);
    wait_accepted(beats_accepted + 1025 + 200);
    assert_fe_reset();
    wait_fe(1);
    assert_core_reset();
    flush_beats();
    send_config(set_config[SET_SHORT]);
    send_frame(SET_SHORT, 1);
    wait_fe(4);
    release_fe_reset();
    wait_fe(3);
    rst_n = 1'b1;
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Core reset at swept offsets
  // ------------------------------------------------------------------

  // Each point cuts a configuration packet while its s_last beat is
  // offered, with rst_n falling 0.02 ns to 2.47 ns after an fe_clk edge.
  // The short configuration would spoil the default frame sent behind it,
  // so a beat kept from edges 1 and 2 shows in the output. The frame's
  // header follows after zero to two idle edges. When it is taken before
  // s_ready falls, the frame is cut and sent again. At odd points a short
  // frame is also in output, stalled, when the pin falls. The pin rises on
  // edge 4 to 7, so some pulses end before the core side has entered reset.
  task automatic test_reset_sweep();
    real slot = (FE_PERIOD_NS - 0.05) / SWEEP_POINTS;

    cycle_limit = 400000;
    start_resets(5, 5);

    for (int point = 0; point < SWEEP_POINTS; point++) begin
      real    offset      = 0.02 + slot * (point + fe_pick(0, 999) / 1000.0);
      int     frame       = (point % 2 == 0) ? 1 : 9;
      int     tail_gap    = fe_pick(0, 2);
      int     hold        = fe_pick(1, 4);
      int     ready_delay = core_pick(0, 16);
      bit     cut_output  = point % 2 == 1;
      longint start_count;
      int     taken;
      int     decoded;

      if (cut_output) begin
        int target     = frames_received;
        int stall_beat = core_pick(1, OUTPUT_BEATS - 2);

        send_config(set_config[SET_SHORT]);
        send_frame(SET_SHORT, (point % 4 == 1) ? 1 : 3);
        while (!(frames_received == target && output_beat == stall_beat))
          @(core_edge);
        stall_output();
        while (m_valid !== 1'b1)
          @(core_edge);
      end

      // Pin falls while the configuration beat with s_last is offered
      @(fe_edge);
      send_config(set_config[SET_SHORT]);
      start_count = beats_accepted;
      wait_accepted(start_count + 1);
      #(offset - DRIVE_LAG_NS);
      offset = $realtime - fe_rise_ns;
      assert_core_reset();
      gap_run = tail_gap;
      send_frame(SET_DEFAULT, frame);
      if (cut_output)
        ready_resume_cycle = core_cycle + ready_delay;

      // s_ready keeps its value on edges 1 and 2
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        @(fe_edge);
        if (sampled_s_ready !== 1'b1)
          fail($sformatf("sweep point %0d: s_ready is %b at fe_clk edge %0d after rst_n fell", point,
                         sampled_s_ready, edge_number));
      end
      wait_s_ready_low();
      taken = int'(beats_accepted - start_count - 1);
      if (taken > first_low_edge() - 1)
        fail($sformatf("sweep point %0d: %0d beats accepted after rst_n fell", point, taken));
      if (taken >= 2)
        send_frame(SET_DEFAULT, frame);
      wait_fe(hold);
      rst_n = 1'b1;
      $display("sweep point %0d: rst_n fell %0.3f ns after an fe_clk edge for %0.3f ns, %0d beats accepted after the fall, header gap %0d",
               point, offset, $realtime - core_fall_ns, taken, tail_gap);

      // The frame sent after the reset must be decoded
      while (core_reset_open)
        @(core_edge);
      decoded = frames_received;
      wait_drained();
      if (frames_received != decoded + 1)
        fail($sformatf("sweep point %0d: %0d frames decoded after the reset, 1 due", point,
                       frames_received - decoded));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Configuration lure in the last two symbol beats
  // ------------------------------------------------------------------

  // Symbol beats 1,022 and 1,023 of the cut frame form a legal packet that
  // would select the short configuration, while the alternative one is
  // active. The alternative frame ahead of it is still decoding. The
  // sender pauses until s_ready is low, so both beats meet the port
  // after the core reset. The frames that follow must decode under the
  // default configuration.
  task automatic test_core_lure();
    longint cut;

    cycle_limit = 60000;
    start_resets(5, 5);

    send_config(set_config[SET_ALT]);
    send_frame(SET_ALT, 4);
    send_lure_frame(SET_ALT, 5, set_config[SET_SHORT]);
    cut = beats_accepted + 2 + 1025 + 1 + 1022;
    wait_accepted(cut);
    hold_stream();
    assert_core_reset();
    wait_s_ready_low();
    hold_valid = 0;
    wait_fe(fe_pick(2, 4));
    if (beats_accepted != cut)
      fail($sformatf("%0d beats accepted during core reset while s_valid was low",
                     beats_accepted - cut));
    rst_n = 1'b1;

    send_frame(SET_DEFAULT, 9);
    send_frame(SET_DEFAULT, 1);
    finish_run();
  endtask

  // The same cut by the front-end reset. The sender abandons the frame and
  // restarts with a header, and the alternative configuration stays.
  task automatic test_fe_lure();
    longint cut;

    cycle_limit = 60000;
    start_resets(5, 5);

    send_config(set_config[SET_ALT]);
    send_frame(SET_ALT, 4);
    send_lure_frame(SET_ALT, 5, set_config[SET_SHORT]);
    cut = beats_accepted + 2 + 1025 + 1 + 1022;
    wait_accepted(cut);
    assert_fe_reset();
    flush_beats();
    send_frame(SET_ALT, 5);
    send_frame(SET_ALT, 4);
    wait_fe(fe_pick(2, 5));
    release_fe_reset();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin : run
    rst_n    = 1'b1;
    fe_rst_n = 1'b1;
    s_valid  = 1'b0;
    s_data   = '0;
    s_last   = 1'b0;
    m_ready  = 1'b1;
    #(0.0005);
    fe_random_state   = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed);
    core_random_state = 64'hc2b2_ae3d_27d4_eb4f ^ (64'(seed) << 7);
    $display("test %s, seed %0d, clk period %0.3f ns, late margin %0.3f ns", test_name, seed, period_ns,
             late_margin_ns);
    load_vectors();
    active_config = set_config[SET_DEFAULT];

    case (test_name)
      "workload":     test_workload();
      "config":       test_config();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "core_reset":   test_core_reset();
      "parser_reset": test_parser_reset();
      "fe_reset":     test_fe_reset();
      "reset_sweep":  test_reset_sweep();
      "core_lure":    test_core_lure();
      "fe_lure":      test_fe_lure();
      default:        bench_error($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
