# --------------------------------------------------------------------
# fast.mk
# The 1.2 GHz grade on the updated kit
# --------------------------------------------------------------------

FAST_BUILD       ?= build/fast
FAST_VIEWS_DIR   ?= build/views_fast
FAST_SOURCES     ?= build/fast_sources
FAST_PERIOD_PS   := 833

# Level settings
# The grade runs the same targets as schio, with the updated kit from synthesis on, the shorter
# period and SLVT open to the repair steps. Tracks and rows come from the installed platform.
# Synthesis turns register enables into clock gates.
# Its clock leaves hold up to 32 registers behind BUFx5, BUFx8 or BUFx12 and aim at 50 ps of
# slew at SS. The tree then draws 0.3 mW less at TT than with schio's BUFx6f leaves of 24, and the
# registers' clock pins, at a slew of up to 35 ps at TT, 0.03 mW more.
# After the clock tree the scan chains are ordered again so that neighbours share a clock leaf,
# and paths between registers are repaired for hold to a margin of their own. It is the worst gap
# that scripts/hold_gaps.tcl measured for them (10 ps, against 16 ps at the macros), and 3 ps more
# at the last repair, on global routes.
FAST_CLOCK_LEAVES = SCHIO_CLOCK_LEAF_BUFFERS="BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" \
                    SCHIO_CLOCK_CLUSTER_SIZE=32 SCHIO_CLOCK_MAX_SLEW=50
# The scan lockup latch keeps the leaf that the tree builder gives it. Moved onto a register leaf,
# it left the fe_clk mean 5.9 ps from the SS model's midpoint, against 5.0 ps on its own leaf.
# Spare cells for metal-only changes stand in 40 islands that follow the logic's density, each with
# the mix below, within 39 um of every logic cell (specification section 15).
FAST_SPARES = SCHIO_SPARE_ISLANDS=40 SCHIO_SPARE_REACH_UM=39 \
              SCHIO_SPARE_MIX="NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 INVx1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 \
                               AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 XOR2xp5_ASAP7_75t_L:1 XNOR2xp5_ASAP7_75t_L:1 \
                               AO22x1_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1 TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1"
FAST_LEVEL  = SCHIO_BUILD=$(FAST_BUILD) PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) \
              SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS) SCHIO_SLVT=1 SCHIO_SYNTH_VTS="LVT RVT" SCHIO_SYNTH_CLOCK_GATING=1 \
              $(FAST_CLOCK_LEAVES) $(FAST_SPARES) \
              VIEWS_DIR=$(FAST_VIEWS_DIR) MODEL_CHECK_DIR=build/model_check/fast TESTS_BUILD=$(FAST_BUILD)/tests \
              SIGNOFF_NAME=schio-fast SLVT_BANNED=$(abspath $(KIT_DIR))/banned.txt SCHIO_SCAN_RESTITCH=1 \
              SCHIO_CTS_HOLD_MARGINS="12 10" SCHIO_GROUTE_HOLD_MARGINS="20 13" SCHIO_LOCKUP_OWN_LEAF=1

.PHONY: fast_synth fast_floorplan fast_place fast_place_report fast_spares fast_cts fast_route fast_gds fast_picture \
        fast_path_classes fast_early fast_signoff banned_check_bad

# fast_level TARGETS: schio's targets run at the grade's settings
fast_level = $(MAKE) --no-print-directory $(FAST_LEVEL) $(1)

fast_synth fast_floorplan fast_place fast_place_report fast_spares fast_cts fast_route fast_gds fast_picture fast_path_classes: $(KIT_DIR)/replacements.txt
	$(call fast_level,$(patsubst fast_%,%,$@))

fast_early: fast_place fast_sources
	signoff run signoff/schio_fast.toml --early $(FAST_BUILD)/place.def

# --------------------------------------------------------------------
# Clock network of the grade
# --------------------------------------------------------------------

# Clock tree power at TT, with each clock gate's enable taken from a workload activity file of the
# sign-off, and the registers' clock arrival and slew at TT and SS, on the tree stage's database.
FAST_ACTIVITY    ?= build/signoff/schio-fast/activity/activity.tcl
FAST_CLOCK_STAGE ?= cts

