# --------------------------------------------------------------------
# eco.mk
# Kit update and ECO of the frozen layout
# --------------------------------------------------------------------

KIT_DIR       ?= build/kit
ECO_BUILD     ?= build/eco
FROZEN_BUILD  ?= build/schio
INSTALLED_KIT  = $(FLOW_HOME)/platforms/asap7

.PHONY: kit kit_check kit_check_bad eco eco_check eco_check_bad eco_synth eco_signoff eco_views eco_views_check eco_views_check_bad eco_model_check

# --------------------------------------------------------------------
# Updated kit
# --------------------------------------------------------------------

kit:
	$(PYTHON_EXE) scripts/derive_kit.py --platform $(INSTALLED_KIT) --out $(KIT_DIR)
	$(PYTHON_EXE) scripts/derive_kit.py --platform $(INSTALLED_KIT) --out $(KIT_DIR) --check

kit_check:
	$(PYTHON_EXE) scripts/derive_kit.py --platform $(INSTALLED_KIT) --out $(KIT_DIR) --check

# A copy of the kit that links every file of the updated one but takes the installed extraction
# rules. The target fails unless the check rejects it.
kit_check_bad: kit
	rm -rf $(KIT_DIR)_bad && mkdir -p $(KIT_DIR)_bad
	for entry in $(abspath $(KIT_DIR))/*; do ln -s $$entry $(KIT_DIR)_bad/; done
	rm $(KIT_DIR)_bad/rcx_patterns.rules && cp $(INSTALLED_KIT)/rcx_patterns.rules $(KIT_DIR)_bad/
	@if $(PYTHON_EXE) scripts/derive_kit.py --platform $(INSTALLED_KIT) --out $(KIT_DIR)_bad --check; then \
	    echo "kit_check passed a kit with unscaled extraction rules"; exit 1; \
	else \
	    echo "kit_check rejected the unscaled extraction rules as expected"; \
	fi

# --------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------

# The frozen database is copied, never opened for writing. The first session only times the
# swapped frozen layout, extracted with the new rules, and the second makes the ECO.
eco: $(KIT_DIR)/replacements.txt
	@mkdir -p $(ECO_BUILD)
	cp $(FROZEN_BUILD)/final.odb $(ECO_BUILD)/frozen.odb
	SCHIO_ECO_MEASURE=1 PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_BUILD=$(ECO_BUILD) $(call layout,flow/eco.tcl) \
	    > $(ECO_BUILD)/measure.log 2>&1 || { tail -20 $(ECO_BUILD)/measure.log; exit 1; }
	PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_BUILD=$(ECO_BUILD) $(call layout,flow/eco.tcl) > $(ECO_BUILD)/eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	$(PYTHON_EXE) scripts/merge_gds.py --def $(ECO_BUILD)/eco.def --platform $(abspath $(KIT_DIR)) \
	    --out $(ECO_BUILD)/eco.gds > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco.summary.rpt

$(KIT_DIR)/replacements.txt:
	$(MAKE) kit

eco_check:
	$(PYTHON_EXE) scripts/check_eco.py --frozen $(FROZEN_BUILD)/final.def --eco $(ECO_BUILD)/eco.def \
	    --banned $(KIT_DIR)/banned.txt

# A run-time copy of the ECO layout with every component shifted 0.216 um east and the first
# inverter made an INVx13. The target fails unless the check reports all three misses.
eco_check_bad:
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && !banned && $$3 == "INVx1_ASAP7_75t_R" { $$3 = "INVx13_ASAP7_75t_R"; banned = 1 } \
	     inside && match($$0, /\( -?[0-9]+ /) { x = substr($$0, RSTART + 2, RLENGTH - 3) + 216; \
	         $$0 = substr($$0, 1, RSTART + 1) x substr($$0, RSTART + RLENGTH - 1) } { print }' \
	    $(ECO_BUILD)/eco.def > $(ECO_BUILD)/eco_bad.def
	@$(PYTHON_EXE) scripts/check_eco.py --frozen $(FROZEN_BUILD)/final.def --eco $(ECO_BUILD)/eco_bad.def \
	    --banned $(KIT_DIR)/banned.txt > $(ECO_BUILD)/eco_bad.log; status=$$?; cat $(ECO_BUILD)/eco_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "check_eco passed the shifted layout"; exit 1; \
	elif grep -q "banned instances, first" $(ECO_BUILD)/eco_bad.log && grep -q "macros moved" $(ECO_BUILD)/eco_bad.log \
	        && grep -q "below 90%" $(ECO_BUILD)/eco_bad.log; then \
	    echo "check_eco rejected the shifted layout as expected"; \
	else \
	    echo "check_eco failed the shifted layout without reporting all three misses"; exit 1; \
	fi

# --------------------------------------------------------------------
# Sign-off of the ECO
# --------------------------------------------------------------------

# The sign-off's reference netlist: the frozen RTL synthesized with the updated kit.
eco_synth: $(KIT_DIR)/replacements.txt
	@mkdir -p $(ECO_BUILD)/synth
	PLATFORM_DIR=$(abspath $(KIT_DIR)) $(call synthesize,$(ECO_BUILD)/synth,$(FUNC_SDC),$(RTL_FILES)) \
	    > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }

# The whole sign-off of the ECO layout on the updated kit, then the ECO's own checks. The target
# fails if anything did.
ECO_CHECKS := kit_check kit_check_bad eco_check eco_check_bad eco_views_check eco_views_check_bad eco_model_check

eco_signoff: eco eco_synth eco_views
	@status=0; \
	signoff run signoff/schio_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k $(ECO_CHECKS) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# Hand-off views of the updated kit
# --------------------------------------------------------------------

# The same view scripts as the frozen design's, on a copy of the ECO database with the updated
# kit's libraries, RC and extraction rules. copy_views commits them under views/eco/.
ECO_VIEWS_DIR ?= build/views_eco
ECO_KIT_ENV   := PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_BUILD=$(ECO_BUILD)/views_db

eco_views: eco
	@mkdir -p $(ECO_BUILD)/views_db
	cp $(ECO_BUILD)/eco.odb $(ECO_BUILD)/views_db/final.odb
	$(call write_views,eco_views,$(ECO_VIEWS_DIR),the ECO layout on the updated kit,$(ECO_KIT_ENV))
	cp $(ECO_BUILD)/eco.v $(ECO_BUILD)/eco.gds $(ECO_VIEWS_DIR)/
	cp constraints/schio_func.sdc constraints/schio_shift.sdc $(ECO_VIEWS_DIR)/
	@ls -l $(ECO_VIEWS_DIR)

# The ECO layout is a drop-in for release 1.0, so its abstract and pin order must also equal the
# committed ones in views/.
eco_views_check:
	$(PYTHON_EXE) scripts/check_views.py --lef views/eco/schio.lef --pins views/eco/schio_pins.csv \
	    --def $(ECO_BUILD)/eco.def --interface doc/interface.rst --integration doc/integration.rst \
	    --reference views/schio.lef --reference-pins views/schio_pins.csv

# A run-time copy of the ECO abstract 0.216 um wider, with s_valid 0.864 um further north.
# The target fails unless the comparison with release 1.0 reports both changes.
ECO_CASES_DIR := $(ECO_BUILD)/cases

eco_views_check_bad:
	@mkdir -p $(ECO_CASES_DIR)
	awk -f tests/cases/fast_abstract_bad.awk views/eco/schio.lef > $(ECO_CASES_DIR)/eco_abstract_bad.lef
	@! cmp -s views/eco/schio.lef $(ECO_CASES_DIR)/eco_abstract_bad.lef \
	    || { echo "fast_abstract_bad.awk changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/check_views.py --lef $(ECO_CASES_DIR)/eco_abstract_bad.lef --pins views/eco/schio_pins.csv \
	    --def $(ECO_BUILD)/eco.def --interface doc/interface.rst --integration doc/integration.rst \
	    --reference views/schio.lef --reference-pins views/schio_pins.csv \
	    > $(ECO_CASES_DIR)/eco_views_bad.log; status=$$?; cat $(ECO_CASES_DIR)/eco_views_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "eco_views_check passed the altered abstract"; exit 1; \
	elif grep -q "^VIEWS CHECK FAIL: SIZE is .* where the reference gives" $(ECO_CASES_DIR)/eco_views_bad.log \
	        && grep -q "^VIEWS CHECK FAIL: pin s_valid: .* of the reference is missing" $(ECO_CASES_DIR)/eco_views_bad.log \
	        && grep -q "^VIEWS CHECK FAIL: pin s_valid: .* is not in the reference" $(ECO_CASES_DIR)/eco_views_bad.log; then \
	    echo "eco_views_check rejected the altered abstract as expected"; \
	else \
	    echo "eco_views_check failed the altered abstract without reporting both changes"; exit 1; \
	fi

# The committed models of the updated kit against the ECO database timed flat with that kit.
eco_model_check:
	@test -f $(ECO_BUILD)/eco.odb || { echo "no ECO database in $(ECO_BUILD): run make eco"; exit 1; }
	$(call check_models,views/eco,$(ECO_BUILD)/eco.odb,$(MODEL_CHECK_DIR)/eco,PLATFORM_DIR=$(abspath $(KIT_DIR)))
