--- a/tb/schio_tb.sv
+++ b/tb/schio_tb.sv
@@ -26,9 +26,16 @@
   localparam int         SET_ALT           = 1;
   localparam int         SET_SHORT         = 2;
   localparam int         SET_DEEP          = 3;
-  localparam int         SET_COUNT         = 4;
+  localparam int         SET_ITERATIONS    = 4;
+  localparam int         SET_COUNT         = 12;
   localparam int         NO_SET            = -1;
 
+  localparam int         ITERATION_SETS    = SET_COUNT - SET_ITERATIONS;
+  localparam int         ITERATION_FRAMES  = 4;
+  localparam int         ITERATION_SYMBOLS = 1 + ITERATION_FRAMES * SYMBOL_BEATS;
+  localparam int         ITERATION_OUTPUTS = 1 + ITERATION_FRAMES * OUTPUT_BEATS;
+  localparam int         SUSTAINED_FRAMES  = 4;
+
   localparam logic [7:0] TYPE_FRAME        = 8'h01;
   localparam logic [7:0] TYPE_CONFIG       = 8'h02;
 
@@ -94,10 +101,27 @@
   real         clk_high_ns;
   real         clk_low_ns;
   longint      cycle_limit;
+  string       then_tests;
+  string       next_tests [$];
+
+  // +then=NAME,NAME runs further tests after the first, each from its own
+  // resets, so that a sign-off run can hold more than one
+  function automatic void queue_tests(string list);
+    int start = 0;
+
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list[index] == ",") begin
+        if (index > start)
+          next_tests.push_back(list.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if ($value$plusargs("then=%s", then_tests))
+      queue_tests(then_tests);
     if (!$value$plusargs("cases=%s", cases_dir))
       cases_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
@@ -183,9 +207,23 @@
   logic [63:0] short_config    [0:0];
   logic [63:0] deep_config     [0:0];
 
-  logic [39:0] set_config [SET_COUNT];
-  int          set_frames [SET_COUNT];
-  string       set_name   [SET_COUNT] = '{"default", "alt", "short", "deep"};
+  // Sets of the eight-iteration revision, one slot each
+  logic [63:0] iteration_symbols [0:ITERATION_SETS*ITERATION_SYMBOLS-1];
+  logic [63:0] iteration_decoded [0:ITERATION_SETS*ITERATION_OUTPUTS-1];
+  logic [63:0] iteration_config  [0:2*ITERATION_SETS-1];
+
+  logic [39:0] set_config   [SET_COUNT];
+  int          set_frames   [SET_COUNT];
+  int          set_interval [SET_COUNT];
+  string       set_name     [SET_COUNT] = '{"default", "alt", "short", "deep",
+                                            "iterations5_exchanges1", "iterations6_exchanges1",
+                                            "iterations7_exchanges1", "iterations8_exchanges1",
+                                            "iterations5_exchanges4", "iterations6_exchanges4",
+                                            "iterations7_exchanges4", "iterations8_exchanges4"};
+
+  function automatic int iteration_set(int iterations, int exchanges);
+    return SET_ITERATIONS + (exchanges == 4 ? 4 : 0) + iterations - 5;
+  endfunction
 
   function automatic logic [63:0] symbol_beat(int set, int frame, int beat);
     int index = 1 + frame * SYMBOL_BEATS + beat;
@@ -193,7 +231,8 @@
       SET_DEFAULT: return default_symbols[index];
       SET_ALT:     return alt_symbols[index];
       SET_SHORT:   return short_symbols[index];
-      default:     return deep_symbols[index];
+      SET_DEEP:    return deep_symbols[index];
+      default:     return iteration_symbols[(set - SET_ITERATIONS) * ITERATION_SYMBOLS + index];
     endcase
   endfunction
 
@@ -203,7 +242,8 @@
       SET_DEFAULT: return default_decoded[index];
       SET_ALT:     return alt_decoded[index];
       SET_SHORT:   return short_decoded[index];
-      default:     return deep_decoded[index];
+      SET_DEEP:    return deep_decoded[index];
+      default:     return iteration_decoded[(set - SET_ITERATIONS) * ITERATION_OUTPUTS + index];
     endcase
   endfunction
 
@@ -231,7 +271,7 @@
 
   function automatic bit config_legal(logic [63:0] beat);
     return beat[3:0] >= 1 && beat[3:0] <= 4 &&
