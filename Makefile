# --------------------------------------------------------------------
# Makefile
# Schio-LDPC slice from RTL to placement
# --------------------------------------------------------------------

include tools/tools.mk
include model/model.mk

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export SCHIO_THREADS ?= 8
export SCHIO_BUILD   := build/schio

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

.PHONY: synth floorplan place place_report picture check_floorplan check_floorplan_bad clean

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

picture: place
	PICTURE_DEF=$(SCHIO_BUILD)/place.def PICTURE_PNG=$(abspath $(SCHIO_BUILD))/place.png $(call picture,flow/picture.tcl)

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

clean:
	rm -rf $(SCHIO_BUILD)
