# --------------------------------------------------------------------
# Makefile
# Schio-LDPC slice from RTL to GDS and sign-off
# --------------------------------------------------------------------

include tools/tools.mk
include model/model.mk
include tests/tests.mk
include eco/eco.mk
include fast/fast.mk
include eco/metal.mk
include compact/compact.mk

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

comma := ,

FLOW_HOME            ?= /opt/orfs/flow
export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export SCHIO_THREADS ?= 8
export SCHIO_BUILD   ?= build/schio
PYTHON_EXE           ?= python3

RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SYNTH_DIR  := $(SCHIO_BUILD)/synth
NETLIST    := $(SYNTH_DIR)/schio.v
FUNC_SDC   := constraints/schio_func.sdc
FLOW_SETUP := flow/setup.tcl constraints/schio_func.sdc
FLOW_CHECKS := flow/checks.tcl
VIEWS_DIR  ?= build/views

export SCHIO_NETLIST := $(NETLIST)

# A level other than schio sets these on the command line (fast/fast.mk). They enter every
# stage's stamp, so a changed setting redoes the level's stages.
LEVEL_SETTINGS = $(strip platform=$(PLATFORM_DIR) tech=$(SCHIO_TECH_DIR) period=$(SCHIO_CORE_PERIOD) \
                 slvt=$(SCHIO_SLVT) synth_vts=$(SCHIO_SYNTH_VTS) \
                 $(foreach setting,$(RECOVERY_SETTINGS),$(if $($(setting)),$(setting)=$($(setting)))))

# The grade's power recovery and spare settings and a derivative's box width enter the stamp only
# where a level sets them, so that the stamps of schio and schio-eco stay as they were.
RECOVERY_SETTINGS := SCHIO_SYNTH_CLOCK_GATING SCHIO_CLOCK_LEAF_BUFFERS SCHIO_CLOCK_CLUSTER_SIZE SCHIO_CLOCK_MAX_SLEW \
                     SCHIO_SCAN_RESTITCH SCHIO_CTS_HOLD_MARGINS SCHIO_GROUTE_HOLD_MARGINS \
                     SCHIO_SPARE_ISLANDS SCHIO_SPARE_MIX SCHIO_SPARE_REACH_UM SCHIO_BOX_WIDTH \
                     SCHIO_GRID_MID_PITCH SCHIO_GRID_M8_WIDE SCHIO_METAL_TOP_LAYER SCHIO_LOCKUP_OWN_LEAF

# --------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs differs from what its stamp
# recorded, so touched but unchanged files cost nothing. Dates are never compared.
# $(1) stamp, $(2) inputs, $(3) command, $(4) log
define content_stage
	@mkdir -p $(SCHIO_BUILD)
	@hash=$$( { echo "$(LEVEL_SETTINGS)"; sha256sum $(2); } | sha256sum | cut -c1-64); \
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

.PHONY: synth floorplan place place_report spares cts route final gds picture readme_picture place_picture views \
        copy_views views_check views_check_bad model_check model_check_bad \
        sdc_check_bad endpoint_check_bad macro_check_bad supply_check_bad flow_checks_bad \
        equivalence equivalence_bad slvt_check slvt_check_bad decoder_slack decoder_slack_bad \
        scan_check scan_check_bad shift_paths path_classes check_floorplan check_floorplan_bad check_floorplan_routed check_floorplan_routed_bad \
        power_sources_check power_sources_check_bad early signoff ci clean

# --------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(call content_stage,$(SCHIO_BUILD)/synth.stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,\
	    $(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)),$(SCHIO_BUILD)/synth.log)

floorplan: synth
	$(call content_stage,$(SCHIO_BUILD)/floorplan.stamp,$(NETLIST) $(FLOW_SETUP) flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_insert.tcl $(FLOW_CHECKS),\
	    $(call layout,flow/floorplan.tcl),$(SCHIO_BUILD)/floorplan.log)

place: floorplan
	$(call content_stage,$(SCHIO_BUILD)/place.stamp,$(SCHIO_BUILD)/floorplan.odb $(FLOW_SETUP) flow/place.tcl flow/scan_stitch.tcl $(FLOW_CHECKS),\
	    $(call layout,flow/place.tcl),$(SCHIO_BUILD)/place.log)

place_report: place
	$(call content_stage,$(SCHIO_BUILD)/place_report.stamp,$(SCHIO_BUILD)/place.odb $(FLOW_SETUP) flow/report.tcl,\
	    SCHIO_STAGE=place $(call layout,flow/report.tcl),$(SCHIO_BUILD)/place_report.log)
	@cat $(SCHIO_BUILD)/reports/place.summary.rpt

# A level with spare cells places them after the placement stage, and its tree starts there.
CTS_START = $(if $(SCHIO_SPARE_ISLANDS),spares,place)