-           beat[7:4] >= 1 && beat[7:4] <= 4 &&
+           beat[7:4] >= 1 && beat[7:4] <= 8 &&
            beat[15:8] != 0;
   endfunction
 
@@ -288,6 +328,30 @@
     set_frames[SET_SHORT]   = int'(short_symbols[0]);
     set_frames[SET_DEEP]    = int'(deep_symbols[0]);
 
+    // The revision's configuration files also give the model's frame interval
+    for (int set = 0; set < SET_ITERATIONS; set++)
+      set_interval[set] = 0;
+    for (int set = SET_ITERATIONS; set < SET_COUNT; set++) begin
+      int slot = set - SET_ITERATIONS;
+
+      $readmemh({cases_dir, "/", set_name[set], ".symbols.hex"}, iteration_symbols, slot * ITERATION_SYMBOLS);
+      $readmemh({cases_dir, "/", set_name[set], ".decoded.hex"}, iteration_decoded, slot * ITERATION_OUTPUTS);
+      $readmemh({cases_dir, "/", set_name[set], ".config.hex"},  iteration_config,  2 * slot);
+      set_config[set]   = iteration_config[2 * slot][39:0];
+      set_interval[set] = int'(iteration_config[2 * slot + 1]);
+      set_frames[set]   = int'(iteration_symbols[slot * ITERATION_SYMBOLS]);
+
+      if (iteration_decoded[slot * ITERATION_OUTPUTS] !== iteration_symbols[slot * ITERATION_SYMBOLS])
+        bench_error($sformatf("frame counts of the symbol and decoded files of set %s differ", set_name[set]));
+      if (set_frames[set] > ITERATION_FRAMES)
+        bench_error($sformatf("set %s has %0d frames, more than %0d", set_name[set], set_frames[set],
+                              ITERATION_FRAMES));
+      if (set_config[set][7:4] != 4'(5 + slot % 4) || set_config[set][3:0] != (slot < 4 ? 4'd1 : 4'd4))
+        bench_error($sformatf("set %s has configuration %h", set_name[set], set_config[set]));
+      if (set_interval[set] <= 0)
+        bench_error($sformatf("set %s gives no frame interval", set_name[set]));
+    end
+
     if (default_decoded[0] !== default_symbols[0] ||
         alt_decoded[0]     !== alt_symbols[0]     ||
         short_decoded[0]   !== short_symbols[0]   ||
@@ -754,6 +818,8 @@
   int          output_beat     = 0;
   int          frames_received = 0;
   longint      first_beat_cycle [$];
+  int          first_beat_tag   [$];
+  realtime     first_beat_ns    [$];
   bit          hold_pending    = 0;
   logic [63:0] held_data;
   logic        held_last;
@@ -836,8 +902,11 @@
     int          frame    = tag % 256;
     logic [63:0] expected = decoded_beat(set, frame, output_beat);
 
-    if (output_beat == 0)
+    if (output_beat == 0) begin
       first_beat_cycle.push_back(core_cycle + 1);
+      first_beat_tag.push_back(tag);
+      first_beat_ns.push_back($realtime);
+    end
     if (m_data !== expected)
       fail($sformatf("frame %0d (%s %0d) beat %0d: expected %h, seen %h", frames_received,
                      set_name[set], frame, output_beat, expected, m_data));
@@ -1057,10 +1126,25 @@
       $display("BENCH FAIL: %0d errors", error_count);
       $fatal(1);
     end
+    if (next_tests.size() > 0)
+      return;
     $display("BENCH PASS");
     $finish;
   endtask
 
+  // A further test starts from a drained block at an fe_clk edge, with
+  // both streams at full rate
+  task automatic start_part();
+    first_beat_cycle.delete();
+    first_beat_tag.delete();
+    first_beat_ns.delete();
+    gap_percent = 0;
+    gap_run     = 0;
+    hold_valid  = 0;
+    ready_mode  = READY_HIGH;
+    @(fe_edge);
+  endtask
+
   // ------------------------------------------------------------------
   // Workload
   // ------------------------------------------------------------------
@@ -1117,7 +1201,8 @@
     send_config(set_config[SET_SHORT]);
     send_frame(SET_SHORT, 1);
     send_config(with_iterations(set_config[SET_ALT], 0));
-    send_config(with_iterations(set_config[SET_DEFAULT], 5));
+    // Nine is out of range, five is legal from release 1.3 on
+    send_config(with_iterations(set_config[SET_DEFAULT], 9));
     send_config(with_scale(set_config[SET_DEEP], 0));
     send_frame(SET_SHORT, 3);
 
@@ -1533,9 +1618,182 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Iteration counts of the eight-iteration revision
+  // ------------------------------------------------------------------
+
+  // A frame of the revision's sets leaves at least the model's frame
+  // interval after the frame ahead of it, and exactly that interval
+  // behind a frame of four exchanges, during which it has fully arrived.
+  function automatic void check_intervals();
+    for (int frame = 1; frame < first_beat_cycle.size(); frame++) begin
+      int     set      = first_beat_tag[frame] / 256;
+      int     ahead    = first_beat_tag[frame - 1] / 256;
+      longint interval = first_beat_cycle[frame] - first_beat_cycle[frame - 1];
+      bit     exact    = ahead >= SET_ITERATIONS && set_config[ahead][3:0] == 4'd4;
+
+      if (set_interval[set] == 0)
+        continue;
+      $display("frame %0d (%s %0d) interval %0d, model %0d", frame, set_name[set], first_beat_tag[frame] % 256,
+               interval, set_interval[set]);
+      if (interval < longint'(set_interval[set]) || (exact && interval != longint'(set_interval[set])))
+        fail($sformatf("frame %0d (%s %0d) left %0d cycles after the frame ahead, the model gives %0d",
+                       frame, set_name[set], first_beat_tag[frame] % 256, interval, set_interval[set]));
+    end
+  endfunction
+
+  // Every set at five to eight iterations, each configuration sent behind
+  // the frames of the one before while they are still in the block. The
+  // counts rise and fall across the eight.
+  task automatic test_iterations();
+    int once [4] = '{8, 5, 7, 6};
+    int four [4] = '{5, 8, 6, 7};
+
+    cycle_limit = core_cycle + 180000;
+    start_resets(5, 6);
+    for (int step = 0; step < 8; step++) begin
+      int set = (step < 4) ? iteration_set(once[step], 1) : iteration_set(four[step - 4], 4);
+
+      send_config(set_config[set]);
+      for (int frame = 0; frame < set_frames[set]; frame++)
+        send_frame(set, frame);
+    end
+    wait_drained();
+    check_intervals();
+    finish_run();
+  endtask
+
+  // Beats with the count at 0 or 9 to 15 are discarded whole. Each holds
+  // another set's fields with a count whose low three bits give that
+  // set's count, so that the beat taken in full, in part or into a
+  // three-bit count changes the output of the frames behind it.
+  task automatic test_iterations_config();
+    cycle_limit = core_cycle + 150000;
+    start_resets(5, 7);
+
+    // Discarded behind seven iterations
+    send_config(set_config[iteration_set(7, 1)]);
+    send_config(with_iterations(set_config[SET_SHORT], 9));
+    send_config(with_iterations(set_config[SET_DEFAULT], 10));
+    send_config(with_iterations(set_config[SET_ALT], 11));
+    send_config(with_iterations(set_config[SET_DEEP], 12));
+    send_frame(iteration_set(7, 1), 0);
+    send_frame(iteration_set(7, 1), 1);
+
+    // Discarded behind five iterations while the frames above decode
+    send_config(set_config[iteration_set(5, 1)]);
+    send_config(with_iterations(set_config[iteration_set(5, 4)], 13));
+    send_config(with_iterations(set_config[iteration_set(6, 1)], 14));
+    send_config(with_iterations(set_config[iteration_set(7, 4)], 15));
+    send_config(with_iterations(set_config[iteration_set(8, 1)], 0));
+    send_frame(iteration_set(5, 1), 0);
+    send_frame(iteration_set(5, 1), 1);
+
+    // Count alone changed between frames in the block, 2 to 8 and back
+    send_config(set_config[SET_DEFAULT]);
+    send_frame(SET_DEFAULT, 9);
+    send_config(set_config[iteration_set(8, 4)]);
+    send_frame(iteration_set(8, 4), 1);
+    send_config(set_config[SET_DEFAULT]);
+    send_frame(SET_DEFAULT, 9);
+
+    // and 8 to 5, 8 and 6 with one exchange
+    send_config(set_config[iteration_set(8, 1)]);
+    send_frame(iteration_set(8, 1), 1);
+    send_config(set_config[iteration_set(5, 1)]);
+    send_frame(iteration_set(5, 1), 0);
+    send_config(set_config[iteration_set(8, 1)]);
+    send_frame(iteration_set(8, 1), 0);
+    send_config(set_config[iteration_set(6, 1)]);
+    send_frame(iteration_set(6, 1), 1);
+    wait_drained();
+    check_intervals();
+
+    // A core reset behind eight iterations restores the default count
+    send_config(set_config[iteration_set(8, 1)]);
+    wait_drained();
+    wait_core(100);
+    @(fe_edge);
+    assert_core_reset();
+    wait_s_ready_low();
+    wait_fe(4);
+    rst_n = 1'b1;
+    send_frame(SET_DEFAULT, 9);
+    finish_run();
+  endtask
+
+  // Four frames of four exchanges back to back at the full input rate,
+  // eight iterations unless +sustained_iterations gives five to seven, or
+  // the set that +sustained_set names. From the first beat of frame 0 to
+  // that of frame 2, each interval holds one decode, the frame arriving
+  // behind it and the frame leaving ahead of it, and the run prints that
+  // window for the power analysis.
+  task automatic test_sustained();
+    int     iterations;
+    int     set = NO_SET;
+    string  name;
+    longint interval;
+    longint longest = 0;
+
+    if ($value$plusargs("sustained_set=%s", name)) begin
+      for (int index = 0; index < SET_COUNT; index++)
+        if (set_name[index] == name)
+          set = index;
+      if (set == NO_SET)
+        bench_error($sformatf("no vector set %s", name));
+    end else begin
+      if (!$value$plusargs("sustained_iterations=%d", iterations))
+        iterations = 8;
+      if (iterations < 5 || iterations > 8)
+        bench_error($sformatf("no set of four exchanges at %0d iterations", iterations));
+      set = iteration_set(iterations, 4);
+    end
+
+    cycle_limit = core_cycle + 90000;
+    start_resets(6, 6);
+    send_config(set_config[set]);
+    for (int frame = 0; frame < SUSTAINED_FRAMES; frame++)
+      send_frame(set, frame % set_frames[set]);
+    wait_drained();
+    check_intervals();
+
+    if (first_beat_cycle.size() != SUSTAINED_FRAMES)
+      fail($sformatf("%0d of %0d sustained frames left the block", first_beat_cycle.size(), SUSTAINED_FRAMES));
+    for (int frame = 1; frame < first_beat_cycle.size(); frame++) begin
+      interval = first_beat_cycle[frame] - first_beat_cycle[frame - 1];
+      if (interval > longest)
+        longest = interval;
+    end
+    $display("FIGURE sustained_frame_cycles %0d", longest);
+    if (first_beat_ns.size() >= SUSTAINED_FRAMES - 1) begin
+      $display("FIGURE sustained_from_ns %0.3f", first_beat_ns[0]);
+      $display("FIGURE sustained_to_ns %0.3f", first_beat_ns[SUSTAINED_FRAMES - 2]);
+    end
+    finish_run();
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":          test_workload();
+      "config":            test_config();
+      "backpressure":      test_backpressure();
+      "malformed":         test_malformed();
+      "core_reset":        test_core_reset();
+      "parser_reset":      test_parser_reset();
+      "fe_reset":          test_fe_reset();
+      "reset_sweep":       test_reset_sweep();
+      "core_lure":         test_core_lure();
+      "fe_lure":           test_fe_lure();
+      "iterations":        test_iterations();
+      "iterations_config": test_iterations_config();
+      "sustained":         test_sustained();
+      default:             bench_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : run
     rst_n    = 1'b1;
     fe_rst_n = 1'b1;
@@ -1551,19 +1809,13 @@
     load_vectors();
     active_config = set_config[SET_DEFAULT];
 
-    case (test_name)
-      "workload":     test_workload();
-      "config":       test_config();
-      "backpressure": test_backpressure();
-      "malformed":    test_malformed();
-      "core_reset":   test_core_reset();
-      "parser_reset": test_parser_reset();
-      "fe_reset":     test_fe_reset();
-      "reset_sweep":  test_reset_sweep();
-      "core_lure":    test_core_lure();
-      "fe_lure":      test_fe_lure();
-      default:        bench_error($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    while (next_tests.size() > 0) begin
+      test_name = next_tests.pop_front();
+      $display("test %s follows", test_name);
+      start_part();
+      run_test(test_name);
+    end
   end
 
 endmodule