.PHONY: fast_clock_report

fast_clock_report:
	@test -f $(FAST_ACTIVITY) || { echo "no workload activity file $(FAST_ACTIVITY): run the grade's power sign-off or name one"; exit 1; }
	@test -f $(FAST_BUILD)/$(FAST_CLOCK_STAGE).odb || { echo "no $(FAST_CLOCK_STAGE) database of the grade in $(FAST_BUILD)"; exit 1; }
	@mkdir -p $(FAST_BUILD)/reports
	@for corner in TT SS; do \
	    report=$(FAST_BUILD)/reports/clock_network_$(FAST_CLOCK_STAGE)_$$(echo $$corner | tr A-Z a-z); \
	    $(FAST_VIEW_ENV) SCHIO_CORNER=$$corner SCHIO_CLOCK_STAGE=$(FAST_CLOCK_STAGE) SCHIO_ACTIVITY=$(abspath $(FAST_ACTIVITY)) \
	        SCHIO_CLOCK_REPORT=$$report.rpt $(call layout,scripts/clock_network.tcl) > $$report.log 2>&1 \
	        || { tail -20 $$report.log; exit 1; }; \
	    cat $$report.rpt; \
	done

# --------------------------------------------------------------------
# Sign-off of the grade
# --------------------------------------------------------------------

# The checks of schio that depend on the layout run again on the grade's. The views check also
# holds its abstract to release 1.0's.
FAST_CHECKS := scan_check shift_paths check_floorplan check_floorplan_routed check_floorplan_routed_bad slvt_check decoder_slack \
               reset_x_check_netlist spares_check_bad

# A netlist with a banned buffer and an SLVT flip-flop. The target fails unless the check reports both.
banned_check_bad: $(KIT_DIR)/replacements.txt
	@mkdir -p $(FAST_BUILD)
	@if $(PYTHON_EXE) scripts/slvt_share.py --netlist tests/cases/banned_bad.v --banned $(KIT_DIR)/banned.txt \
	        > $(FAST_BUILD)/banned_bad.log; then \
	    cat $(FAST_BUILD)/banned_bad.log; echo "slvt_check passed a netlist with banned masters"; exit 1; \
	elif grep -q "^BANNED FAIL: 2 instances of 2 banned masters" $(FAST_BUILD)/banned_bad.log; then \
	    grep BANNED $(FAST_BUILD)/banned_bad.log; echo "slvt_check rejected the banned masters as expected"; \
	else \
	    cat $(FAST_BUILD)/banned_bad.log; echo "slvt_check failed the netlist without counting both banned masters"; exit 1; \
	fi

# A run-time copy of the routed DEF without one spare of an island, and with the island that alone
# reaches the most logic cells moved half the die away. The target fails unless the check reports
# the incomplete island and more logic cells beyond reach than on the layout itself.
.PHONY: spares_check_bad

SPARES_STAGE ?= final
spares_routed = $(if $(filter final,$(SPARES_STAGE)), --routed)

