--- a/model/schio_model.py
+++ b/model/schio_model.py
@@ -68,7 +68,7 @@
 
     def valid(self):
         return (1 <= self.exchanges <= 4
-                and 1 <= self.iterations <= 4
+                and 1 <= self.iterations <= 8
                 and 1 <= self.scale <= 255
                 and len(self.table) == 8
                 and all(0 <= entry <= 7 for entry in self.table))
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -31,10 +31,11 @@
 
 @dataclass
 class VectorSet:
-    name:   str
-    config: model.Config
-    points: list
-    hidden: tuple = ()
+    name:     str
+    config:   model.Config
+    points:   list
+    hidden:   tuple = ()
+    interval: bool = False
 
 
 # Configuration bits that no frame can show under the short configuration. With one exchange,
@@ -58,6 +59,20 @@
               [ChannelPoint(2, 6.0, 1.0), ChannelPoint(2, 5.4, 1.0)]),
 ]
 
+# The revision's sets run the default scale and table at each iteration count that it adds, with
+# one and with four exchanges. Their configuration files also give the model's frame interval.
+ITERATION_SEED   = 4788
+ITERATION_DRAWS  = 64
+ITERATION_POINTS = {1: ChannelPoint(2, 6.5, 1.0), 4: ChannelPoint(2, 5.8, 1.0)}
+
+ITERATION_SETS = [
+    VectorSet(f"iterations{count}_exchanges{exchanges}", model.Config(exchanges, count),
+              [ITERATION_POINTS[exchanges]], interval=True)
+    for exchanges in (1, 4) for count in (5, 6, 7, 8)
+]
+
+GROUPS = {"release": SETS, "iterations": ITERATION_SETS}
+
 # Beats inside default frames that look like packet headers and a legal configuration
 # beat, placed where a misaligned parser would take them.
 FAKE_HEADER_FRAME  = 2
@@ -136,6 +151,36 @@
     return frames
 
 
+# Near the waterfall most frames either converge within a few iterations or settle on an
+# unconverged output that more iterations leave alone. A frame of the revision's sets is
+# therefore kept only when every other legal iteration count changes its output, and frames are
+# drawn until the set's count is reached.
+def other_counts(config):
+    changed = [dataclasses.replace(config, iterations=count) for count in range(16)]
+    return [other for other in changed if other.valid() and other != config]
+
+
+def make_iteration_sets(tables, rng, pool):
+    frames = {}
+    for vector_set in ITERATION_SETS:
+        point = vector_set.points[0]
+        kept  = []
+        for draw in range(ITERATION_DRAWS):
+            frame  = make_frame(tables, rng, vector_set, len(kept), point)
+            others = other_counts(vector_set.config)
+            seen   = pool.map(decoded_output, [(tables, frame["metrics"], other) for other in others])
+            if model.output_beats(frame["decoded"]) not in seen:
+                kept.append(frame)
+            if len(kept) == point.frames:
+                break
+        else:
+            raise SystemExit(f"make_vectors: {vector_set.name} kept {len(kept)} of {point.frames} frames "
+                             f"in {ITERATION_DRAWS} draws")
+        print(f"{vector_set.name}: {len(kept)} frames kept of {draw + 1} drawn")
+        frames[vector_set.name] = kept
+    return frames
+
+
 # --------------------------------------------------------------------
 # Files
 # --------------------------------------------------------------------
@@ -145,14 +190,16 @@
     return "".join(f"{value:016x}\n" for value in values)
 
 
-def write_set(directory, vector_set, frames):
-    config  = hex_lines([vector_set.config.beat()])
+def write_set(directory, tables, vector_set, frames):
+    config  = [vector_set.config.beat()]
+    if vector_set.interval:
+        config.append(model.frame_schedule(tables.layer_columns, vector_set.config)["frame_cycles"])
     symbols = [len(frames)]
     decoded = [len(frames)]
     for frame in frames:
         symbols += model.symbol_beats(frame["metrics"])
         decoded += model.output_beats(frame["decoded"])
-    (directory / f"{vector_set.name}.config.hex").write_text(config)
+    (directory / f"{vector_set.name}.config.hex").write_text(hex_lines(config))
     (directory / f"{vector_set.name}.symbols.hex").write_text(hex_lines(symbols))
     (directory / f"{vector_set.name}.decoded.hex").write_text(hex_lines(decoded))
 
@@ -196,8 +243,9 @@
 
 
 # Single-bit changes of the configuration beat that stay legal, the neighbouring exchange and
-# iteration counts, and every other set's configuration
-def wrong_configs(config, others):
+# iteration counts, and every other set's configuration. The revision's sets are also held to
+# every other legal iteration count.
+def wrong_configs(config, others, every_count=False):
     wrong = {}
     for bit in range(40):
         changed = model.Config.from_beat(config.beat() ^ (1 << bit))
@@ -208,6 +256,9 @@
             changed = dataclasses.replace(config, **{field: getattr(config, field) + step})
             if changed.valid():
                 wrong.setdefault(changed, []).append(f"{field} {step:+d}")
+    if every_count:
+        for other in other_counts(config):
+            wrong.setdefault(other, []).append(f"iterations {other.iterations}")
     for name, other in others:
         if other != config:
             wrong.setdefault(other, []).append(f"set {name}")
@@ -220,14 +271,17 @@
     return model.output_beats(decoded)
 
 