spares: place
	@test -n "$(SCHIO_SPARE_ISLANDS)" || { echo "this level has no spare cells"; exit 1; }
	$(call content_stage,$(SCHIO_BUILD)/spares.stamp,$(SCHIO_BUILD)/place.odb $(FLOW_SETUP) flow/spares.tcl,\
	    $(call layout,flow/spares.tcl),$(SCHIO_BUILD)/spares.log)
	@grep "^Spares:" $(SCHIO_BUILD)/spares.log

cts: $(CTS_START)
	$(call content_stage,$(SCHIO_BUILD)/cts.stamp,$(SCHIO_BUILD)/$(CTS_START).odb $(FLOW_SETUP) flow/cts.tcl flow/scan_restitch.tcl,\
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

# The README's floorplan picture, drawn from the routed DEF with the commit it was drawn at.
readme_picture: final
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(SCHIO_BUILD)/final.def --platform $(PLATFORM_DIR) \
	    --comment "Generated by make readme_picture at commit $$(git describe --always --dirty)" --out doc/layout.png

place_picture: place
	PICTURE_DEF=$(SCHIO_BUILD)/place.def PICTURE_PNG=$(abspath $(SCHIO_BUILD))/place.png $(call picture,flow/picture.tcl)

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# Each corner's Liberty model and SPEF come from a session that loads that corner alone, with
# the functional constraints less their set_driving_cell lines. The abstract, the models and the
# pin order are committed under views/, and netlist, SPEF, GDS and logs stay in the build folder.
VIEW_CORNERS := SS TT FF
VIEW_FILES   := schio.lef schio_ss.lib schio_tt.lib schio_ff.lib schio_pins.csv

# write_views TARGET VIEWS_DIR SOURCE ENVIRONMENT
define write_views
	@mkdir -p $(2)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(2)/schio_func.model.sdc
	$(4) SCHIO_VIEWS=$(2) $(call layout,flow/abstract.tcl) > $(2)/abstract.log 2>&1 \
	    || { tail -20 $(2)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
	    $(4) SCHIO_CORNER=$$corner SCHIO_VIEWS=$(2) SCHIO_VIEW_SDC=$(2)/schio_func.model.sdc \
	        $(call layout,flow/timing_view.tcl) > $(2)/timing_$$corner.log 2>&1 \
	        || { tail -20 $(2)/timing_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/view_header.py --target $(1) --source "$(3)" $(addprefix $(2)/,$(VIEW_FILES))
endef

views: gds
	$(call write_views,views,$(VIEWS_DIR),the routed layout on the original kit,)
	cp $(SCHIO_BUILD)/final.v $(SCHIO_BUILD)/final.gds $(VIEWS_DIR)/
	cp constraints/schio_func.sdc constraints/schio_shift.sdc $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)

# The views of both kits, of the 1.2 GHz grade, of its metal ECO and of the compact derivative are built
# afresh and copied, so that sign-off's rebuilt check holds the committed files to the last build.
copy_views: views eco_views fast_views metal_views compact_views
	@mkdir -p views/eco views/fast views/fast_metal views/compact
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/
	cp $(addprefix $(ECO_VIEWS_DIR)/,$(VIEW_FILES)) views/eco/
	cp $(addprefix $(FAST_VIEWS_DIR)/,$(VIEW_FILES)) views/fast/
	cp $(addprefix $(METAL_VIEWS_DIR)/,$(VIEW_FILES)) views/fast_metal/
	cp $(addprefix $(COMPACT_VIEWS_DIR)/,$(VIEW_FILES)) views/compact/

# --------------------------------------------------------------------
# Checks of the views
# --------------------------------------------------------------------

# Pins, layers and obstructions of the committed abstract and the pin order, against the port
# list of the interface notes and the pin sides of the integration notes.
views_check:
	$(PYTHON_EXE) scripts/check_views.py --lef views/schio.lef --pins views/schio_pins.csv \
	    --def $(SCHIO_BUILD)/final.def --interface doc/interface.rst --integration doc/integration.rst

# Run-time copies with a port listed twice, another left out, a pin moved to M5 and an
# obstruction over the notch. The target fails unless the check reports all four.
views_check_bad:
	@mkdir -p $(CASES_DIR)
	awk -f tests/cases/pins_bad.awk views/schio_pins.csv > $(CASES_DIR)/pins_bad.csv
	sed -f tests/cases/abstract_bad.sed views/schio.lef > $(CASES_DIR)/abstract_bad.lef
	@! cmp -s views/schio.lef $(CASES_DIR)/abstract_bad.lef || { echo "abstract_bad.sed changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/check_views.py --lef $(CASES_DIR)/abstract_bad.lef --pins $(CASES_DIR)/pins_bad.csv \
	    --def $(SCHIO_BUILD)/final.def --interface doc/interface.rst --integration doc/integration.rst \
	    > $(CASES_DIR)/views_bad.log; status=$$?; cat $(CASES_DIR)/views_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "views_check passed the broken views"; exit 1; \
	elif grep -q "listed 2 times" $(CASES_DIR)/views_bad.log && grep -q "missing from the pin order" $(CASES_DIR)/views_bad.log \
	        && grep -q "on M5 where the integration notes give M4" $(CASES_DIR)/views_bad.log \
	        && grep -q "enters the notch" $(CASES_DIR)/views_bad.log; then \
	    echo "views_check rejected the broken views as expected"; \
	else \
	    echo "views_check failed the broken views without reporting all four faults"; exit 1; \
	fi

# The committed models of each corner against the routed database timed flat, one corner a
# session, with sign-off's constraints and extraction rules. A difference beyond the tolerance fails.
MODEL_TOLERANCE_PS := 5
MODEL_CHECK_DIR    ?= build/model_check

# check_models MODELS_DIR DATABASE CHECK_DIR ENVIRONMENT
define check_models
	@mkdir -p $(3)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    $(4) SCHIO_CORNER=$$corner SCHIO_DATABASE=$(2) SCHIO_MODEL_CHECK=$(3) \
	        $(call layout,flow/model_check.tcl) > $(3)/flat_$$lower.log 2>&1 \
	        || { tail -20 $(3)/flat_$$lower.log; exit 1; }; \
	    $(PYTHON_EXE) scripts/model_check.py --lib $(1)/schio_$$lower.lib --flat $(3)/flat_$$lower.rpt \
	        --sdc $(FUNC_SDC) --tolerance $(MODEL_TOLERANCE_PS) --detail $(3)/detail_$$lower.csv || status=1; \
	done; \
	exit $$status
endef

model_check: final
	$(call check_models,views,$(SCHIO_BUILD)/final.odb,$(MODEL_CHECK_DIR),)

# A copy of the SS model with the late clock-to-output of m_last made 5% slower. The target
# fails unless the check reports that arc.
model_check_bad: final
	@mkdir -p $(MODEL_CHECK_DIR)/bad
	awk -f tests/cases/model_bad.awk views/schio_ss.lib > $(MODEL_CHECK_DIR)/bad/schio_ss.lib
	@! cmp -s views/schio_ss.lib $(MODEL_CHECK_DIR)/bad/schio_ss.lib || { echo "model_bad.awk changed nothing"; exit 1; }
	SCHIO_CORNER=SS SCHIO_DATABASE=$(SCHIO_BUILD)/final.odb SCHIO_MODEL_CHECK=$(MODEL_CHECK_DIR)/bad \
	    $(call layout,flow/model_check.tcl) > $(MODEL_CHECK_DIR)/bad/flat_ss.log 2>&1 \
	    || { tail -20 $(MODEL_CHECK_DIR)/bad/flat_ss.log; exit 1; }
	@$(PYTHON_EXE) scripts/model_check.py --lib $(MODEL_CHECK_DIR)/bad/schio_ss.lib --flat $(MODEL_CHECK_DIR)/bad/flat_ss.rpt \
	    --sdc $(FUNC_SDC) --tolerance $(MODEL_TOLERANCE_PS) > $(MODEL_CHECK_DIR)/bad/check.log; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    cat $(MODEL_CHECK_DIR)/bad/check.log; echo "model_check passed the altered arc"; exit 1; \
	elif grep -q "^MODEL CHECK FAIL: m_last clock to output max rise differs" $(MODEL_CHECK_DIR)/bad/check.log; then \
	    grep "FAIL" $(MODEL_CHECK_DIR)/bad/check.log; echo "model_check rejected the altered arc as expected"; \
	else \
	    cat $(MODEL_CHECK_DIR)/bad/check.log; echo "model_check failed the altered model without naming the arc"; exit 1; \
	fi

# --------------------------------------------------------------------
# Flow checks
# --------------------------------------------------------------------

# The checks of flow/checks.tcl run inside the floorplan and placement stages. Each bad case
# below breaks a run-time copy of the placed design or its constraints, and its target fails
# unless the checks stop on it with the expected message.
CASES_DIR := $(SCHIO_BUILD)/cases

# check_case NAME ENVIRONMENT MESSAGE
define check_case
	@mkdir -p $(CASES_DIR)
	@if $(2) SCHIO_STAGE=place $(call layout,flow/check_stage.tcl) > $(CASES_DIR)/$(1).log 2>&1; then \
	    echo "flow checks passed the bad case $(1)"; exit 1; \
	elif grep -q "$(3)" $(CASES_DIR)/$(1).log; then \
	    grep "FLOW CHECK FAIL\|unmatched objects" $(CASES_DIR)/$(1).log; \
	    echo "flow checks rejected $(1) as expected"; \
	else \
	    tail -20 $(CASES_DIR)/$(1).log; echo "flow checks stopped on $(1) without reporting it"; exit 1; \
	fi
endef

sdc_check_bad: place
	@mkdir -p $(CASES_DIR)
	cat $(FUNC_SDC) tests/cases/flow_unmatched.sdc > $(CASES_DIR)/flow_unmatched.sdc
	$(call check_case,flow_unmatched,SCHIO_SDC=$(CASES_DIR)/flow_unmatched.sdc,warnings of unmatched objects)

endpoint_check_bad: place
	@mkdir -p $(CASES_DIR)
	cat $(FUNC_SDC) tests/cases/flow_unconstrained.sdc > $(CASES_DIR)/flow_unconstrained.sdc
	$(call check_case,flow_unconstrained,SCHIO_SDC=$(CASES_DIR)/flow_unconstrained.sdc,1 unconstrained endpoints)

macro_check_bad: place
	$(call check_case,flow_macros,SCHIO_CASE=tests/cases/flow_macros.tcl,overlaps)
	@grep -q "outside the L-shaped core" $(CASES_DIR)/flow_macros.log && grep -q "off the site and row grid" $(CASES_DIR)/flow_macros.log \
	    || { echo "the macro check missed a macro outside the core or off the grid"; exit 1; }

supply_check_bad: place
	$(call check_case,flow_supply,SCHIO_CASE=tests/cases/flow_supply.tcl,POWER pins are not on VDD)
	@grep -q "grid of VSS is not connected" $(CASES_DIR)/flow_supply.log \
	    || { echo "the supply check missed the floating VSS strap"; exit 1; }

flow_checks_bad: sdc_check_bad endpoint_check_bad macro_check_bad supply_check_bad

# --------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------

# The placed netlist, with its scan chains stitched, against the RTL. Only a proof passes.
equivalence: place
	$(call check_equivalence,$(SCHIO_BUILD)/place.v,$(SYNTH_DIR)/stages,$(SCHIO_BUILD)/equivalence,$(RTL_FILES)) \
	    > $(SCHIO_BUILD)/equivalence.log 2>&1 || { tail -20 $(SCHIO_BUILD)/equivalence.log; exit 1; }
	@$(call equivalence_result,$(SCHIO_BUILD)/equivalence.log)

# The output buffer of m_valid is turned into an inverter in a copy of the netlist. The target
# fails unless the check answers with a difference (exit 1).
equivalence_bad: place
	sed -E -z -f tests/cases/equivalence_bad.sed $(SCHIO_BUILD)/place.v > $(SCHIO_BUILD)/equivalence_bad.v
	@! cmp -s $(SCHIO_BUILD)/place.v $(SCHIO_BUILD)/equivalence_bad.v || { echo "equivalence_bad.sed changed nothing"; exit 1; }
	@$(call check_equivalence,$(SCHIO_BUILD)/equivalence_bad.v,$(SYNTH_DIR)/stages,$(SCHIO_BUILD)/equivalence_bad,$(RTL_FILES)) \
	    > $(SCHIO_BUILD)/equivalence_bad.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    $(call equivalence_result,$(SCHIO_BUILD)/equivalence_bad.log); echo "the equivalence check found the inverted output as expected"; \
	else \
	    tail -20 $(SCHIO_BUILD)/equivalence_bad.log; echo "the equivalence check ended with $$status on a broken netlist"; exit 1; \
	fi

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

# Slack of the lockup latch turn and the scan ports in shift mode, at SS and FF, as a report.
SHIFT_SDC ?= constraints/schio_shift.sdc

shift_paths: final
	SCHIO_SHIFT_SDC=$(SHIFT_SDC) $(call layout,scripts/shift_paths.tcl) > $(SCHIO_BUILD)/shift_paths.log 2>&1 \
	    || { tail -20 $(SCHIO_BUILD)/shift_paths.log; exit 1; }
	@grep "^SHIFT" $(SCHIO_BUILD)/shift_paths.log

# --------------------------------------------------------------------
# Floorplan check
# --------------------------------------------------------------------

# A derivative with another outline gives its own utilization window (SCHIO_UTILIZATION).
utilization_option = $(if $(SCHIO_UTILIZATION), --utilization $(SCHIO_UTILIZATION))

check_floorplan: place
	python3 scripts/check_floorplan.py --def $(SCHIO_BUILD)/place.def --setup flow/setup.tcl$(utilization_option)

# The bad case must fail; the target fails if the check passes it.
check_floorplan_bad:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --setup flow/setup.tcl; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan rejected the bad floorplan as expected"; \
	fi

# The keep-out's edge: a two-input gate that abuts a macro's pin keep-out passes the floorplan
# check, and the same gate one database unit inside fails it, for the keep-out alone. Both cases
# are made from the level's first placement.
KEEPOUT_MACRO ?= u_decoder.u_v2c_buffer.g_regfile[0].u_regfile.u_macro
.PHONY: keepout_edge_check
keepout_edge_check: place
	python3 scripts/keepout_edge_case.py --def $(SCHIO_BUILD)/place.def --macro '$(KEEPOUT_MACRO)' --out $(CASES_DIR)/keepout
	@python3 scripts/check_floorplan.py --def $(CASES_DIR)/keepout/edge.def --setup flow/setup.tcl$(utilization_option) \
	    > $(CASES_DIR)/keepout/edge.log \
	    || { echo "check_floorplan rejected the gate that abuts the keep-out:"; grep FAIL $(CASES_DIR)/keepout/edge.log; exit 1; }
	@if python3 scripts/check_floorplan.py --def $(CASES_DIR)/keepout/inside.def --setup flow/setup.tcl$(utilization_option) \
	    > $(CASES_DIR)/keepout/inside.log; then \
	    echo "check_floorplan passed the gate one unit inside the keep-out"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL' $(CASES_DIR)/keepout/inside.log)" = 1 && grep -q '^FAIL keep-out: 1 logic cells' $(CASES_DIR)/keepout/inside.log \
	    || { echo "check_floorplan rejected the inside case for another reason:"; grep FAIL $(CASES_DIR)/keepout/inside.log; exit 1; }
	@echo "check_floorplan passed the abutting gate and rejected it one unit inside the keep-out, as expected"

# The drop analysis feeds each rail at points that must lie on that rail's M9 straps alone.
# Every sign-off configuration must also list exactly the points of the bump model.
power_sources_check: floorplan
	python3 scripts/check_power_sources.py --config signoff/schio.toml --def $(SCHIO_BUILD)/floorplan.def
	python3 scripts/power_sources.py --def $(SCHIO_BUILD)/floorplan.def --config signoff/schio.toml
	python3 scripts/power_sources.py --def $(SCHIO_BUILD)/floorplan.def --config signoff/schio_eco.toml
	python3 scripts/power_sources.py --def $(SCHIO_BUILD)/floorplan.def --config signoff/schio_fast.toml

power_sources_check_bad: floorplan
	@if python3 scripts/check_power_sources.py --config tests/cases/power_sources_bad.toml --def $(SCHIO_BUILD)/floorplan.def; then \
	    echo "power_sources_check passed points off their straps"; exit 1; \
	elif python3 scripts/power_sources.py --def $(SCHIO_BUILD)/floorplan.def --config tests/cases/power_sources_bad.toml; then \
	    echo "power_sources_check took two points for the bump model"; exit 1; \
	else \
	    echo "power_sources_check rejected the misplaced points as expected"; \
	fi
	@if python3 scripts/power_sources.py --def $(SCHIO_BUILD)/floorplan.def --offset=50,0 > /dev/null; then \
	    echo "power_sources.py took a bump phase of one whole pitch"; exit 1; \
	elif python3 scripts/bump_phase_sweep.py --config signoff/schio.toml --def $(SCHIO_BUILD)/floorplan.def \
	        --out $(SCHIO_BUILD)/phase_bad --phase 12.5,-25 | grep -q "^BUMP PHASE SWEEP FAIL: phase 12.5,-25 lies outside"; then \
	    echo "the bump phase scripts rejected phases outside one pitch as expected"; \
	else \
	    echo "bump_phase_sweep.py did not reject a phase outside one pitch"; exit 1; \
	fi

# Also the routed layout, where utilization is reported but no longer held to the window of the
# first placement. A level with spare cells (fast/fast.mk) also holds them to its spare plan.
spare_check_options = $(if $(SCHIO_SPARE_ISLANDS), --spare-islands $(SCHIO_SPARE_ISLANDS) --spare-mix "$(SCHIO_SPARE_MIX)" \
                      --spare-reach-um $(SCHIO_SPARE_REACH_UM)$(if $(SCHIO_SPARES_USED), --spares-used $(SCHIO_SPARES_USED)))

check_floorplan_routed: final
	python3 scripts/check_floorplan.py --def $(SCHIO_BUILD)/final.def --setup flow/setup.tcl --routed$(spare_check_options)

# A run-time copy of the routed DEF with chain 3 cut from scan_out[3]. The target fails unless
# the chain trace reports it.
check_floorplan_routed_bad: final
	@mkdir -p $(CASES_DIR)
	awk -f tests/cases/chain_bad.awk $(SCHIO_BUILD)/final.def > $(CASES_DIR)/chain_bad.def
	@! cmp -s $(SCHIO_BUILD)/final.def $(CASES_DIR)/chain_bad.def || { echo "chain_bad.awk changed nothing"; exit 1; }
	@if python3 scripts/check_floorplan.py --def $(CASES_DIR)/chain_bad.def --setup flow/setup.tcl --routed \
	        > $(CASES_DIR)/chain_bad.log; then \
	    cat $(CASES_DIR)/chain_bad.log; echo "check_floorplan_routed passed a cut chain"; exit 1; \
	elif grep -q "chain 3 does not end on scan_out\[3\]" $(CASES_DIR)/chain_bad.log; then \
	    grep "chain 3" $(CASES_DIR)/chain_bad.log; echo "check_floorplan_routed rejected the cut chain as expected"; \
	else \
	    cat $(CASES_DIR)/chain_bad.log; echo "check_floorplan_routed failed the cut chain without naming it"; exit 1; \
	fi

# Worst setup slack at SS of each path class, as a report (STAGE=place or final).
STAGE ?= final

path_classes:
	SCHIO_STAGE=$(STAGE) $(call layout,scripts/path_classes.tcl) > $(SCHIO_BUILD)/path_classes_$(STAGE).log 2>&1 \
	    || { tail -20 $(SCHIO_BUILD)/path_classes_$(STAGE).log; exit 1; }
	@cat $(SCHIO_BUILD)/reports/$(STAGE).path_classes.rpt

# --------------------------------------------------------------------
# Targets that sign-off does not measure
# --------------------------------------------------------------------

# A level on the updated kit also names the kit's banned list (SLVT_BANNED).
slvt_check: final
	python3 scripts/slvt_share.py --netlist $(SCHIO_BUILD)/final.v $(if $(SLVT_BANNED),--banned $(SLVT_BANNED))

slvt_check_bad:
	@if python3 scripts/slvt_share.py --netlist tests/cases/slvt_bad.v; then \
	    echo "slvt_check passed a netlist with 33% SLVT"; exit 1; \
	else \
	    echo "slvt_check rejected the SLVT-heavy netlist as expected"; \
	fi

# The sign-off run's SPEF is used when it is newer than the routed database, else the script
# extracts the database itself with the same rules.
SIGNOFF_NAME ?= schio
SIGNOFF_SPEF := build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef
SLACK_SPEF    = $$( [ $(SIGNOFF_SPEF) -nt $(SCHIO_BUILD)/final.odb ] && echo $(SIGNOFF_SPEF) )

decoder_slack: final
	SCHIO_SPEF=$(SLACK_SPEF) $(call layout,scripts/decoder_slack.tcl) > $(SCHIO_BUILD)/decoder_slack.log 2>&1 \
	    || { grep "DECODER\|Error" $(SCHIO_BUILD)/decoder_slack.log; exit 1; }
	@grep "^Parasitics\|DECODER" $(SCHIO_BUILD)/decoder_slack.log

# A constraint copy with 180 ps of setup uncertainty on clk takes 153 ps from every path of
# both groups. The target fails unless the check then reports a group below its 40 ps.
decoder_slack_bad: final
	@mkdir -p $(CASES_DIR)
	cat $(FUNC_SDC) tests/cases/decoder_slack_bad.sdc > $(CASES_DIR)/decoder_slack_bad.sdc
	@if SCHIO_SDC=$(CASES_DIR)/decoder_slack_bad.sdc SCHIO_SLACK_REPORT=$(CASES_DIR)/decoder_slack_bad.rpt \
	        SCHIO_SPEF=$(SLACK_SPEF) $(call layout,scripts/decoder_slack.tcl) \
	        > $(CASES_DIR)/decoder_slack_bad.log 2>&1; then \
	    echo "decoder_slack passed with 180 ps of uncertainty"; exit 1; \
	elif grep -q "DECODER SLACK FAIL" $(CASES_DIR)/decoder_slack_bad.log; then \
	    grep "DECODER SLACK" $(CASES_DIR)/decoder_slack_bad.log; echo "decoder_slack rejected the tightened clock as expected"; \
	else \
	    tail -20 $(CASES_DIR)/decoder_slack_bad.log; echo "decoder_slack stopped without judging the groups"; exit 1; \
	fi

# Workload power of a sign-off run by instance group, read from the run's output folder. The
# timer splits each register's power into its clock pin and the rest.
POWER_SIGNOFF ?= build/signoff/schio-fast
POWER_CONFIG  ?= signoff/schio_fast.toml
POWER_DIR     ?= build/power_groups
POWER_TIMER    = openroad -no_splash -no_init -threads $(SCHIO_THREADS) -exit

# power_groups_run SIGNOFF_DIR OUT_DIR WORK_DIR OPTIONS
power_groups_run = python3 scripts/power_groups.py $(1) --config $(POWER_CONFIG) --timer "$(POWER_TIMER)" \
    --out $(2) --work $(3) $(4)

.PHONY: power_groups power_groups_bad

power_groups: $(KIT_DIR)/replacements.txt
	$(call power_groups_run,$(POWER_SIGNOFF),$(POWER_DIR),$(POWER_DIR)/timer,)

# Each bad case links the sign-off folder's inputs, replaces or removes one, or alters the groups.
# The cases with unchanged layout inputs reuse the timer's results of power_groups. The target
# fails unless the script stops on every case with the expected message.
POWER_BAD_DIR := $(POWER_DIR)/bad
POWER_INPUTS  := power/instances.tsv activity/activity.tcl layout/final.odb parasitics/TT.spef report.json

# power_inputs_link DIR
define power_inputs_link
	rm -rf $(1)
	for file in $(POWER_INPUTS); do \
	    mkdir -p $(1)/$$(dirname $$file) && ln -s $(abspath $(POWER_SIGNOFF))/$$file $(1)/$$file || exit 1; \
	done
endef

# power_groups_case NAME SIGNOFF_DIR WORK_DIR OPTIONS MESSAGE
define power_groups_case
	@if $(call power_groups_run,$(2),$(POWER_BAD_DIR)/$(1),$(3),$(4)) > $(POWER_BAD_DIR)/$(1).log 2>&1; then \
	    tail -5 $(POWER_BAD_DIR)/$(1).log; echo "power_groups passed the bad case $(1)"; exit 1; \
	elif grep -q "^POWER GROUPS FAIL: .*$(5)" $(POWER_BAD_DIR)/$(1).log; then \
	    grep "^POWER GROUPS FAIL" $(POWER_BAD_DIR)/$(1).log; echo "power_groups rejected $(1) as expected"; \
	else \
	    tail -10 $(POWER_BAD_DIR)/$(1).log; echo "power_groups stopped on $(1) without the expected message"; exit 1; \
	fi
endef

power_groups_bad: $(KIT_DIR)/replacements.txt
	$(call power_inputs_link,$(POWER_BAD_DIR)/no_activity)
	rm $(POWER_BAD_DIR)/no_activity/activity/activity.tcl
	$(call power_groups_case,no_activity,$(POWER_BAD_DIR)/no_activity,$(POWER_DIR)/timer,,activity/activity.tcl is missing)
	cat scripts/power_groups.toml tests/cases/power_groups_unmatched.toml > $(POWER_BAD_DIR)/unmatched.toml
	$(call power_groups_case,unmatched,$(POWER_SIGNOFF),$(POWER_DIR)/timer,--groups $(POWER_BAD_DIR)/unmatched.toml,groups that match no instance: spare cells)
	awk -f tests/cases/power_groups_unclassified.awk scripts/power_groups.toml > $(POWER_BAD_DIR)/unclassified.toml
	@! cmp -s scripts/power_groups.toml $(POWER_BAD_DIR)/unclassified.toml || { echo "power_groups_unclassified.awk changed nothing"; exit 1; }
	$(call power_groups_case,unclassified,$(POWER_SIGNOFF),$(POWER_DIR)/timer,--groups $(POWER_BAD_DIR)/unclassified.toml,instances fall in no group)
	$(call power_inputs_link,$(POWER_BAD_DIR)/total)
	rm $(POWER_BAD_DIR)/total/report.json
	awk -f tests/cases/power_report_bad.awk $(POWER_SIGNOFF)/report.json > $(POWER_BAD_DIR)/total/report.json
	@! cmp -s $(POWER_SIGNOFF)/report.json $(POWER_BAD_DIR)/total/report.json || { echo "power_report_bad.awk changed nothing"; exit 1; }
	$(call power_groups_case,total,$(POWER_BAD_DIR)/total,$(POWER_DIR)/timer,,mW from report.json's)
	$(call power_inputs_link,$(POWER_BAD_DIR)/register)
	rm $(POWER_BAD_DIR)/register/power/instances.tsv
	awk -f tests/cases/power_register_bad.awk $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD_DIR)/register/power/instances.tsv
	@! cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(POWER_BAD_DIR)/register/power/instances.tsv \
	    || { echo "power_register_bad.awk changed nothing"; exit 1; }
	$(call power_groups_case,register,$(POWER_BAD_DIR)/register,$(POWER_DIR)/timer,,registers differ from the sign-off by more than 1%)
	$(call power_inputs_link,$(POWER_BAD_DIR)/activity_line)
	rm $(POWER_BAD_DIR)/activity_line/activity/activity.tcl
	sed -f tests/cases/power_activity_bad.sed $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD_DIR)/activity_line/activity/activity.tcl
	@! cmp -s $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_BAD_DIR)/activity_line/activity/activity.tcl \
	    || { echo "power_activity_bad.sed changed nothing"; exit 1; }
	$(call power_groups_case,activity_line,$(POWER_BAD_DIR)/activity_line,$(POWER_BAD_DIR)/activity_line_timer,,cannot be parsed)

# --------------------------------------------------------------------
# Drop over bump phases
# --------------------------------------------------------------------

# A row of abutted slices sees the bump array at a phase of its own in every slice. The sweep runs
# the power and drop checks on copies of a level's configuration whose feed points are those of
# the shifted array, one folder of reports for each phase, and never changes the configuration.
# Example: make bump_phase_sweep PHASE_CONFIG=signoff/schio_fast.toml PHASE_DEF=build/fast/final.def
PHASE_CONFIG ?= signoff/schio.toml
PHASE_DEF    ?= $(SCHIO_BUILD)/final.def
PHASE_OUT    ?= $(SCHIO_BUILD)/phase/$(basename $(notdir $(PHASE_CONFIG)))
PHASE_ARGS   ?= --step 12.5,25
PHASE_JOBS   ?= 4

.PHONY: bump_phase_sweep

bump_phase_sweep:
	@test -f $(PHASE_DEF) || { echo "no routed layout $(PHASE_DEF)"; exit 1; }
	python3 scripts/bump_phase_sweep.py --config $(PHASE_CONFIG) --def $(PHASE_DEF) --out $(PHASE_OUT) \
	    --jobs $(PHASE_JOBS) --cores 1 $(PHASE_ARGS)

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

early: place
	signoff run signoff/schio.toml --early $(SCHIO_BUILD)/place.def

# The sign-off command runs first, so that the slack check can read its SPEF. The project's own
# checks run even when it fails, and the target fails if anything did.
OWN_CHECKS := scan_check scan_check_bad shift_paths check_floorplan check_floorplan_bad keepout_edge_check check_floorplan_routed check_floorplan_routed_bad \
              power_sources_check power_sources_check_bad slvt_check slvt_check_bad decoder_slack decoder_slack_bad \
              reset_x_check reset_x_check_bad reset_x_check_netlist scoreboard_check scoreboard_check_bad \
              vectors_config_check vectors_config_check_bad sync_jitter_check sync_jitter_check_bad \
              reset_mutant_runs reset_mutant_runs_bad views_check views_check_bad model_check model_check_bad \
              regfile_collision_check regfile_collision_check_bad regfile_clock_check regfile_clock_check_bad \
              input_reset_check input_reset_check_bad check_memory_clock_check check_memory_clock_check_bad

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The views are built first, so that the rebuilt check compares the committed ones with this layout's.
signoff: gds views
	@status=0; \
	signoff run signoff/schio.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) eco_signoff || status=1; \
	$(MAKE) fast_signoff || status=1; \
	$(MAKE) metal_signoff || status=1; \
	$(MAKE) compact_signoff || status=1; \
	exit $$status

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# ci_step NAME COMMAND runs one step and prints its time. The first failure stops the run.
define ci_step
	@echo "ci: $(1)"
	@start=$$(date +%s); $(2) || { echo "ci: $(1) FAILED"; exit 1; }; echo "ci: $(1) took $$(( $$(date +%s) - start )) s"