spares_check_bad: $(SPARES_STAGE)
	@test -n "$(SCHIO_SPARE_ISLANDS)" || { echo "no spare plan at this level: the grade's checks run this target"; exit 1; }
	@mkdir -p $(CASES_DIR)
	@python3 scripts/check_floorplan.py --def $(SCHIO_BUILD)/$(SPARES_STAGE).def --setup flow/setup.tcl$(spares_routed)$(utilization_option)$(spare_check_options) \
	    > $(CASES_DIR)/spares_good.log; \
	moved=$$(sed -n 's/^spares: .* one full island only, most of island \([0-9]*\) .*/\1/p' $(CASES_DIR)/spares_good.log); \
	islands=$$(sed -n 's/^spares: \([0-9]*\) islands, .*/\1/p' $(CASES_DIR)/spares_good.log); \
	test -n "$$moved" -a -n "$$islands" || { cat $(CASES_DIR)/spares_good.log; echo "the check named no island that alone reaches logic cells"; exit 1; }; \
	removed=$$(expr \( $$moved + 1 \) % $$islands); \
	awk -v removed=$$removed -v moved=$$moved -f tests/cases/spares_bad.awk $(SCHIO_BUILD)/$(SPARES_STAGE).def > $(CASES_DIR)/spares_bad.def \
	    || { echo "spares_bad.awk found no cell $$removed/00 or no island $$moved"; exit 1; }; \
	python3 scripts/check_floorplan.py --def $(CASES_DIR)/spares_bad.def --setup flow/setup.tcl$(spares_routed)$(utilization_option)$(spare_check_options) \
	    > $(CASES_DIR)/spares_bad.log; status=$$?; \
	beyond() { sed -n 's/^FAIL spares: \([0-9]*\) logic cells farther than .*/\1/p' $$1 | grep . || echo 0; }; \
	echo "island $$moved moved, one spare of island $$(printf %02d $$removed) removed"; \
	if [ $$status -eq 0 ]; then \
	    cat $(CASES_DIR)/spares_bad.log; echo "check_floorplan_routed passed the altered spares"; exit 1; \
	elif grep -q "^FAIL spares: island $$(printf %02d $$removed) holds " $(CASES_DIR)/spares_bad.log \
	        && [ $$(beyond $(CASES_DIR)/spares_bad.log) -gt $$(beyond $(CASES_DIR)/spares_good.log) ]; then \
	    grep "^FAIL spares\|^spares: largest" $(CASES_DIR)/spares_bad.log; echo "check_floorplan_routed rejected the altered spares as expected"; \
	else \
	    cat $(CASES_DIR)/spares_bad.log; echo "check_floorplan_routed failed the altered spares without reporting both faults"; exit 1; \
	fi

# The spare plan on the stage that places the spares, with its bad case, as CI runs it.
.PHONY: check_floorplan_spares fast_spares_checks
check_floorplan_spares: spares
	python3 scripts/check_floorplan.py --def $(SCHIO_BUILD)/spares.def --setup flow/setup.tcl$(utilization_option)$(spare_check_options)

fast_spares_checks: $(KIT_DIR)/replacements.txt
	$(call fast_level,check_floorplan_spares spares_check_bad SPARES_STAGE=spares)

# The grade's own checks alone, between layouts.
.PHONY: fast_checks
fast_checks:
	$(call fast_level,-k $(FAST_CHECKS))

# The views are built first, so that the rebuilt check compares the committed ones with this layout's.
FAST_VIEW_CHECKS := fast_views_check fast_views_check_bad fast_model_check fast_period_check_bad banned_check_bad

# The sign-off reads the patched bench of build/fast_sources, and the checks of its vectors,
# description and bench run after it.
FAST_BENCH_CHECKS := fast_vectors_check fast_vectors_check_bad fast_design_check fast_design_check_bad fast_bench \
                     fast_bench_sustained_bad

fast_signoff: fast_gds fast_views fast_sources
	@status=0; \
	signoff run signoff/schio_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	$(call fast_level,-k $(FAST_CHECKS)) || status=1; \
	$(MAKE) -k $(FAST_VIEW_CHECKS) || status=1; \
	$(MAKE) -k $(FAST_BENCH_CHECKS) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# Design description of the grade
# --------------------------------------------------------------------

# designs/schio_fast.json is generated from design.json by make fast_design and committed, because
# sign-off reads each level's description from the repository. It takes the bench from
# build/fast_sources with the released RTL and model, and the sustained test follows the
# configuration run, since the locked runs fill the sign-off's twelve.
FAST_DESIGN      := designs/schio_fast.json
FAST_TESTS       := sustained
FAST_DESIGN_RUNS := --extend-run "+test=config" "+then=$(FAST_TESTS)"
FAST_DESIGN_ARGS := --source design.json --period-ns 0.$(FAST_PERIOD_PS) --bench-sources $(FAST_SOURCES) \
                    $(FAST_DESIGN_RUNS) --out $(FAST_DESIGN)

.PHONY: fast_design fast_design_check fast_design_check_bad

fast_design:
	$(PYTHON_EXE) scripts/level_design.py $(FAST_DESIGN_ARGS)

