# --------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and simulation tools
# --------------------------------------------------------------------

SYNTHESIS  = gatesyn
LAYOUT     = laypnr
SIMULATOR  = poppy
EQUIVALENCE = eqcheck

# synthesize OUT_DIR SDC RTL_FILES
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# layout SCRIPT: one flow stage, run from the repository root
layout = $(LAYOUT) -exit $(1)

# simulate_scan DIR: the scan shift testbench on the files and plusargs that scan_check.py wrote
simulate_scan = $(SIMULATOR) sim -f $(1)/files.f -f $(1)/plusargs.f --top schio_scan_tb -nospecify --seed 1

# The layout tool draws no picture, so pictures come from OpenROAD itself.
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)

# four_state_sim DIR: the four-state reset check on the file list that reset_x_check.py wrote
four_state_sim = $(SIMULATOR) sim -f $(1)/files.f --top schio_reset_x_tb -nospecify --seed 1

# check_equivalence NETLIST STAGES_DIR WORK_DIR RTL_FILES: a netlist with scan against the RTL
check_equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4)

# equivalence_result LOG: the verdict line of an equivalence log
equivalence_result = grep "Verdict" $(1)

# simulate_unit FILES TOP PLUSARGS: a small unit testbench, compiled and run at once
simulate_unit = $(SIMULATOR) sim $(1) --top $(2) --seed 1 $(3)

# simulate_bench FILES PLUSARGS: one run of the top-level bench in four states, compiled and run at once
simulate_bench = $(SIMULATOR) sim --threads $(SCHIO_THREADS) --timescale 1ns/1ps $(1) --top schio_tb --seed 1 $(2)