endef

ci:
	$(call ci_step,model tests,$(MAKE) model-test)
	$(call ci_step,model tables and vectors,$(MAKE) model-check)
	$(call ci_step,late synchronizer runs,$(MAKE) sync_jitter_check sync_jitter_check_bad)
	$(call ci_step,register file port clocks,$(MAKE) regfile_collision_check regfile_collision_check_bad regfile_clock_check regfile_clock_check_bad check_memory_clock_check check_memory_clock_check_bad)
	$(call ci_step,front-end reset behind a waiting header,$(MAKE) input_reset_check input_reset_check_bad)
	$(call ci_step,sign-off of design and bench,signoff run signoff/schio.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants)
	$(call ci_step,flow to placement with its checks,$(MAKE) place)
	$(call ci_step,bad cases of the flow checks,$(MAKE) flow_checks_bad)
	$(call ci_step,equivalence of the placed netlist,$(MAKE) equivalence)
	$(call ci_step,floorplan and scan targets,$(MAKE) check_floorplan check_floorplan_bad keepout_edge_check power_sources_check power_sources_check_bad)
	$(call ci_step,design description$(comma) vectors and bench of the 1.2 GHz grade,$(MAKE) fast_design_check fast_design_check_bad fast_vectors_check fast_vectors_check_bad fast_bench fast_bench_sustained_bad)
	$(call ci_step,1.2 GHz grade to placement,$(MAKE) fast_place)
	$(call ci_step,spare cells of the 1.2 GHz grade,$(MAKE) fast_spares_checks)
	$(call ci_step,eight-iteration revision's description and bench,$(MAKE) metal_design_check metal_design_check_bad metal_bench metal_bench_base_bad)
	$(call ci_step,compact derivative's description,$(MAKE) compact_design_check compact_design_check_bad)
	$(call ci_step,compact derivative to placement,$(MAKE) compact_place)
	$(call ci_step,floorplan$(comma) scan and spares of the compact derivative,$(MAKE) compact_place_checks)
	$(call ci_step,early sign-off of every level,$(MAKE) -j4 --output-sync=target early fast_early metal_early compact_early)

clean:
	rm -rf $(SCHIO_BUILD)