fast_design_check:
	$(PYTHON_EXE) scripts/level_design.py $(FAST_DESIGN_ARGS) --check

# The committed file held to release 1.0's period, and to the grade's description without the
# sustained run. The target fails if the check passes either.
fast_design_check_bad:
	@if $(PYTHON_EXE) scripts/level_design.py --source design.json --period-ns 0.909 --bench-sources $(FAST_SOURCES) \
	        $(FAST_DESIGN_RUNS) --out $(FAST_DESIGN) --check; then \
	    echo "fast_design_check passed a description with another period"; exit 1; \
	else \
	    echo "fast_design_check rejected the other period as expected"; \
	fi
	@if $(PYTHON_EXE) scripts/level_design.py --source design.json --period-ns 0.$(FAST_PERIOD_PS) \
	        --bench-sources $(FAST_SOURCES) --out $(FAST_DESIGN) --check; then \
	    echo "fast_design_check passed a description without the sustained run"; exit 1; \
	else \
	    echo "fast_design_check rejected the description without the sustained run as expected"; \
	fi

# --------------------------------------------------------------------
# Patched bench of the grade
# --------------------------------------------------------------------

# The released bench stays as it is. fast/sustained_bench.patch adds the chaining of tests and the
# sustained test to a copy, and a patch that does not apply cleanly stops the target. The copy is
# replaced by a rename and only when its content differs, so that a run reading it meanwhile
# never finds it missing or half written.
FAST_BENCH_PATCH := fast/sustained_bench.patch
FAST_BENCH_TB    := $(FAST_SOURCES)/tb/schio_tb.sv

.PHONY: fast_sources

fast_sources:
	@fresh=$(FAST_SOURCES).new.$$$$; \
	rm -rf $$fresh && mkdir -p $$fresh/tb $(dir $(FAST_BENCH_TB)) && cp tb/schio_tb.sv $$fresh/tb/ || exit 1; \
	patch --no-backup-if-mismatch -s -p1 -F0 -d $$fresh < $(FAST_BENCH_PATCH) || { rm -rf $$fresh; exit 1; }; \
	if ! cmp -s $$fresh/tb/schio_tb.sv $(FAST_BENCH_TB); then \
	    cp $$fresh/tb/schio_tb.sv $(FAST_BENCH_TB).new.$$$$ && mv -f $(FAST_BENCH_TB).new.$$$$ $(FAST_BENCH_TB) || exit 1; \
	fi; \
	rm -rf $$fresh; \
	echo "fast_sources: $(FAST_BENCH_TB) is the released bench with $(FAST_BENCH_PATCH)"

