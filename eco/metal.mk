# --------------------------------------------------------------------
# metal.mk
# Eight-iteration revision as a metal-only ECO of the grade
# --------------------------------------------------------------------

METAL_BUILD   ?= build/fast_metal
METAL_SOURCES ?= build/metal_sources
METAL_PATCHES := $(wildcard eco/iterations_*.patch)

.PHONY: metal_sources

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

# The released RTL, model, testbench and vectors stay as they are. The revision's patches are
# applied to copies, and a patch that does not apply cleanly stops the target.
metal_sources:
	@test -n "$(METAL_PATCHES)" || { echo "no revision patches in eco/"; exit 1; }
	rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	cp -r rtl model tb tests $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	    patch --no-backup-if-mismatch -s -p1 -F0 -d $(METAL_SOURCES) < $$patch || exit 1; \
	done

# --------------------------------------------------------------------
# Metal-only ECO on the grade's routed base
# --------------------------------------------------------------------

# The grade's routed database with its spare cells is the base and is copied, never opened for
# writing. The patch is wired onto spares, its nets alone are routed on M2 to M4 in a copy in
# which every other net is fixed special wiring, and their wiring is spliced back.
METAL_BASE       ?= $(FAST_BUILD)
METAL_PATCH_FILE ?= $(METAL_BUILD)/patch.tcl
METAL_ENV         = PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) SCHIO_BUILD=$(METAL_BUILD) \
                    SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS) SCHIO_SLVT=1 SCHIO_METAL_PATCH=$(abspath $(METAL_PATCH_FILE))
METAL_INPUTS      = $(METAL_BASE)/final.odb $(METAL_BASE)/final.def $(METAL_PATCH_FILE) $(FLOW_SETUP) \
                    flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/metal_route.py scripts/merge_gds.py

.PHONY: metal_eco metal_picture

# metal_step NAME COMMAND: one step of the ECO, its log in the build folder
metal_step = $(2) > $(METAL_BUILD)/$(1).log 2>&1 || { tail -20 $(METAL_BUILD)/$(1).log; exit 1; }

metal_eco: fast_gds $(METAL_PATCH_FILE)
	@mkdir -p $(METAL_BUILD)
	@hash=$$(sha256sum $(METAL_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(METAL_BUILD)/eco.stamp ] && [ "$$(cat $(METAL_BUILD)/eco.stamp)" = "$$hash" ]; then \
	    echo "$(METAL_BUILD)/eco.stamp: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(METAL_BUILD)/eco.stamp; \
	cp $(METAL_BASE)/final.odb $(METAL_BUILD)/base.odb; \
	$(call metal_step,patch,$(METAL_ENV) $(call layout,flow/metal_eco.tcl)); \
	grep "^Patch:" $(METAL_BUILD)/patch.log; \
	$(call metal_step,scratch,$(PYTHON_EXE) scripts/metal_route.py scratch --patched $(METAL_BUILD)/patched.def \
	    --nets $(METAL_BUILD)/patch_nets.txt --base $(METAL_BASE)/final.def \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --out $(METAL_BUILD)/scratch.def); \
	$(call metal_step,route,$(METAL_ENV) $(call layout,flow/metal_route.tcl)); \
	$(call metal_step,splice,$(PYTHON_EXE) scripts/metal_route.py splice --patched $(METAL_BUILD)/patched.def \
	    --routed $(METAL_BUILD)/scratch_routed.def --nets $(METAL_BUILD)/patch_nets.txt --out $(METAL_BUILD)/eco.def); \
	$(call metal_step,final,$(METAL_ENV) $(call layout,flow/metal_final.tcl)); \
	$(call metal_step,gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_BUILD)/eco.def --platform $(abspath $(KIT_DIR)) \
	    --out $(METAL_BUILD)/eco.gds); \
	cat $(METAL_BUILD)/scratch.log $(METAL_BUILD)/splice.log $(METAL_BUILD)/reports/metal_patch_paths.rpt; \
	echo $$hash > $(METAL_BUILD)/eco.stamp

# --------------------------------------------------------------------
# Hand-off views of the revision
# --------------------------------------------------------------------

# The grade's view steps on a copy of the ECO database. The abstract and pin order must equal the
# grade's, and copy_views commits the models under views/fast_metal/.
METAL_VIEWS_DIR      ?= build/views_fast_metal
METAL_COMMITTED_VIEWS ?= views/fast_metal
METAL_VIEW_ENV        = PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) \
                        SCHIO_BUILD=$(METAL_BUILD)/views_db SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS)

.PHONY: metal_views metal_views_check metal_model_check

metal_views: metal_eco
	@mkdir -p $(METAL_BUILD)/views_db
	cp $(METAL_BUILD)/eco.odb $(METAL_BUILD)/views_db/final.odb
	$(call write_views,metal_views,$(METAL_VIEWS_DIR),the metal ECO of the 1.2 GHz grade,$(METAL_VIEW_ENV) SCHIO_VIEW_PORT_PATHS=1)
	@for corner in ss tt ff; do \
	    $(PYTHON_EXE) scripts/model_port_paths.py --lib $(METAL_VIEWS_DIR)/schio_$$corner.lib \
	        --paths $(METAL_VIEWS_DIR)/schio_$$corner.ports.rpt || exit 1; \
	done
	@$(call fast_period_check,$(foreach corner,ss tt ff,$(METAL_VIEWS_DIR)/schio_$(corner).paths.rpt))
	cp $(METAL_BUILD)/eco.v $(METAL_BUILD)/eco.gds $(METAL_VIEWS_DIR)/
	sed 's/^set core_period .*/set core_period     $(FAST_PERIOD_PS)/' constraints/schio_func.sdc > $(METAL_VIEWS_DIR)/schio_func.sdc
	@grep -q "^set core_period     $(FAST_PERIOD_PS)$$" $(METAL_VIEWS_DIR)/schio_func.sdc \
	    || { echo "$(METAL_VIEWS_DIR)/schio_func.sdc: the core period was not set"; exit 1; }
	cp constraints/schio_shift.sdc $(METAL_VIEWS_DIR)/
	@ls -l $(METAL_VIEWS_DIR)

# The revision is a drop-in for the grade, so its abstract and pin order are held to the grade's.
metal_views_check:
	$(PYTHON_EXE) scripts/check_views.py --lef $(METAL_COMMITTED_VIEWS)/schio.lef --pins $(METAL_COMMITTED_VIEWS)/schio_pins.csv \
	    --def $(METAL_BUILD)/eco.def --interface doc/interface.rst --integration doc/integration.rst \
	    --reference $(FAST_COMMITTED_VIEWS)/schio.lef --reference-pins $(FAST_COMMITTED_VIEWS)/schio_pins.csv

metal_model_check:
	@test -f $(METAL_BUILD)/eco.odb || { echo "no ECO database in $(METAL_BUILD): run make metal_eco"; exit 1; }
	$(call check_models,$(METAL_COMMITTED_VIEWS),$(METAL_BUILD)/eco.odb,$(MODEL_CHECK_DIR)/fast_metal,$(FAST_VIEW_ENV))
	@$(call fast_period_check,$(foreach corner,ss tt ff,$(MODEL_CHECK_DIR)/fast_metal/flat_$(corner).rpt))