-def check_configs(tables, directory, processes):
-    loaded = {vector_set.name: read_set(directory, vector_set.name) for vector_set in SETS}
-    others = [(name, loaded[name][0]) for name in loaded]
+# The revision's sets are also held to the configurations of the released sets.
+def check_configs(tables, directory, processes, group):
+    checked = GROUPS[group]
+    known   = SETS + ITERATION_SETS if group == "iterations" else SETS
+    loaded  = {vector_set.name: read_set(directory, vector_set.name) for vector_set in known}
+    others  = [(name, loaded[name][0]) for name in loaded]
     failures = 0
     with multiprocessing.Pool(processes) as pool:
-        for vector_set in SETS:
+        for vector_set in checked:
             config, metrics, outputs = loaded[vector_set.name]
-            wrong = wrong_configs(config, others)
+            wrong = wrong_configs(config, others, vector_set.interval)
             jobs  = [(tables, frame, changed) for changed in wrong for frame in metrics]
             seen  = pool.map(decoded_output, jobs)
             hidden_bits = {f"bit {bit}" for bit in vector_set.hidden}
@@ -256,22 +310,29 @@
     parser.add_argument("--check-configs", metavar="DIR",
                         help="fail unless every wrong configuration changes the output of a set in DIR")
     parser.add_argument("--processes", type=int, default=8)
+    parser.add_argument("--group", choices=sorted(GROUPS), default="release",
+                        help="the released sets or the eight-iteration revision's")
     args = parser.parse_args(argv)
 
     tables    = model.CodeTables.load(args.tables)
     if args.check_configs:
-        failures = check_configs(tables, pathlib.Path(args.check_configs), args.processes)
+        failures = check_configs(tables, pathlib.Path(args.check_configs), args.processes, args.group)
         print(f"configuration check: {'FAIL' if failures else 'PASS'}")
         return 1 if failures else 0
 
-    rng       = np.random.Generator(np.random.PCG64(SEED))
     directory = pathlib.Path(args.output_dir)
     directory.mkdir(parents=True, exist_ok=True)
 
-    frames = make_sets(tables, rng)
-    for vector_set in SETS:
+    if args.group == "iterations":
+        rng = np.random.Generator(np.random.PCG64(ITERATION_SEED))
+        with multiprocessing.Pool(args.processes) as pool:
+            frames = make_iteration_sets(tables, rng, pool)
+    else:
+        rng    = np.random.Generator(np.random.PCG64(SEED))
+        frames = make_sets(tables, rng)
+    for vector_set in GROUPS[args.group]:
         set_frames = frames[vector_set.name]
-        write_set(directory, vector_set, set_frames)
+        write_set(directory, tables, vector_set, set_frames)
         errors    = [frame["errors"] for frame in set_frames]
         exchanges = ["-" if frame["exchanges"] is None else frame["exchanges"]
                      for frame in set_frames]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -314,6 +314,13 @@
     assert model.Config.from_beat(0x129D1024) == model.Config()
 
 
+def test_configuration_iteration_range():
+    for iterations in range(16):
+        assert model.Config(iterations=iterations).valid() == (1 <= iterations <= 8)
+    assert model.Config(iterations=8).beat() == 0x129D1084
+    assert model.Config.from_beat(0x129D1084) == model.Config(iterations=8)
+
+
 # --------------------------------------------------------------------
 # Schedule
 # --------------------------------------------------------------------
@@ -343,11 +350,28 @@
     assert max(schedule["iteration_cycles"]) <= 615
     assert schedule["frame_cycles"] <= 7100
     assert schedule["frame_cycles"] == (4 * 526 + 4 * schedule["run_edges"] + 96)
-    for iterations in range(1, 5):
+    for iterations in range(1, 9):
         run = model.decoder_run_schedule(TABLES.layer_columns, iterations)
         assert max(run["iteration_cycles"]) <= 615
 
 
+def test_schedule_eight_iterations():
+    # 4 x 526 + 4 x (8 x 416 + 22) + 96 and 526 + 5 x 416 + 22 + 96 with stall-free orders
+    assert model.frame_schedule(TABLES.layer_columns, model.Config(4, 8))["frame_cycles"] == 15600
+    assert model.frame_schedule(TABLES.layer_columns, model.Config(1, 5))["frame_cycles"] == 2724
+
+
+def test_schedule_command_iteration_range():
+    command = [sys.executable, model.__file__, "--config"]
+    result  = subprocess.run(command + ["129d1084"], capture_output=True, text=True)
+    assert result.returncode == 0
+    assert "frame_cycles 15600" in result.stdout.splitlines()
+    for beat in ("129d1004", "129d1094", "129d10f4"):
+        result = subprocess.run(command + [beat], capture_output=True, text=True)
+        assert result.returncode == 1
+        assert "out of range" in result.stderr
+
+
 # --------------------------------------------------------------------
 # Slot stream packets
 # --------------------------------------------------------------------
@@ -384,6 +408,21 @@
     assert [config for _, config in stream.received] == [LURE]
 
 
+def test_stream_iterations_out_of_range_discarded():
+    # Each discarded beat would set the alternative scale, table and exchanges
+    taken  = model.Config(1, 8)
+    stream = model.StreamParser()
+    for config in [taken] + [model.Config(2, count, 0x18, (6, 4, 3, 2, 1, 1, 0, 0))
+                             for count in (0, *range(9, 16))]:
+        stream.accept(model.TYPE_CONFIG << 56, False)
+        stream.accept(config.beat(), True)
+        assert stream.config == taken
+    stream.accept(model.TYPE_FRAME << 56, False)
+    for beat in range(model.SYMBOLS):
+        stream.accept(beat, beat == model.SYMBOLS - 1)
+    assert [config for _, config in stream.received] == [taken]
+
+
 def test_stream_core_reset_discards_rest_of_packet():
     stream = cut_frame_stream(model.StreamParser.core_reset)
     continue_frame(stream)