# The level's runs in the simulator, with the files, runs and period of its description, which
# level_runs of eco/metal.mk reads through METAL_DESIGN. The workload run's interval is held to
# the model's default one, and the sustained test's to the model's at four iterations after four
# exchanges, with no frame_cycles line of its own.
FAST_BENCH_DIR   := $(FAST_BUILD)/bench
FAST_BENCH_FILES  = $(wildcard tb/models/*.v) $(FAST_BENCH_TB)
FAST_SUSTAINED    = test-config_then-$(FAST_TESTS)
FAST_DEEPEST      = $$($(PYTHON) model/schio_model.py --config 129d1044 | sed -n 's/^frame_cycles //p')

.PHONY: fast_bench fast_bench_runs fast_bench_sustained_bad

fast_bench_runs: METAL_DESIGN = $(FAST_DESIGN)
fast_bench_runs:
	$(call level_runs,$(FAST_BENCH_DIR)/simulator,$(call simulate_bench,$(BENCH_RTL) $(FAST_BENCH_FILES),))

fast_bench: fast_sources
	$(MAKE) --no-print-directory fast_bench_runs
	$(PYTHON) model/schio_model.py > $(FAST_BENCH_DIR)/model.log
	$(PYTHON) scripts/bench_figure.py --log $(FAST_BENCH_DIR)/simulator/test-workload.log --model $(FAST_BENCH_DIR)/model.log
	@log=$(FAST_BENCH_DIR)/simulator/$(FAST_SUSTAINED).log; deepest=$(FAST_DEEPEST); \
	test -n "$$deepest" || { echo "the model gave no frame interval at four iterations"; exit 1; }; \
	grep -q "^FIGURE sustained_frame_cycles $$deepest$$" $$log \
	    || { grep "^FIGURE" $$log; echo "$$log: the sustained interval is not the model's $$deepest"; exit 1; }; \
	! grep -q "^FIGURE frame_cycles " $$log || { echo "$$log prints frame_cycles"; exit 1; }; \
	grep "^FIGURE sustained" $$log; echo "fast_bench: the sustained interval is the model's $$deepest cycles"

# The sustained test on a copy of the vectors in which one decoded beat of frame 0 is changed.
# The target fails unless the run fails at that beat.
FAST_BENCH_BAD := $(FAST_BENCH_DIR)/sustained_bad

fast_bench_sustained_bad: fast_sources
	rm -rf $(FAST_BENCH_BAD) && mkdir -p $(FAST_BENCH_BAD)/cases
	cp tests/cases/*.hex $(FAST_BENCH_BAD)/cases/
	sed -i '20{s/^0/1/;t;s/^./0/}' $(FAST_BENCH_BAD)/cases/$(FAST_VECTOR_SET).decoded.hex
	@if $(call simulate_bench,$(BENCH_RTL) $(FAST_BENCH_FILES),+test=sustained +cases=$(FAST_BENCH_BAD)/cases \
	        +period_ns=0.$(FAST_PERIOD_PS)) > $(FAST_BENCH_BAD)/run.log 2>&1; then \
	    tail -3 $(FAST_BENCH_BAD)/run.log; echo "the sustained test passed a changed decoded beat"; exit 1; \
	elif grep -q "^BENCH FAIL: frame 0 ($(FAST_VECTOR_SET) 0) beat 18: expected" $(FAST_BENCH_BAD)/run.log; then \
	    grep "^BENCH FAIL" $(FAST_BENCH_BAD)/run.log; echo "the sustained test rejected the changed beat as expected"; \
	else \
	    grep "BENCH\|rror" $(FAST_BENCH_BAD)/run.log | tail -5; echo "the sustained test failed without naming the beat"; exit 1; \
	fi

# --------------------------------------------------------------------
# Vectors of the deepest setting
# --------------------------------------------------------------------

# The set of four iterations after each of four exchanges comes from the released model's
# generator with a seed of its own (scripts/sustained_vectors.py), beside the released sets.
FAST_VECTOR_SET   := iterations4_exchanges4
FAST_VECTOR_FILES := $(addprefix $(FAST_VECTOR_SET).,config.hex symbols.hex decoded.hex)
FAST_VECTORS_DIR  := $(FAST_BUILD)/vectors
FAST_GENERATE      = $(PYTHON) scripts/sustained_vectors.py --processes $(SCHIO_THREADS)

.PHONY: fast_vectors fast_vectors_check fast_vectors_check_bad

fast_vectors:
	$(FAST_GENERATE) --output-dir tests/cases

fast_vectors_check:
	rm -rf $(FAST_VECTORS_DIR)/fresh && mkdir -p $(FAST_VECTORS_DIR)/fresh
	$(FAST_GENERATE) --output-dir $(FAST_VECTORS_DIR)/fresh > $(FAST_VECTORS_DIR)/fresh.log
	@$(call compare_vectors,$(FAST_VECTORS_DIR)/fresh,tests/cases,$(FAST_VECTOR_FILES))
	@echo "fast_vectors_check: $(words $(FAST_VECTOR_FILES)) files equal to a fresh generation"

# The comparison of the committed files with a copy in which one expected beat is changed. The
# target fails unless the comparison fails at that beat.
fast_vectors_check_bad:
	rm -rf $(FAST_VECTORS_DIR)/bad && mkdir -p $(FAST_VECTORS_DIR)/bad
	cp $(addprefix tests/cases/,$(FAST_VECTOR_FILES)) $(FAST_VECTORS_DIR)/bad/
	sed -i '20{s/^0/1/;t;s/^./0/}' $(FAST_VECTORS_DIR)/bad/$(FAST_VECTOR_SET).decoded.hex
	@! cmp -s tests/cases/$(FAST_VECTOR_SET).decoded.hex $(FAST_VECTORS_DIR)/bad/$(FAST_VECTOR_SET).decoded.hex \
	    || { echo "the bad copy changed nothing"; exit 1; }
	@if ( $(call compare_vectors,tests/cases,$(FAST_VECTORS_DIR)/bad,$(FAST_VECTOR_FILES)) ) \
	        > $(FAST_VECTORS_DIR)/bad.log 2>&1; then \
	    echo "fast_vectors_check passed a changed decoded beat"; exit 1; \
	elif grep -q "$(FAST_VECTOR_SET).decoded.hex differ: .* line 20" $(FAST_VECTORS_DIR)/bad.log; then \
	    cat $(FAST_VECTORS_DIR)/bad.log; echo "fast_vectors_check rejected the changed beat as expected"; \
	else \
	    cat $(FAST_VECTORS_DIR)/bad.log; echo "fast_vectors_check failed without naming the changed file"; exit 1; \
	fi

# --------------------------------------------------------------------
# Hand-off views of the grade
# --------------------------------------------------------------------

# The grade is a drop-in for release 1.0, so its abstract and pin order must equal the committed
# ones in views/. Its models are written at the grade's period on the updated kit, and copy_views
# commits them under views/fast/.
FAST_COMMITTED_VIEWS ?= views/fast
FAST_REFERENCE       := views/schio.lef
FAST_REFERENCE_PINS  := views/schio_pins.csv
FAST_CASES_DIR       := $(FAST_BUILD)/cases
FAST_VIEW_ENV         = PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) \
                        SCHIO_BUILD=$(FAST_BUILD) SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS)

.PHONY: fast_views fast_views_check fast_views_check_bad fast_model_check fast_period_check_bad

# fast_period_check REPORTS: every timing report must hold a clk path captured at the grade's period
fast_period_check = for report in $(1); do \
        test -f $$report || { echo "$$report is missing"; exit 1; }; \
        grep -Eq "^ *$(FAST_PERIOD_PS)\.0+ +$(FAST_PERIOD_PS)\.0+ +clock clk \(rise edge\)" $$report \
            || { echo "$$report: no clk path captured at $(FAST_PERIOD_PS) ps"; exit 1; }; \
    done; \
    echo "clk captured at $(FAST_PERIOD_PS) ps in $(words $(1)) reports"

# The functional constraints beside the views take the grade's period as their own value, so
# that the top reads 833 ps without the flow's environment variable.
# The model writer misses paths through the full adders' CON to SN arcs, such as the 10 ps one
# from s_valid to the FIFO's write_ready_q at SS. Each input check of the models is therefore
# moved to the worst path that the timer finds in the session that wrote it.
fast_views: fast_gds
	$(call write_views,fast_views,$(FAST_VIEWS_DIR),the routed layout of the 1.2 GHz grade on the updated kit,$(FAST_VIEW_ENV) SCHIO_VIEW_PORT_PATHS=1)
	@for corner in ss tt ff; do \
	    $(PYTHON_EXE) scripts/model_port_paths.py --lib $(FAST_VIEWS_DIR)/schio_$$corner.lib \
	        --paths $(FAST_VIEWS_DIR)/schio_$$corner.ports.rpt || exit 1; \
	done
	@$(call fast_period_check,$(foreach corner,ss tt ff,$(FAST_VIEWS_DIR)/schio_$(corner).paths.rpt))
	cp $(FAST_BUILD)/final.v $(FAST_BUILD)/final.gds $(FAST_VIEWS_DIR)/
	sed 's/^set core_period .*/set core_period     $(FAST_PERIOD_PS)/' constraints/schio_func.sdc > $(FAST_VIEWS_DIR)/schio_func.sdc
	@grep -q "^set core_period     $(FAST_PERIOD_PS)$$" $(FAST_VIEWS_DIR)/schio_func.sdc \
	    || { echo "$(FAST_VIEWS_DIR)/schio_func.sdc: the core period was not set"; exit 1; }
	cp constraints/schio_shift.sdc $(FAST_VIEWS_DIR)/
	@ls -l $(FAST_VIEWS_DIR)

fast_views_check:
	$(PYTHON_EXE) scripts/check_views.py --lef $(FAST_COMMITTED_VIEWS)/schio.lef --pins $(FAST_COMMITTED_VIEWS)/schio_pins.csv \
	    --def $(FAST_BUILD)/final.def --interface doc/interface.rst --integration doc/integration.rst \
	    --reference $(FAST_REFERENCE) --reference-pins $(FAST_REFERENCE_PINS)

# A run-time copy of the grade's abstract 0.216 um wider, with s_valid 0.864 um further north.
# The target fails unless the comparison with release 1.0 reports both changes.
fast_views_check_bad:
	@mkdir -p $(FAST_CASES_DIR)
	awk -f tests/cases/fast_abstract_bad.awk $(FAST_COMMITTED_VIEWS)/schio.lef > $(FAST_CASES_DIR)/fast_abstract_bad.lef
	@! cmp -s $(FAST_COMMITTED_VIEWS)/schio.lef $(FAST_CASES_DIR)/fast_abstract_bad.lef \
	    || { echo "fast_abstract_bad.awk changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/check_views.py --lef $(FAST_CASES_DIR)/fast_abstract_bad.lef --pins $(FAST_COMMITTED_VIEWS)/schio_pins.csv \
	    --def $(FAST_BUILD)/final.def --interface doc/interface.rst --integration doc/integration.rst \
	    --reference $(FAST_REFERENCE) --reference-pins $(FAST_REFERENCE_PINS) \
	    > $(FAST_CASES_DIR)/fast_views_bad.log; status=$$?; cat $(FAST_CASES_DIR)/fast_views_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "fast_views_check passed the altered abstract"; exit 1; \
	elif grep -q "^VIEWS CHECK FAIL: SIZE is .* where the reference gives" $(FAST_CASES_DIR)/fast_views_bad.log \
	        && grep -q "^VIEWS CHECK FAIL: pin s_valid: .* of the reference is missing" $(FAST_CASES_DIR)/fast_views_bad.log \
	        && grep -q "^VIEWS CHECK FAIL: pin s_valid: .* is not in the reference" $(FAST_CASES_DIR)/fast_views_bad.log; then \
	    echo "fast_views_check rejected the altered abstract as expected"; \
	else \
	    echo "fast_views_check failed the altered abstract without reporting both changes"; exit 1; \
	fi

# The committed models of the grade against its routed database timed flat at the grade's period
# on the updated kit.
fast_model_check:
	@test -f $(FAST_BUILD)/final.odb || { echo "no routed database of the grade in $(FAST_BUILD): run make fast_route"; exit 1; }
	$(call check_models,$(FAST_COMMITTED_VIEWS),$(FAST_BUILD)/final.odb,$(MODEL_CHECK_DIR)/fast,$(FAST_VIEW_ENV))
	@$(call fast_period_check,$(foreach corner,ss tt ff,$(MODEL_CHECK_DIR)/fast/flat_$(corner).rpt))

# A run-time copy of the grade's SS paths report with clk captured at release 1.0's 909 ps. The
# target fails unless the period check rejects it.
fast_period_check_bad:
	@mkdir -p $(FAST_CASES_DIR)
	sed -f tests/cases/fast_period_bad.sed $(FAST_VIEWS_DIR)/schio_ss.paths.rpt > $(FAST_CASES_DIR)/fast_period_bad.rpt
	@! cmp -s $(FAST_VIEWS_DIR)/schio_ss.paths.rpt $(FAST_CASES_DIR)/fast_period_bad.rpt \
	    || { echo "fast_period_bad.sed changed nothing"; exit 1; }
	@if ( $(call fast_period_check,$(FAST_CASES_DIR)/fast_period_bad.rpt) ) > $(FAST_CASES_DIR)/fast_period_bad.log; then \
	    cat $(FAST_CASES_DIR)/fast_period_bad.log; echo "the period check passed a report at 909 ps"; exit 1; \
	elif grep -q "no clk path captured at $(FAST_PERIOD_PS) ps" $(FAST_CASES_DIR)/fast_period_bad.log; then \
	    cat $(FAST_CASES_DIR)/fast_period_bad.log; echo "the period check rejected the report at 909 ps as expected"; \
	else \
	    cat $(FAST_CASES_DIR)/fast_period_bad.log; echo "the period check failed without naming the period"; exit 1; \
	fi

# --------------------------------------------------------------------
# Run record picture
# --------------------------------------------------------------------

# The routed grade as drawn by fast_picture, halved and reduced to 64 colours by ImageMagick.
FAST_RECORD_PICTURE ?= runs/14_fast_layout.png

.PHONY: fast_record_picture

fast_record_picture: fast_picture
	convert $(FAST_BUILD)/final.png -resize 50% -colors 64 $(FAST_RECORD_PICTURE)

# --------------------------------------------------------------------
# Power at the deepest setting on the other base levels
# --------------------------------------------------------------------

# Copies of the sign-off configurations of the grade, schio and schio-eco in build/deep_power,
# whose layouts, kit and views are read from DEEP_POWER_FROM, for the power and drop analysis
# of four iterations after each of four exchanges (--only power,ir). schio and schio-eco keep
# their period of 909 ps and take a description with the grade's bench and runs, and [power]
# names the sustained run and its window as the grade's does. The copies are no sign-off
# configurations of those levels.
DEEP_POWER_DIR  ?= build/deep_power
DEEP_POWER_FROM ?= build
DEEP_POWER_KEYS  = workload = "test=config,then=$(FAST_TESTS)"\nfrom_ns  = "sustained_from_ns"\nto_ns    = "sustained_to_ns"

# deep_power_config CONFIG COPY DESIGN: CONFIG with its build paths moved and DESIGN as its description
deep_power_config = sed -e 's|"build/|"$(DEEP_POWER_FROM)/|g' -e 's|^design  *= .*|design  = "$(3)"|' $(1) > $(2) \
    && grep -q '^design  = "$(3)"$$' $(2) && ! grep -v '^design ' $(2) | grep -q '"build/' \
    || { echo "$(2): the description was not set or a path into build/ is left"; exit 1; }

.PHONY: deep_power_configs

deep_power_configs: fast_sources
	@mkdir -p $(DEEP_POWER_DIR)
	$(PYTHON_EXE) scripts/level_design.py --source design.json --period-ns 0.909 --bench-sources $(FAST_SOURCES) \
	    $(FAST_DESIGN_RUNS) --out $(DEEP_POWER_DIR)/design.json
	@$(call deep_power_config,signoff/schio_fast.toml,$(DEEP_POWER_DIR)/schio_fast.toml,$(FAST_DESIGN))
	@grep -q '^workload = "test=config,then=$(FAST_TESTS)"$$' $(DEEP_POWER_DIR)/schio_fast.toml \
	    || { echo "signoff/schio_fast.toml does not name the sustained run"; exit 1; }
	@for level in schio schio_eco; do \
	    $(call deep_power_config,signoff/$$level.toml,$(DEEP_POWER_DIR)/$$level.toml.new,$(DEEP_POWER_DIR)/design.json); \
	    sed -i '/^\[power\]$$/,/^\[power.sources\]$$/ s|^mode = "func"$$|mode     = "func"\n$(DEEP_POWER_KEYS)|' \
	        $(DEEP_POWER_DIR)/$$level.toml.new; \
	    grep -q '^workload = "test=config,then=$(FAST_TESTS)"$$' $(DEEP_POWER_DIR)/$$level.toml.new \
	        || { echo "signoff/$$level.toml: no [power] mode line to follow"; exit 1; }; \
	    mv $(DEEP_POWER_DIR)/$$level.toml.new $(DEEP_POWER_DIR)/$$level.toml; \
	done
	@for config in $(DEEP_POWER_DIR)/*.toml; do signoff validate $$config > /dev/null || { echo "$$config is not valid"; exit 1; }; done
	@echo "deep_power_configs: $(DEEP_POWER_DIR) holds the copies of schio-fast, schio and schio-eco on $(DEEP_POWER_FROM)"
