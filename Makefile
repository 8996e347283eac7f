# --------------------------------------------------------------------
# Makefile
# Schio-LDPC slice from RTL to GDS and sign-off
# --------------------------------------------------------------------

include tools/tools.mk
include model/model.mk
include tests/tests.mk

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export SCHIO_THREADS ?= 8
export SCHIO_BUILD   := build/schio
PYTHON_EXE           ?= python3

RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  := $(SCHIO_BUILD)/synth
NETLIST    := $(SYNTH_DIR)/schio.v
FUNC_SDC   := constraints/schio_func.sdc
FLOW_SETUP := flow/setup.tcl constraints/schio_func.sdc

export SCHIO_NETLIST := $(NETLIST)

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs differs from what its stamp
# recorded, so touched but unchanged files cost nothing. Dates are never compared.
# $(1) stamp, $(2) inputs, $(3) command, $(4) log
define content_stage
	@mkdir -p $(SCHIO_BUILD)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1); \
	    echo "$(1): running, log in $(4)"; \
	    start=$$(date +%s); \
	    ( $(3) ) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	    echo $$hash > $(1); \
	fi
endef

.PHONY: synth floorplan place place_report cts route final gds picture place_picture \
        scan_check scan_check_bad check_floorplan check_floorplan_bad early signoff clean

# --------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call content_stage,$(SCHIO_BUILD)/synth.stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,\
	    $(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)),$(SCHIO_BUILD)/synth.log)

floorplan: synth
	$(call content_stage,$(SCHIO_BUILD)/floorplan.stamp,$(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_insert.tcl,\
	    $(call layout,flow/floorplan.tcl),$(SCHIO_BUILD)/floorplan.log)

place: floorplan
	$(call content_stage,$(SCHIO_BUILD)/place.stamp,$(SCHIO_BUILD)/floorplan.odb $(FLOW_SETUP) flow/place.tcl flow/scan_stitch.tcl,\
	    $(call layout,flow/place.tcl),$(SCHIO_BUILD)/place.log)

place_report: place
	$(call content_stage,$(SCHIO_BUILD)/place_report.stamp,$(SCHIO_BUILD)/place.odb $(FLOW_SETUP) flow/report.tcl,\
	    SCHIO_STAGE=place $(call layout,flow/report.tcl),$(SCHIO_BUILD)/place_report.log)
	@cat $(SCHIO_BUILD)/reports/place.summary.rpt

cts: place
	$(call content_stage,$(SCHIO_BUILD)/cts.stamp,$(SCHIO_BUILD)/place.odb $(FLOW_SETUP) flow/cts.tcl,\
	    $(call layout,flow/cts.tcl),$(SCHIO_BUILD)/cts.log)
	@cat $(SCHIO_BUILD)/reports/cts.summary.rpt

# The routing stage writes the final database, DEF and netlist.
route: cts
	$(call content_stage,$(SCHIO_BUILD)/route.stamp,$(SCHIO_BUILD)/cts.odb $(FLOW_SETUP) flow/route.tcl,\
	    $(call layout,flow/route.tcl),$(SCHIO_BUILD)/route.log)
	@cat $(SCHIO_BUILD)/reports/route.summary.rpt

final: route

gds: final
	$(call content_stage,$(SCHIO_BUILD)/gds.stamp,$(SCHIO_BUILD)/final.def scripts/merge_gds.py,\
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(SCHIO_BUILD)/final.def --platform $(PLATFORM_DIR) \
	        --out $(SCHIO_BUILD)/final.gds,$(SCHIO_BUILD)/gds.log)

picture: final
	PICTURE_DEF=$(SCHIO_BUILD)/final.def PICTURE_PNG=$(abspath $(SCHIO_BUILD))/final.png $(call picture,flow/picture.tcl)

place_picture: place
	PICTURE_DEF=$(SCHIO_BUILD)/place.def PICTURE_PNG=$(abspath $(SCHIO_BUILD))/place.png $(call picture,flow/picture.tcl)

# --------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------

SCAN_DIR := $(SCHIO_BUILD)/scan

scan_check: final
	python3 scripts/scan_check.py --netlist $(SCHIO_BUILD)/final.v --platform $(PLATFORM_DIR) --out $(SCAN_DIR)/good
	$(call simulate_scan,$(SCAN_DIR)/good) > $(SCAN_DIR)/good/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/good/sim.log; exit 1; }
	@grep -q "^SCAN PASS" $(SCAN_DIR)/good/sim.log || { tail -20 $(SCAN_DIR)/good/sim.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/good/sim.log

# One scan input pin is cut in a copy of the netlist. The target fails unless the testbench itself
# reports the broken chain, so a simulation that does not run is no pass either.
scan_check_bad: final
	python3 scripts/scan_check.py --netlist $(SCHIO_BUILD)/final.v --platform $(PLATFORM_DIR) --out $(SCAN_DIR)/broken --break
	-$(call simulate_scan,$(SCAN_DIR)/broken) > $(SCAN_DIR)/broken/sim.log 2>&1
	@if grep -q "SCAN FAIL: 1 of 16 chains" $(SCAN_DIR)/broken/sim.log; then \
	    grep "wrong\|SCAN" $(SCAN_DIR)/broken/sim.log | grep -v " 0 wrong"; echo "scan_check rejected the broken chain as expected"; \
	else \
	    tail -20 $(SCAN_DIR)/broken/sim.log; echo "scan_check did not report the broken chain"; exit 1; \
	fi

# --------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------

check_floorplan: place
	python3 scripts/check_floorplan.py --def $(SCHIO_BUILD)/place.def --setup flow/setup.tcl

# The bad case must fail; the target fails if the check passes it.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --setup flow/setup.tcl; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan rejected the bad floorplan as expected"; \
	fi

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

early: place
	signoff run signoff/schio.toml --early $(SCHIO_BUILD)/place.def

signoff: gds scan_check scan_check_bad check_floorplan check_floorplan_bad
	signoff run signoff/schio.toml

clean:
	rm -rf $(SCHIO_BUILD)
