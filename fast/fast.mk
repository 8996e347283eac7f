# --------------------------------------------------------------------
# fast.mk
# The 1.2 GHz grade on the updated kit
# --------------------------------------------------------------------

FAST_BUILD       ?= build/fast
FAST_VIEWS_DIR   ?= build/views_fast
FAST_PERIOD_PS   := 833

# Level settings
# The grade runs the same targets as schio, with the updated kit from synthesis on, the shorter
# period and SLVT open to the repair steps. Tracks and rows come from the installed platform.
FAST_LEVEL := SCHIO_BUILD=$(FAST_BUILD) PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) \
              SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS) SCHIO_SLVT=1 SCHIO_SYNTH_VTS="LVT RVT" \
              VIEWS_DIR=$(FAST_VIEWS_DIR) MODEL_CHECK_DIR=build/model_check/fast TESTS_BUILD=$(FAST_BUILD)/tests \
              SIGNOFF_NAME=schio-fast

.PHONY: fast_synth fast_floorplan fast_place fast_place_report fast_cts fast_route fast_gds fast_picture \
        fast_early fast_signoff

# fast_level TARGETS: schio's targets run at the grade's settings
fast_level = $(MAKE) --no-print-directory $(FAST_LEVEL) $(1)

fast_synth fast_floorplan fast_place fast_place_report fast_cts fast_route fast_gds fast_picture: $(KIT_DIR)/replacements.txt
	$(call fast_level,$(patsubst fast_%,%,$@))

fast_early: fast_place
	signoff run signoff/schio_fast.toml --early $(FAST_BUILD)/place.def

# --------------------------------------------------------------------
# Sign-off of the grade
# --------------------------------------------------------------------

# The checks of schio that depend on the layout run again on the grade's. The views check also
# holds its abstract to release 1.0's.
FAST_CHECKS := scan_check shift_paths check_floorplan check_floorplan_routed slvt_check decoder_slack \
               reset_x_check_netlist

fast_signoff: fast_gds
	@status=0; \
	signoff run signoff/schio_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	$(call fast_level,-k $(FAST_CHECKS)) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# Design description of the grade
# --------------------------------------------------------------------

# designs/schio_fast.json is generated from design.json by make fast_design and committed, because
# sign-off reads each level's description from the repository.
FAST_DESIGN      := designs/schio_fast.json
FAST_DESIGN_ARGS := --source design.json --period-ns 0.$(FAST_PERIOD_PS) --out $(FAST_DESIGN)

.PHONY: fast_design fast_design_check fast_design_check_bad

fast_design:
	$(PYTHON_EXE) scripts/level_design.py $(FAST_DESIGN_ARGS)

fast_design_check:
	$(PYTHON_EXE) scripts/level_design.py $(FAST_DESIGN_ARGS) --check

# The committed file held to release 1.0's period. The target fails if the check passes it.
fast_design_check_bad:
	@if $(PYTHON_EXE) scripts/level_design.py --source design.json --period-ns 0.909 --out $(FAST_DESIGN) --check; then \
	    echo "fast_design_check passed a description with another period"; exit 1; \
	else \
	    echo "fast_design_check rejected the other period as expected"; \
	fi
