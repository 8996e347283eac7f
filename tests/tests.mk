# --------------------------------------------------------------------
# tests.mk
# Vector, scoreboard, reset and synchronizer checks
# --------------------------------------------------------------------

PYTHON      ?= python3
TESTS_BUILD ?= build/tests
CLOCK_NS    ?= 0.909

BENCH_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES := $(wildcard tb/models/*.v) tb/schio_tb.sv

BENCH_JOBS  ?= 8

# bench_build OBJ_DIR RTL_FILES
bench_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(BENCH_JOBS) \
    --top-module schio_tb -Mdir $(1) $(2) $(BENCH_FILES)

.PHONY: vectors_config_check vectors_config_check_bad scoreboard_check scoreboard_check_bad \
        reset_x_check reset_x_check_bad reset_x_check_netlist sync_jitter_check sync_jitter_check_bad

# --------------------------------------------------------------------
# Configuration sensitivity of the vectors
# --------------------------------------------------------------------

vectors_config_check:
	$(PYTHON) model/make_vectors.py --check-configs tests/cases

# The bad input keeps only the frames of each set's first channel point, which converge under
# several configurations. The target fails if the check passes it.
CONFIG_BAD_DIR := $(TESTS_BUILD)/config_bad

vectors_config_check_bad:
	rm -rf $(CONFIG_BAD_DIR)
	mkdir -p $(CONFIG_BAD_DIR)
	for set in default:8 alt:4 short:2 deep:2; do \
	    name=$${set%:*}; frames=$${set#*:}; \
	    cp tests/cases/$$name.config.hex $(CONFIG_BAD_DIR)/; \
	    for kind in symbols:1024 decoded:48; do \
	        beats=$${kind#*:}; file=$$name.$${kind%:*}.hex; \
	        { printf '%016x\n' $$frames; sed -n "2,$$((frames * beats + 1))p" tests/cases/$$file; } \
	            > $(CONFIG_BAD_DIR)/$$file; \
	    done; \
	done
	@if $(PYTHON) model/make_vectors.py --check-configs $(CONFIG_BAD_DIR); then \
	    echo "the configuration check passed vectors that hide configuration faults"; exit 1; \
	else \
	    echo "the configuration check rejected the reduced vectors as expected"; \
	fi

# --------------------------------------------------------------------
# Scoreboard stalls
# --------------------------------------------------------------------

# The committed layer orders never stall, so the workload runs once more against unsearched
# tables. Their package replaces the committed one in a copy of the file list only.
SCOREBOARD_DIR := $(TESTS_BUILD)/scoreboard
SCOREBOARD_RTL := $(patsubst rtl/schio_code_pkg.sv,$(SCOREBOARD_DIR)/tables/schio_code_pkg.sv,$(BENCH_RTL))

$(SCOREBOARD_DIR)/workload.log: $(BENCH_RTL) $(BENCH_FILES) model/gen_code.py model/make_vectors.py model/schio_model.py
	rm -rf $(SCOREBOARD_DIR)
	mkdir -p $(SCOREBOARD_DIR)
	$(PYTHON) model/gen_code.py --steps 0 --output-dir $(SCOREBOARD_DIR)/tables > $(SCOREBOARD_DIR)/tables.log
	$(PYTHON) model/make_vectors.py --tables $(SCOREBOARD_DIR)/tables/code_tables.json \
	    --output-dir $(SCOREBOARD_DIR)/cases > $(SCOREBOARD_DIR)/vectors.log
	$(PYTHON) model/schio_model.py --tables $(SCOREBOARD_DIR)/tables/code_tables.json > $(SCOREBOARD_DIR)/model.log
	$(call bench_build,$(SCOREBOARD_DIR)/obj,$(SCOREBOARD_RTL)) > $(SCOREBOARD_DIR)/build.log 2>&1 \
	    || { tail -20 $(SCOREBOARD_DIR)/build.log; exit 1; }
	$(SCOREBOARD_DIR)/obj/Vschio_tb +test=config +cases=$(SCOREBOARD_DIR)/cases \
	    +period_ns=$(CLOCK_NS) > $(SCOREBOARD_DIR)/config.log 2>&1 || { tail -20 $(SCOREBOARD_DIR)/config.log; exit 1; }
	$(SCOREBOARD_DIR)/obj/Vschio_tb +test=workload +cases=$(SCOREBOARD_DIR)/cases \
	    +period_ns=$(CLOCK_NS) > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@

scoreboard_check: $(SCOREBOARD_DIR)/workload.log
	@grep "BENCH" $(SCOREBOARD_DIR)/config.log | tail -1
	$(PYTHON) scripts/bench_figure.py --log $< --model $(SCOREBOARD_DIR)/model.log --min-stalls 1

# The same run held to the stall-free figure of the committed tables. The target fails if the
# comparison passes.
scoreboard_check_bad: $(SCOREBOARD_DIR)/workload.log
	$(PYTHON) model/schio_model.py > $(SCOREBOARD_DIR)/model_committed.log
	@if $(PYTHON) scripts/bench_figure.py --log $< --model $(SCOREBOARD_DIR)/model_committed.log; then \
	    echo "the figure comparison passed a wrong expected figure"; exit 1; \
	else \
	    echo "the figure comparison rejected the wrong expected figure as expected"; \
	fi

# --------------------------------------------------------------------
# Four-state reset check
# --------------------------------------------------------------------

RESET_X_DIR     := $(TESTS_BUILD)/reset_x
RESET_X_NETLIST ?= $(SCHIO_BUILD)/final.v

# run_reset_x DIR
define run_reset_x
	$(call four_state_sim,$(1)) > $(1)/sim.log 2>&1 || { grep -v warning $(1)/sim.log | tail -20; exit 1; }
	@grep -q "^RESET_X PASS" $(1)/sim.log || { tail -20 $(1)/sim.log; exit 1; }
	@grep "^reset_x\|^RESET_X" $(1)/sim.log
endef

reset_x_check:
	rm -rf $(RESET_X_DIR)/rtl
	$(PYTHON) scripts/reset_x_check.py --out $(RESET_X_DIR)/rtl
	$(call run_reset_x,$(RESET_X_DIR)/rtl)

# Runs on an existing netlist, by default the final one, and fails if it is missing.
reset_x_check_netlist:
	rm -rf $(RESET_X_DIR)/netlist
	$(PYTHON) scripts/reset_x_check.py --out $(RESET_X_DIR)/netlist --netlist $(RESET_X_NETLIST)
	$(call run_reset_x,$(RESET_X_DIR)/netlist)

# A copy of the RTL without the reset of m_valid's register. The target fails if the check
# passes it.
reset_x_check_bad:
	rm -rf $(RESET_X_DIR)/bad
	$(PYTHON) scripts/reset_x_check.py --out $(RESET_X_DIR)/bad --drop-reset m_valid
	@if ( $(call four_state_sim,$(RESET_X_DIR)/bad) ) > $(RESET_X_DIR)/bad/sim.log 2>&1 && \
	    grep -q "^RESET_X PASS" $(RESET_X_DIR)/bad/sim.log; then \
	    echo "reset_x_check passed a register without reset"; exit 1; \
	else \
	    grep -m 2 "reset_x: m_valid" $(RESET_X_DIR)/bad/sim.log; \
	    echo "reset_x_check rejected the register without reset as expected"; \
	fi

# --------------------------------------------------------------------
# Late synchronizer resolution
# --------------------------------------------------------------------

# The jitter model takes the place of rtl/schio_sync.sv in a copy of the file list only, so
# synthesis and the sign-off runs keep the plain two-flop RTL.
JITTER_DIR   := $(TESTS_BUILD)/sync_jitter
JITTER_MODEL := tb/models/schio_sync_jitter.sv
JITTER_RTL   := $(filter-out rtl/schio_sync.sv,$(BENCH_RTL))
JITTER_CHECK  = $(PYTHON) scripts/check_sync_jitter.py --period $(CLOCK_NS) --jobs $(BENCH_JOBS)

# reset and crossing runs, TEST:SEED
JITTER_RUNS  := core_reset:1 core_reset:2 parser_reset:1 fe_reset:1 reset_sweep:1 core_lure:1 \
                fe_lure:1 backpressure:1 backpressure:2

# Sweep seeds whose last point falls within 0.1 ns of edge 1
JITTER_CLOSE := reset_sweep:2 reset_sweep:3

# jitter_build DIR MODEL
define jitter_build
	@test "$(filter rtl/schio_sync.sv,$(BENCH_RTL))" = rtl/schio_sync.sv \
	    || { echo "rtl/schio_sync.sv is not in the bench's file list"; exit 1; }
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(call bench_build,$(1)/obj,$(JITTER_RTL) $(2)) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }
endef

$(JITTER_DIR)/obj/Vschio_tb: $(BENCH_RTL) $(BENCH_FILES) $(JITTER_MODEL)
	$(call jitter_build,$(JITTER_DIR),$(JITTER_MODEL))

# Every change may resolve late at the full front-end period, and the bench allows the later
# step at every reset. At 0.1 ns the model and the bench keep the bench's usual margin.
sync_jitter_check: $(JITTER_DIR)/obj/Vschio_tb
	$(JITTER_CHECK) --sim $< --out $(JITTER_DIR)/every --margin 2.5 --jitter-seeds 1 2 3 \
	    --runs $(JITTER_RUNS) --require-late all
	$(JITTER_CHECK) --sim $< --out $(JITTER_DIR)/close --margin 0.1 --jitter-seeds 1 2 3 \
	    --runs $(JITTER_RUNS) $(JITTER_CLOSE) --require-late u_input.u_core_request_sync

# A copy of the model whose late edges last two edges, one more than interface section 4.1
# allows. The target fails if the bench passes every run on it.
JITTER_BAD_DIR := $(JITTER_DIR)/bad

$(JITTER_BAD_DIR)/obj/Vschio_tb: $(BENCH_RTL) $(BENCH_FILES) $(JITTER_MODEL) tests/cases/sync_jitter_bad.sed
	mkdir -p $(JITTER_BAD_DIR)
	sed -f tests/cases/sync_jitter_bad.sed $(JITTER_MODEL) > $(JITTER_BAD_DIR)/schio_sync_jitter.sv
	@grep -q "LATE_EDGES = 2;" $(JITTER_BAD_DIR)/schio_sync_jitter.sv \
	    || { echo "sync_jitter_bad.sed did not apply"; exit 1; }
	$(call jitter_build,$(JITTER_BAD_DIR),$(JITTER_BAD_DIR)/schio_sync_jitter.sv)

sync_jitter_check_bad: $(JITTER_BAD_DIR)/obj/Vschio_tb
	$(JITTER_CHECK) --sim $< --out $(JITTER_BAD_DIR)/runs --margin 2.5 --jitter-seeds 1 2 3 \
	    --runs core_reset:1 core_reset:2 parser_reset:1 fe_reset:1 reset_sweep:1 core_lure:1 fe_lure:1 \
	    --expect-reject

# --------------------------------------------------------------------
# Reset mutants
# --------------------------------------------------------------------

# Each mutant is rebuilt in an RTL copy without assertions, as the sign-off command simulates its
# mutants, and every run of design.json is made on it with reset-entry probes bound in. The
# unchanged copy must pass every run and show a core reset entered during an exchange pass and
# during a check memory sequence, the case on which the testbench document's argument for these
# mutants rests (section 9). The mutant copies print which runs catch them.
RESET_MUTANT_DIR := $(TESTS_BUILD)/reset_mutants
RESET_MUTANT_RUN  = $(PYTHON) scripts/reset_mutant_runs.py --jobs $(BENCH_JOBS)
RESET_CASES      := --require "pass_active 1" --require "step ([1-9]|1[0-2])$$"

.PHONY: reset_mutant_runs reset_mutant_runs_bad read_gate_four_state_runs

reset_mutant_runs:
	$(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/unchanged $(RESET_CASES)
	$(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/pass_flag --file rtl/schio_exchange.sv \
	    --sed tests/cases/mutant_pass_flag.sed
	$(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/check_step --file rtl/schio_check_memory.sv \
	    --sed tests/cases/mutant_check_step.sed
	$(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/read_gate --file rtl/schio_posterior_memory.sv \
	    --sed tests/cases/mutant_read_gate.sed
	$(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/prefetch_gate --file rtl/schio_check_memory.sv \
	    --sed tests/cases/mutant_prefetch_gate.sed

# Without the core reset runs no reset lands in an exchange pass. The target fails if the
# probe check passes.
reset_mutant_runs_bad:
	@mkdir -p $(RESET_MUTANT_DIR)
	@if $(RESET_MUTANT_RUN) --out $(RESET_MUTANT_DIR)/bad --skip core_reset $(RESET_CASES) \
	        > $(RESET_MUTANT_DIR)/bad.log 2>&1; then \
	    echo "the probe check passed runs that never reset the core during a pass"; exit 1; \
	elif grep "no probe line matches 'pass_active 1'" $(RESET_MUTANT_DIR)/bad.log; then \
	    echo "the probe check found no reset during a pass without the core reset runs, as expected"; \
	else \
	    tail -20 $(RESET_MUTANT_DIR)/bad.log; echo "the probe check did not run"; exit 1; \
	fi

# The read gate mutant once more in the simulator's four-state mode, with the RTL assertions in
# place, beside the unchanged RTL, which must pass every run of design.json.
FOUR_STATE_DIR := $(RESET_MUTANT_DIR)/four_state
BENCH_RUNS     := $(shell $(PYTHON) -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('design.json'))['bench']['plusargs']))")
READ_GATE_RTL  := $(patsubst rtl/schio_posterior_memory.sv,$(FOUR_STATE_DIR)/schio_posterior_memory.sv,$(BENCH_RTL))

# bench_four_state DIR RTL_FILES prints each run's verdict and fails unless every run passed
define bench_four_state
	@mkdir -p $(1); passed=0; \
	for run in $(BENCH_RUNS); do \
	    plusargs=$$(echo $$run | tr , ' '); \
	    log=$(1)/$$(echo $$run | tr -cs 'a-z0-9\n' _ | sed 's/^_//').log; \
	    if $(call simulate_bench,$(2) $(BENCH_FILES),$$plusargs +period_ns=$(CLOCK_NS)) > $$log 2>&1 \
	        && ! grep -q "BENCH FAIL" $$log && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then \
	        verdict=PASS; passed=$$((passed + 1)); \
	    else \
	        verdict="FAIL  $$(grep -m 1 'BENCH FAIL\|ERROR\|rror' $$log)"; \
	    fi; \
	    printf '%-28s %s\n' "$$plusargs" "$$verdict"; \
	done; \
	echo "$(notdir $(1)): $$passed of $(words $(BENCH_RUNS)) runs passed"; \
	[ $$passed -eq $(words $(BENCH_RUNS)) ]
endef

read_gate_four_state_runs:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	sed -f tests/cases/mutant_read_gate.sed rtl/schio_posterior_memory.sv > $(FOUR_STATE_DIR)/schio_posterior_memory.sv
	@! cmp -s rtl/schio_posterior_memory.sv $(FOUR_STATE_DIR)/schio_posterior_memory.sv \
	    || { echo "mutant_read_gate.sed changed nothing"; exit 1; }
	$(call bench_four_state,$(FOUR_STATE_DIR)/unchanged,$(BENCH_RTL))
	-$(call bench_four_state,$(FOUR_STATE_DIR)/read_gate,$(READ_GATE_RTL))

# --------------------------------------------------------------------
# Register file port clocks
# --------------------------------------------------------------------

# The wrapper on split read and write clocks, on ordinary traffic and with a read of the address
# written at the same edge. The second run must fail on the wrapper's assertion.
REGFILE_DIR   := $(TESTS_BUILD)/regfile
REGFILE_FILES := tests/regfile_collision_tb.sv rtl/schio_regfile_64x64.sv tb/models/fakeregfile_64x64.v

.PHONY: regfile_collision_check regfile_collision_check_bad regfile_clock_check regfile_clock_check_bad

regfile_collision_check:
	@mkdir -p $(REGFILE_DIR)
	$(call simulate_unit,$(REGFILE_FILES),regfile_collision_tb,) > $(REGFILE_DIR)/clean.log 2>&1 \
	    || { tail -20 $(REGFILE_DIR)/clean.log; exit 1; }
	@grep -q "^REGFILE COLLISION TB PASS" $(REGFILE_DIR)/clean.log || { tail -20 $(REGFILE_DIR)/clean.log; exit 1; }
	@echo "regfile_collision_check: split port clocks read back every word"

regfile_collision_check_bad:
	@mkdir -p $(REGFILE_DIR)
	@if $(call simulate_unit,$(REGFILE_FILES),regfile_collision_tb,+collide) > $(REGFILE_DIR)/collide.log 2>&1; then \
	    tail -20 $(REGFILE_DIR)/collide.log; echo "the wrapper accepted a read of the address written at the same edge"; exit 1; \
	elif grep -q "read of the address written at the same edge" $(REGFILE_DIR)/collide.log; then \
	    echo "regfile_collision_check_bad: the wrapper rejected the colliding read as expected"; \
	else \
	    tail -20 $(REGFILE_DIR)/collide.log; echo "the colliding run failed without the wrapper's message"; exit 1; \
	fi

# Every port clock of both register file memories against its enable, reset and scan_en, with the
# read data checked too. The read data hold while a read port is idle, so a gate left open shows
# only in the edge count.
REGFILE_CLOCK_FILES := tests/regfile_clock_tb.sv rtl/schio_posterior_memory.sv rtl/schio_v2c_buffer.sv \
                       rtl/schio_clock_gate.sv rtl/schio_regfile_128x64.sv rtl/schio_regfile_64x64.sv \
                       tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx2_ASAP7_75t_L.v
REGFILE_GATE_DIR    := $(REGFILE_DIR)/read_gate

regfile_clock_check:
	@mkdir -p $(REGFILE_DIR)
	$(call simulate_unit,$(REGFILE_CLOCK_FILES),regfile_clock_tb,) > $(REGFILE_DIR)/clock.log 2>&1 \
	    || { tail -20 $(REGFILE_DIR)/clock.log; exit 1; }
	@grep -q "^REGFILE CLOCK TB PASS" $(REGFILE_DIR)/clock.log || { tail -20 $(REGFILE_DIR)/clock.log; exit 1; }
	@grep "^regfile_clock_tb:" $(REGFILE_DIR)/clock.log

# The posterior memory with its read gate held open by the reset term, the sign-off's surviving
# mutant. The target fails if the check passes it.
regfile_clock_check_bad:
	@mkdir -p $(REGFILE_GATE_DIR)
	sed -f tests/cases/mutant_read_gate.sed rtl/schio_posterior_memory.sv > $(REGFILE_GATE_DIR)/schio_posterior_memory.sv
	@! cmp -s rtl/schio_posterior_memory.sv $(REGFILE_GATE_DIR)/schio_posterior_memory.sv \
	    || { echo "mutant_read_gate.sed changed nothing"; exit 1; }
	@if $(call simulate_unit,$(patsubst rtl/schio_posterior_memory.sv,$(REGFILE_GATE_DIR)/schio_posterior_memory.sv,$(REGFILE_CLOCK_FILES)),regfile_clock_tb,) \
	        > $(REGFILE_GATE_DIR)/clock.log 2>&1; then \
	    tail -20 $(REGFILE_GATE_DIR)/clock.log; echo "the clock check passed a read gate held open"; exit 1; \
	elif grep -q "posterior memory read clock gave 1 edges in a cycle that had no access" $(REGFILE_GATE_DIR)/clock.log; then \
	    grep "^regfile_clock_tb:" $(REGFILE_GATE_DIR)/clock.log; \
	    echo "regfile_clock_check_bad: the check rejected the read gate held open as expected"; \
	else \
	    tail -20 $(REGFILE_GATE_DIR)/clock.log; echo "the run failed without an extra read clock edge"; exit 1; \
	fi

# --------------------------------------------------------------------
# Check memory bank clocks
# --------------------------------------------------------------------

# Every prefetch slice gate, the current bank's gate and the RAM gate of the check memory against
# its enable, reset and scan_en, with both banks and record_ahead checked against a model.
CHECK_CLOCK_DIR   := $(TESTS_BUILD)/check_memory
CHECK_CLOCK_FILES := tests/check_memory_clock_tb.sv rtl/schio_check_memory.sv rtl/schio_clock_gate.sv \
                     rtl/schio_sram_256x64.sv tb/models/fakeram_256x64.v tb/models/ICGx2_ASAP7_75t_L.v
CHECK_CLOCK_GATE  := $(CHECK_CLOCK_DIR)/prefetch_gate

.PHONY: check_memory_clock_check check_memory_clock_check_bad

check_memory_clock_check:
	@mkdir -p $(CHECK_CLOCK_DIR)
	$(call simulate_unit,$(CHECK_CLOCK_FILES),check_memory_clock_tb,) > $(CHECK_CLOCK_DIR)/clock.log 2>&1 \
	    || { tail -20 $(CHECK_CLOCK_DIR)/clock.log; exit 1; }
	@grep -q "^CHECK MEMORY CLOCK TB PASS" $(CHECK_CLOCK_DIR)/clock.log || { tail -20 $(CHECK_CLOCK_DIR)/clock.log; exit 1; }
	@grep "^check_memory_clock_tb:" $(CHECK_CLOCK_DIR)/clock.log

# The check memory with prefetch slice 5's gate held open by its reset term, the sign-off's
# surviving mutant. The target fails unless the check rejects it for extra edges of that gate.
check_memory_clock_check_bad:
	@mkdir -p $(CHECK_CLOCK_GATE)
	sed -f tests/cases/mutant_prefetch_gate.sed rtl/schio_check_memory.sv > $(CHECK_CLOCK_GATE)/schio_check_memory.sv
	@! cmp -s rtl/schio_check_memory.sv $(CHECK_CLOCK_GATE)/schio_check_memory.sv \
	    || { echo "mutant_prefetch_gate.sed changed nothing"; exit 1; }
	@if $(call simulate_unit,$(patsubst rtl/schio_check_memory.sv,$(CHECK_CLOCK_GATE)/schio_check_memory.sv,$(CHECK_CLOCK_FILES)),check_memory_clock_tb,) \
	        > $(CHECK_CLOCK_GATE)/clock.log 2>&1; then \
	    tail -20 $(CHECK_CLOCK_GATE)/clock.log; echo "the clock check passed a prefetch gate held open"; exit 1; \
	elif grep -q "g_prefetch\[5\]\.u_gate (prefetch slice 5) gave 1 edges in cycle [0-9]*, which had no load, reset or scan_en" \
	        $(CHECK_CLOCK_GATE)/clock.log; then \
	    grep -m 1 "g_prefetch\[5\]\.u_gate (prefetch slice 5) gave 1 edges" $(CHECK_CLOCK_GATE)/clock.log; \
	    grep "^check_memory_clock_tb:" $(CHECK_CLOCK_GATE)/clock.log; \
	    echo "check_memory_clock_check_bad: the check rejected prefetch slice 5's gate held open as expected"; \
	else \
	    tail -20 $(CHECK_CLOCK_GATE)/clock.log; echo "the run failed without an extra edge of prefetch slice 5's gate"; exit 1; \
	fi

# --------------------------------------------------------------------
# Front-end reset behind a waiting header
# --------------------------------------------------------------------

# The input unit alone, with a frame header waiting for a buffer and a configuration packet
# behind it, while the release of a buffer meets the front-end reset. Each run sweeps edge 3 of
# the reset across 17 clk cycles around the release.
INPUT_RESET_DIR     := $(TESTS_BUILD)/input_reset
INPUT_RESET_FILES   := tests/input_reset_tb.sv rtl/schio_input.sv rtl/schio_async_fifo.sv rtl/schio_sync.sv \
                       rtl/schio_clock_gate.sv rtl/schio_packet_parser.sv tb/models/ICGx2_ASAP7_75t_L.v
INPUT_RESET_BAD_DIR := $(INPUT_RESET_DIR)/word_reset
INPUT_RESET_BAD     := $(patsubst rtl/schio_async_fifo.sv,$(INPUT_RESET_BAD_DIR)/schio_async_fifo.sv,$(INPUT_RESET_FILES))

# run_input_reset FILES PERIOD_PS LOG
define run_input_reset
	$(call simulate_unit,$(1),input_reset_tb,+period_ps=$(2)) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@grep -q "^INPUT RESET TB PASS" $(3) || { tail -20 $(3); exit 1; }
	@grep "^input_reset_tb: clk" $(3)
endef

# run_input_reset_bad FILES PERIOD_PS LOG
define run_input_reset_bad
	@if $(call simulate_unit,$(1),input_reset_tb,+period_ps=$(2)) > $(3) 2>&1; then \
	    tail -20 $(3); echo "the reset check passed word gates opened by the write reset"; exit 1; \
	elif grep -q "configuration G applied to frame X" $(3); then \
	    grep -m 1 "configuration G applied" $(3); grep "^input_reset_tb: clk" $(3); \
	else \
	    tail -20 $(3); echo "the run failed without configuration G applied"; exit 1; \
	fi
endef

.PHONY: input_reset_check input_reset_check_bad

input_reset_check:
	@mkdir -p $(INPUT_RESET_DIR)
	$(call run_input_reset,$(INPUT_RESET_FILES),909,$(INPUT_RESET_DIR)/clk909.log)
	$(call run_input_reset,$(INPUT_RESET_FILES),833,$(INPUT_RESET_DIR)/clk833.log)

# The FIFO with its word gates opened by the write side's reset, as before the fix. The target
# fails unless both runs fail with configuration G applied to frame X.
input_reset_check_bad:
	@mkdir -p $(INPUT_RESET_BAD_DIR)
	sed -f tests/cases/fifo_word_reset_bad.sed rtl/schio_async_fifo.sv > $(INPUT_RESET_BAD_DIR)/schio_async_fifo.sv
	@! cmp -s rtl/schio_async_fifo.sv $(INPUT_RESET_BAD_DIR)/schio_async_fifo.sv \
	    || { echo "fifo_word_reset_bad.sed changed nothing"; exit 1; }
	$(call run_input_reset_bad,$(INPUT_RESET_BAD),909,$(INPUT_RESET_BAD_DIR)/clk909.log)
	$(call run_input_reset_bad,$(INPUT_RESET_BAD),833,$(INPUT_RESET_BAD_DIR)/clk833.log)
	@echo "input_reset_check_bad: the check rejected the word gates opened by the write reset as expected"
