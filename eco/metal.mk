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
# applied to copies, and a patch that does not apply cleanly stops the target. The copies are
# made in a folder of this run's own and only files whose content differs are replaced, so that
# a run reading the sources meanwhile never finds them missing.
metal_sources:
	@test -n "$(METAL_PATCHES)" || { echo "no revision patches in eco/"; exit 1; }
	@fresh=$(METAL_SOURCES).new.$$$$; \
	rm -rf $$fresh && mkdir -p $$fresh $(METAL_SOURCES) && cp -r rtl model tb tests $$fresh/ || exit 1; \
	for patch in $(METAL_PATCHES); do \
	    patch --no-backup-if-mismatch -s -p1 -F0 -d $$fresh < $$patch || { rm -rf $$fresh; exit 1; }; \
	done; \
	( cd $$fresh && find . -type f ) | while read -r file; do \
	    cmp -s $$fresh/$$file $(METAL_SOURCES)/$$file \
	        || { mkdir -p $(METAL_SOURCES)/$$(dirname $$file) && cp $$fresh/$$file $(METAL_SOURCES)/$$file; } || exit 1; \
	done; \
	( cd $(METAL_SOURCES) && find . -type f ) | while read -r file; do \
	    test -f $$fresh/$$file || rm $(METAL_SOURCES)/$$file; \
	done; \
	rm -rf $$fresh; \
	echo "metal_sources: $(METAL_SOURCES) holds the released sources with $(words $(METAL_PATCHES)) patches"

# --------------------------------------------------------------------
# Synthesis of the revision
# --------------------------------------------------------------------

# The patched RTL is synthesized at the grade's own settings, on the updated kit with inferred
# clock gates. This netlist is the reference of the revision's sign-off.
.PHONY: metal_synth

metal_synth: metal_sources $(KIT_DIR)/replacements.txt
	$(MAKE) --no-print-directory $(FAST_LEVEL) SCHIO_BUILD=$(METAL_BUILD) \
	    RTL_FILES="$$(LC_ALL=C ls $(METAL_SOURCES)/rtl/*.sv | tr "\n" " ")" synth

# --------------------------------------------------------------------
# Functional patch of the revision
# --------------------------------------------------------------------

# The grade's own synthesis and routed netlist are the base. The patch names base nets by the
# pins that drive them, so it is derived again once the routed base holds the spare cells.
METAL_BASE_SYNTH ?= $(FAST_BUILD)/synth/schio.v
METAL_BASE       ?= $(FAST_BUILD)/final.v
METAL_BASE_DEF   ?= $(FAST_BUILD)/final.def
METAL_NETLIST    := $(METAL_BUILD)/synth/schio.v
METAL_PATCH      := $(METAL_BUILD)/patch.json
METAL_PATCHED    := $(METAL_BUILD)/patched_final.v
METAL_CHANGED    := u_input.u_parser.u_config_gate.u_icg/ENA
METAL_LIBERTY     = --liberty '$(KIT_DIR)/lib/NLDM/*_SS_*.lib*' --liberty '$(KIT_DIR)/lib/NLDM/fake*.lib'
METAL_RTL         = $$(LC_ALL=C ls $(METAL_SOURCES)/rtl/*.sv | tr "\n" " ")

# Scan pins and ports are stitched after synthesis, so a routed netlist is compared without them.
METAL_SCAN       := --ignore '*/SE' --ignore '*/SI' --ignore 'scan_out*'

.PHONY: metal_compare metal_compare_bad metal_patch metal_patch_check metal_patch_check_bad \
        metal_equivalence

# The revision's synthesis against the grade's, endpoint by endpoint. Only the config clock
# gate's enable may differ, and every other endpoint must be proved equal.
metal_compare: SCHIO_BUILD = $(METAL_BUILD)
metal_compare: metal_synth
	@test -f $(METAL_BASE_SYNTH) || { echo "no synthesized netlist of the grade $(METAL_BASE_SYNTH): run make fast_synth or name one"; exit 1; }
	$(call content_stage,$(METAL_BUILD)/compare.stamp,$(METAL_BASE_SYNTH) $(METAL_NETLIST) $(KIT_DIR)/manifest.json scripts/metal_patch.py,\
	    $(PYTHON_EXE) scripts/metal_patch.py compare --old $(METAL_BASE_SYNTH) --new $(METAL_NETLIST) \
	        --expect $(METAL_CHANGED) $(METAL_LIBERTY) --work $(METAL_BUILD)/compare \
	        --report $(METAL_BUILD)/compare/report.json,$(METAL_BUILD)/compare.log)
	@cat $(METAL_BUILD)/compare.log

# A run-time copy of the revision's netlist with one AND gate outside the enable's cone made an
# OR gate. The target fails unless the comparison names a further differing endpoint.
metal_compare_bad: metal_synth
	sed -f tests/cases/metal_compare_bad.sed $(METAL_NETLIST) > $(METAL_BUILD)/compare_bad.v
	@! cmp -s $(METAL_NETLIST) $(METAL_BUILD)/compare_bad.v || { echo "metal_compare_bad.sed changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/metal_patch.py compare --old $(METAL_BASE_SYNTH) --new $(METAL_BUILD)/compare_bad.v \
	    --expect $(METAL_CHANGED) $(METAL_LIBERTY) --work $(METAL_BUILD)/compare_bad \
	    > $(METAL_BUILD)/compare_bad.log 2>&1; status=$$?; grep "differ" $(METAL_BUILD)/compare_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "metal_compare passed a netlist with a changed gate outside the cone"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^COMPARE FAIL: the differing endpoints .* are not the expected" $(METAL_BUILD)/compare_bad.log; then \
	    echo "metal_compare rejected the changed gate as expected"; \
	else \
	    tail -5 $(METAL_BUILD)/compare_bad.log; echo "metal_compare ended with $$status without naming the endpoint"; exit 1; \
	fi

# The patch onto spare masters, from the fan-in of each changed pin with base nets proved at its
# cut, or from moved pins of the base's own cone where that needs fewer cells. The patch's nets are
# routed on M2 to M7, so a net that the base wires on M8 or above would be held. The grade has none.
METAL_PATCH_TOP_LAYER := M7
METAL_LOWEST_HELD     := 8

metal_patch metal_patch_check: SCHIO_BUILD = $(METAL_BUILD)
metal_patch: SCHIO_METAL_TOP_LAYER = $(METAL_PATCH_TOP_LAYER)
metal_patch: metal_synth
	@test -f $(METAL_BASE) || { echo "no routed netlist of the grade $(METAL_BASE): run make fast_route or name one"; exit 1; }
	$(call content_stage,$(METAL_BUILD)/patch.stamp,$(METAL_BASE) $(METAL_BASE_DEF) $(METAL_NETLIST) $(KIT_DIR)/manifest.json \
	        scripts/metal_patch.py scripts/metal_route.py,\
	    $(PYTHON_EXE) scripts/metal_route.py held --base $(METAL_BASE_DEF) --lowest-held $(METAL_LOWEST_HELD) \
	        --out $(METAL_BUILD)/held_nets.txt && \
	    $(PYTHON_EXE) scripts/metal_patch.py derive --base $(METAL_BASE) --new $(METAL_NETLIST) --expect $(METAL_CHANGED) \
	        --held $(METAL_BUILD)/held_nets.txt \
	        $(METAL_SCAN) $(METAL_LIBERTY) --work $(METAL_BUILD)/patch --out $(METAL_PATCH) \
	        --verilog $(METAL_BUILD)/patch.v,$(METAL_BUILD)/patch.log)
	@cat $(METAL_BUILD)/patch.log

# The base with the patch applied as a netlist edit, proved equal to the revision's synthesis at
# the changed pins and at every other endpoint.
metal_patch_check: metal_patch
	$(call content_stage,$(METAL_BUILD)/check.stamp,$(METAL_BASE) $(METAL_NETLIST) $(METAL_PATCH) $(KIT_DIR)/manifest.json scripts/metal_patch.py,\
	    $(PYTHON_EXE) scripts/metal_patch.py check --base $(METAL_BASE) --new $(METAL_NETLIST) --patch $(METAL_PATCH) \
	        --out $(METAL_PATCHED) --all-endpoints $(METAL_SCAN) $(METAL_LIBERTY) --work $(METAL_BUILD)/check,\
	    $(METAL_BUILD)/check.log)
	@cat $(METAL_BUILD)/check.log

# The same with one patch cell's master swapped (a NAND2 made a NOR2). The target fails unless
# the proof at the changed pin finds a counterexample.
metal_patch_check_bad: metal_patch
	@$(PYTHON_EXE) scripts/metal_patch.py check --base $(METAL_BASE) --new $(METAL_NETLIST) --patch $(METAL_PATCH) \
	    --out $(METAL_BUILD)/patched_final_bad.v --mutate $(METAL_SCAN) $(METAL_LIBERTY) --work $(METAL_BUILD)/check_bad \
	    > $(METAL_BUILD)/check_bad.log 2>&1; status=$$?; cat $(METAL_BUILD)/check_bad.log; \
	if [ $$status -eq 0 ]; then \
	    echo "the patch check passed a patch with a swapped cell"; exit 1; \
	elif [ $$status -eq 1 ] && grep -q "^changed pin .*: NOT equal, counterexample found" $(METAL_BUILD)/check_bad.log; then \
	    echo "the patch check rejected the swapped cell as expected"; \
	else \
	    echo "the patch check ended with $$status without a counterexample"; exit 1; \
	fi

# The ECO's routed netlist against the revised RTL, by the flow's equivalence check.
metal_equivalence: metal_eco
	PLATFORM_DIR=$(abspath $(KIT_DIR)) $(call check_equivalence,$(METAL_BUILD)/eco.v,$(METAL_BUILD)/synth/stages,$(METAL_BUILD)/equivalence,$(METAL_RTL)) \
	    > $(METAL_BUILD)/equivalence.log 2>&1 || { tail -20 $(METAL_BUILD)/equivalence.log; exit 1; }
	@$(call equivalence_result,$(METAL_BUILD)/equivalence.log)

# --------------------------------------------------------------------
# Metal-only ECO on the grade's routed base
# --------------------------------------------------------------------

# The grade's routed database with its spare cells is the base and is copied, never opened for
# writing. The patch is wired onto spares, its nets alone are routed on M2 to M7 in a copy in
# which every other net is fixed special wiring, and their wiring is spliced back.
METAL_BASE_DIR   ?= $(FAST_BUILD)
METAL_PATCH_FILE := $(METAL_BUILD)/patch.tcl
METAL_ENV         = PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) SCHIO_BUILD=$(METAL_BUILD) \
                    SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS) SCHIO_SLVT=1 SCHIO_METAL_PATCH=$(abspath $(METAL_PATCH_FILE))
METAL_INPUTS      = $(METAL_BASE_DIR)/final.odb $(METAL_BASE_DIR)/final.def $(METAL_PATCH) $(FLOW_SETUP) \
                    flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl scripts/metal_route.py scripts/merge_gds.py \
                    $(if $(filter-out released,$(METAL_SUPPLY)),$(METAL_GRID_INPUTS))

# --------------------------------------------------------------------
# Supply grid of the revision
# --------------------------------------------------------------------

# The grid's straps are rebuilt by the grade's own floorplan stage in a scratch folder with other
# grid settings, and the changed layers are spliced into the ECO's DEF. The stage's other supply
# shapes must equal the base's but for the lengths of straps whose base shapes are kept, because
# pdngen ends each M7 strap at its outermost M8 strap. M9 stays, because its straps are the
# abstract's supply pins.
#   released  the grade's grid unchanged
#   wide      M8 straps at the layer's 2 um limit (pitch 6.0 um), with the V7 and V8 arrays that
#             follow. No signal runs on M8, so no net is rerouted. The revision's VSS reaches the east
#             variable-to-check files along M8 from bumps 27 to 45 um west, and these straps add a
#             fifth to that metal.
#   dense     wide, and M6 and M7 straps at a third of the pitch (2.88 um) beside and over those
#             files, where the drop arises in the few via stacks that cross them (specification
#             section 18.4). The signal nets that they displace are rerouted on M2 to M7.
# The level takes dense, the only strength that keeps the drop within 3% at the sign-off's bump
# origin (2.11% on VSS against 3.02% for wide).
METAL_SUPPLY        ?= dense
METAL_GRID_DIR       = $(METAL_BUILD)/supply
# The region starts 0.6 um inside the files' west edge, because their pins on M4 are reached there
# on M5 to M7 by some 200 nets that straps would displace. Signal nets within the clearance of an
# added strap or via pad on M5 to M7 lose their wires and are routed again.
METAL_GRID_REGION    := 277.5,2.16,285.6,87.0
METAL_GRID_CLEARANCE := 0.1
METAL_GRID_INPUTS    = flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl flow/pins.tcl flow/scan_insert.tcl $(FLOW_CHECKS) \
                       $(FAST_BUILD)/synth/schio.v scripts/metal_grid.py
METAL_GRID_ENV       = PLATFORM_DIR=$(abspath $(KIT_DIR)) SCHIO_TECH_DIR=$(INSTALLED_KIT) SCHIO_CORE_PERIOD=$(FAST_PERIOD_PS) \
                       SCHIO_SLVT=1 SCHIO_NETLIST=$(FAST_BUILD)/synth/schio.v SCHIO_GRID_M8_WIDE=1
METAL_SUPPLY_SETTING = supply=$(METAL_SUPPLY)$(if $(filter dense,$(METAL_SUPPLY)), region=$(METAL_GRID_REGION) clearance=$(METAL_GRID_CLEARANCE))

.PHONY: metal_eco metal_picture

# metal_step NAME COMMAND: one step of the ECO, its log in the build folder
metal_step = $(2) > $(METAL_BUILD)/$(1).log 2>&1 || { tail -20 $(METAL_BUILD)/$(1).log; exit 1; }

# grid_floorplan NAME SETTINGS: the grade's floorplan stage in a scratch folder with other grid settings
grid_floorplan = rm -rf $(METAL_GRID_DIR)/$(1) && mkdir -p $(METAL_GRID_DIR)/$(1) && \
    $(call metal_step,grid_$(1),$(METAL_GRID_ENV) $(2) SCHIO_BUILD=$(METAL_GRID_DIR)/$(1) $(call layout,flow/floorplan.tcl))

# Supply steps between the patch's splice and the final step, by METAL_SUPPLY
METAL_SUPPLY_STEPS = $(METAL_SUPPLY_STEPS_$(METAL_SUPPLY))
METAL_SUPPLY_STEPS_released = cp $(METAL_BUILD)/spliced.def $(METAL_BUILD)/eco.def || exit 1;
METAL_SUPPLY_STEPS_wide = \
	$(call grid_floorplan,wide,) ; \
	$(call metal_step,grid_splice,$(PYTHON_EXE) scripts/metal_grid.py splice --eco $(METAL_BUILD)/spliced.def \
	    --base $(METAL_BASE_DIR)/final.def --grid $(METAL_GRID_DIR)/wide/floorplan.def --layers M8$(comma)V7$(comma)V8 --held-length M7 \
	    --out $(METAL_BUILD)/eco.def); \
	cat $(METAL_BUILD)/grid_splice.log;
METAL_SUPPLY_STEPS_dense = \
	$(call grid_floorplan,wide,) ; \
	$(call grid_floorplan,dense,SCHIO_GRID_MID_PITCH=2.88) ; \
	$(call metal_step,grid_splice,$(PYTHON_EXE) scripts/metal_grid.py splice --eco $(METAL_BUILD)/spliced.def \
	    --base $(METAL_BASE_DIR)/final.def --grid $(METAL_GRID_DIR)/wide/floorplan.def --layers M8$(comma)V7$(comma)V8 --held-length M7 \
	    --dense $(METAL_GRID_DIR)/dense/floorplan.def --region $(METAL_GRID_REGION) \
	    --region-layers M6$(comma)M7$(comma)V5$(comma)V6$(comma)V7 --dense-length M5 --out $(METAL_BUILD)/supply.def); \
	$(call metal_step,grid_nets,$(PYTHON_EXE) scripts/metal_grid.py displaced --routed $(METAL_BUILD)/supply.def \
	    --base $(METAL_BASE_DIR)/final.def --layers M5$(comma)M6$(comma)M7 --clearance $(METAL_GRID_CLEARANCE) \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --out $(METAL_BUILD)/grid_nets.txt); \
	cat $(METAL_BUILD)/grid_splice.log $(METAL_BUILD)/grid_nets.log; \
	if [ -s $(METAL_BUILD)/grid_nets.txt ]; then \
	    $(call metal_step,grid_scratch,$(PYTHON_EXE) scripts/metal_route.py scratch --patched $(METAL_BUILD)/supply.def \
	        --nets $(METAL_BUILD)/grid_nets.txt --strip --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	        --out $(METAL_BUILD)/grid_scratch.def); \
	    $(call metal_step,grid_route,$(METAL_ENV) SCHIO_METAL_STEM=grid_scratch SCHIO_METAL_TOP_LAYER=M7 \
	        $(call layout,flow/metal_route.tcl)); \
	    test -f $(METAL_BUILD)/reports/grid_scratch_drc.rpt && ! test -s $(METAL_BUILD)/reports/grid_scratch_drc.rpt \
	        || { echo "the supply step's reroute left DRC markers: $(METAL_BUILD)/reports/grid_scratch_drc.rpt"; exit 1; }; \
	    $(call metal_step,grid_resplice,$(PYTHON_EXE) scripts/metal_route.py splice --patched $(METAL_BUILD)/supply.def \
	        --routed $(METAL_BUILD)/grid_scratch_routed.def --nets $(METAL_BUILD)/grid_nets.txt --out $(METAL_BUILD)/eco.def); \
	    cat $(METAL_BUILD)/grid_resplice.log; \
	else \
	    cp $(METAL_BUILD)/supply.def $(METAL_BUILD)/eco.def || exit 1; \
	fi;

metal_eco: fast_gds metal_patch_check
	@mkdir -p $(METAL_BUILD)
	@case "$(METAL_SUPPLY)" in released|wide|dense) ;; *) echo "METAL_SUPPLY=$(METAL_SUPPLY): give released, wide or dense"; exit 1;; esac
	@hash=$$( { echo "$(METAL_SUPPLY_SETTING) patch_top=$(METAL_PATCH_TOP_LAYER)"; sha256sum $(METAL_INPUTS); } | sha256sum | cut -c1-64); \
	if [ -f $(METAL_BUILD)/eco.stamp ] && [ "$$(cat $(METAL_BUILD)/eco.stamp)" = "$$hash" ]; then \
	    echo "$(METAL_BUILD)/eco.stamp: inputs unchanged"; exit 0; \
	fi; \
	rm -f $(METAL_BUILD)/eco.stamp; \
	$(PYTHON_EXE) scripts/metal_patch.py layout --patch $(METAL_PATCH) --out $(METAL_PATCH_FILE) || exit 1; \
	cp $(METAL_BASE_DIR)/final.odb $(METAL_BUILD)/base.odb; \
	$(call metal_step,patch,$(METAL_ENV) $(call layout,flow/metal_eco.tcl)); \
	grep "^Patch:" $(METAL_BUILD)/patch.log; \
	$(call metal_step,scratch,$(PYTHON_EXE) scripts/metal_route.py scratch --patched $(METAL_BUILD)/patched.def \
	    --nets $(METAL_BUILD)/patch_nets.txt --base $(METAL_BASE_DIR)/final.def --lowest-held $(METAL_LOWEST_HELD) \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --out $(METAL_BUILD)/scratch.def); \
	$(call metal_step,route,$(METAL_ENV) SCHIO_METAL_TOP_LAYER=$(METAL_PATCH_TOP_LAYER) $(call layout,flow/metal_route.tcl)); \
	$(call metal_step,splice,$(PYTHON_EXE) scripts/metal_route.py splice --patched $(METAL_BUILD)/patched.def \
	    --routed $(METAL_BUILD)/scratch_routed.def --nets $(METAL_BUILD)/patch_nets.txt --out $(METAL_BUILD)/spliced.def); \
	$(METAL_SUPPLY_STEPS) \
	$(call metal_step,final,$(METAL_ENV) $(call layout,flow/metal_final.tcl)); \
	$(call metal_step,gds,$(PYTHON_EXE) scripts/merge_gds.py --def $(METAL_BUILD)/eco.def --platform $(abspath $(KIT_DIR)) \
	    --out $(METAL_BUILD)/eco.gds); \
	cat $(METAL_BUILD)/scratch.log $(METAL_BUILD)/splice.log $(METAL_BUILD)/reports/metal_patch_paths.rpt; \
	echo $$hash > $(METAL_BUILD)/eco.stamp

# A scratch floorplan with M6 and M7 at 2.88 um offered as the wide grid. The target fails unless
# the splice refuses it for shapes that differ off M8, V7 and V8.
.PHONY: metal_grid_check_bad

metal_grid_check_bad: metal_eco
	@$(call grid_floorplan,bad,SCHIO_GRID_MID_PITCH=2.88)
	@$(PYTHON_EXE) scripts/metal_grid.py splice --eco $(METAL_BUILD)/spliced.def --base $(METAL_BASE_DIR)/final.def \
	    --grid $(METAL_GRID_DIR)/bad/floorplan.def --layers M8,V7,V8 --held-length M7 --out $(METAL_GRID_DIR)/bad/eco.def \
	    > $(METAL_GRID_DIR)/bad.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "the grid splice took a grid with other M6 and M7 straps"; exit 1; \
	elif grep -q "^grid against base off M8,V7,V8,M7: VDD differs" $(METAL_GRID_DIR)/bad.log; then \
	    cut -c1-160 $(METAL_GRID_DIR)/bad.log; echo "the grid splice rejected the other grid as expected"; \
	else \
	    cat $(METAL_GRID_DIR)/bad.log; echo "the grid splice ended with $$status without naming the differing shapes"; exit 1; \
	fi

# --------------------------------------------------------------------
# Own checks of the revision
# --------------------------------------------------------------------

# The grade's own checks run on the ECO's layout through a folder that gives its DEF, netlist and
# database the names of a routed level, with the base's placement beside them. The ECO moves no
# cell, so no stage of the flow runs there. Spares that the patch took are exempt from the ties.
METAL_LEVEL_DIR := $(METAL_BUILD)/level

.PHONY: metal_checks

metal_checks: metal_eco
	@mkdir -p $(METAL_LEVEL_DIR)
	ln -sfn $(abspath $(METAL_BUILD))/eco.def $(METAL_LEVEL_DIR)/final.def
	ln -sfn $(abspath $(METAL_BUILD))/eco.v $(METAL_LEVEL_DIR)/final.v
	ln -sfn $(abspath $(METAL_BUILD))/eco.odb $(METAL_LEVEL_DIR)/final.odb
	ln -sfn $(abspath $(METAL_BASE_DIR))/place.def $(METAL_LEVEL_DIR)/place.def
	$(MAKE) --no-print-directory $(FAST_LEVEL) SCHIO_BUILD=$(METAL_LEVEL_DIR) TESTS_BUILD=$(METAL_LEVEL_DIR)/tests \
	    SIGNOFF_NAME=schio-fast-metal SCHIO_SPARES_USED=$(abspath $(METAL_BUILD))/used_spares.txt \
	    -o final -o place -o spares -k $(FAST_CHECKS)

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

# --------------------------------------------------------------------
# Model and vectors of the revision
# --------------------------------------------------------------------

# The revision's vector sets are generated by the patched model into tests/cases, beside the
# released sets, which they leave as they are.
METAL_MODEL          := $(METAL_SOURCES)/model
METAL_VECTOR_SETS    := $(foreach exchanges,1 4,$(foreach count,5 6 7 8,iterations$(count)_exchanges$(exchanges)))
METAL_VECTOR_FILES   := $(foreach set,$(METAL_VECTOR_SETS),$(addprefix $(set).,config.hex symbols.hex decoded.hex))
RELEASE_VECTOR_FILES := $(foreach set,default alt short deep,$(addprefix $(set).,config.hex symbols.hex decoded.hex))
METAL_VECTORS_DIR    := $(METAL_BUILD)/vectors
METAL_GENERATE        = $(PYTHON) $(METAL_MODEL)/make_vectors.py --processes $(SCHIO_THREADS)

.PHONY: metal_model_test metal_vectors metal_vectors_check metal_vectors_check_bad \
        metal_vectors_config_check metal_vectors_config_check_bad

metal_model_test: metal_sources
	$(PYTHON) $(METAL_MODEL)/test_model.py

metal_vectors: metal_sources
	$(METAL_GENERATE) --group iterations --output-dir tests/cases

# compare_vectors GENERATED COMMITTED FILES: every file present in both folders and equal
define compare_vectors
	status=0; \
	for file in $(3); do \
	    cmp $(1)/$$file $(2)/$$file || status=1; \
	done; \
	exit $$status
endef

# The patched generator must also give the released sets unchanged.
metal_vectors_check: metal_sources
	rm -rf $(METAL_VECTORS_DIR)/fresh && mkdir -p $(METAL_VECTORS_DIR)/fresh
	$(METAL_GENERATE) --group iterations --output-dir $(METAL_VECTORS_DIR)/fresh > $(METAL_VECTORS_DIR)/fresh.log
	$(METAL_GENERATE) --group release --output-dir $(METAL_VECTORS_DIR)/fresh >> $(METAL_VECTORS_DIR)/fresh.log
	@$(call compare_vectors,$(METAL_VECTORS_DIR)/fresh,tests/cases,$(METAL_VECTOR_FILES) $(RELEASE_VECTOR_FILES))
	@echo "metal_vectors_check: $(words $(METAL_VECTOR_FILES) $(RELEASE_VECTOR_FILES)) files equal to a fresh generation"

# The comparison of the committed files with a copy in which one expected beat is changed. The
# target fails unless the comparison fails.
metal_vectors_check_bad:
	rm -rf $(METAL_VECTORS_DIR)/bad && mkdir -p $(METAL_VECTORS_DIR)/bad
	cp $(addprefix tests/cases/,$(METAL_VECTOR_FILES)) $(METAL_VECTORS_DIR)/bad/
	sed -i '20{s/^0/1/;t;s/^./0/}' $(METAL_VECTORS_DIR)/bad/iterations8_exchanges4.decoded.hex
	@! cmp -s tests/cases/iterations8_exchanges4.decoded.hex $(METAL_VECTORS_DIR)/bad/iterations8_exchanges4.decoded.hex \
	    || { echo "the bad copy changed nothing"; exit 1; }
	@if ( $(call compare_vectors,tests/cases,$(METAL_VECTORS_DIR)/bad,$(METAL_VECTOR_FILES)) ) \
	        > $(METAL_VECTORS_DIR)/bad.log 2>&1; then \
	    echo "metal_vectors_check passed a changed decoded beat"; exit 1; \
	elif grep -q "iterations8_exchanges4.decoded.hex differ: .* line 20" $(METAL_VECTORS_DIR)/bad.log; then \
	    cat $(METAL_VECTORS_DIR)/bad.log; echo "metal_vectors_check rejected the changed beat as expected"; \
	else \
	    cat $(METAL_VECTORS_DIR)/bad.log; echo "metal_vectors_check failed without naming the changed file"; exit 1; \
	fi

# Every set of the revision against each legal single-bit change of its beat, every other
# iteration count, its neighbouring exchange counts and every other set's configuration, and the
# released sets against the single-bit changes that the revision makes legal.
metal_vectors_config_check: metal_sources
	$(METAL_GENERATE) --group iterations --check-configs tests/cases
	$(METAL_GENERATE) --group release --check-configs tests/cases

# A copy in which the set at five iterations and one exchange claims six. Its frames then decode
# to the expected output at five, which the check must report.
metal_vectors_config_check_bad: metal_sources
	rm -rf $(METAL_VECTORS_DIR)/config_bad && mkdir -p $(METAL_VECTORS_DIR)/config_bad
	cp $(addprefix tests/cases/,$(METAL_VECTOR_FILES) $(RELEASE_VECTOR_FILES)) $(METAL_VECTORS_DIR)/config_bad/
	sed -i '1s/1051$$/1061/' $(METAL_VECTORS_DIR)/config_bad/iterations5_exchanges1.config.hex
	@! cmp -s tests/cases/iterations5_exchanges1.config.hex $(METAL_VECTORS_DIR)/config_bad/iterations5_exchanges1.config.hex \
	    || { echo "the bad copy changed nothing"; exit 1; }
	@if $(METAL_GENERATE) --group iterations --check-configs $(METAL_VECTORS_DIR)/config_bad \
	        > $(METAL_VECTORS_DIR)/config_bad.log 2>&1; then \
	    cat $(METAL_VECTORS_DIR)/config_bad.log; echo "the configuration check passed a set with the wrong count"; exit 1; \
	elif grep -q "^iterations5_exchanges1: .*unseen: .*iterations 5" $(METAL_VECTORS_DIR)/config_bad.log; then \
	    grep "^iterations5_exchanges1" $(METAL_VECTORS_DIR)/config_bad.log; \
	    echo "the configuration check rejected the wrong count as expected"; \
	else \
	    cat $(METAL_VECTORS_DIR)/config_bad.log; echo "the configuration check failed without naming the wrong count"; exit 1; \
	fi

# --------------------------------------------------------------------
# Design description of the revision
# --------------------------------------------------------------------

# designs/schio_fast_metal.json is the grade's description with the patched RTL, bench and model
# of build/metal_sources. The sign-off command takes twelve runs at most and the locked runs
# fill them, so the revision's tests follow the configuration run inside its simulation.
METAL_DESIGN      := designs/schio_fast_metal.json
METAL_TESTS       := iterations_config,iterations,sustained
METAL_DESIGN_ARGS := --source design.json --period-ns 0.$(FAST_PERIOD_PS) --sources $(METAL_SOURCES) \
                     --extend-run "+test=config" "+then=$(METAL_TESTS)"

.PHONY: metal_design metal_design_check metal_design_check_bad

metal_design:
	$(PYTHON_EXE) scripts/level_design.py $(METAL_DESIGN_ARGS) --out $(METAL_DESIGN)

metal_design_check:
	$(PYTHON_EXE) scripts/level_design.py $(METAL_DESIGN_ARGS) --out $(METAL_DESIGN) --check

# The committed file held to the grade's description without the revision's runs. The target
# fails if the check passes it.
metal_design_check_bad:
	@if $(PYTHON_EXE) scripts/level_design.py --source design.json --period-ns 0.$(FAST_PERIOD_PS) \
	        --sources $(METAL_SOURCES) --out $(METAL_DESIGN) --check; then \
	    echo "metal_design_check passed a description without the revision's runs"; exit 1; \
	else \
	    echo "metal_design_check rejected the description without the revision's runs as expected"; \
	fi

# --------------------------------------------------------------------
# Bench of the revision
# --------------------------------------------------------------------

# The runs, files and period come from the level description, as the sign-off command reads them.
# A run passes when it exits with 0 and its last bench line is BENCH PASS.
METAL_BENCH_DIR   := $(METAL_BUILD)/bench
METAL_DESIGN_LIST  = $(PYTHON) -c "import json; design = json.load(open('$(METAL_DESIGN)')); print($(1))"
METAL_RTL          = $(shell $(call METAL_DESIGN_LIST,' '.join(design['files'])))
METAL_BENCH_TB     = $(shell $(call METAL_DESIGN_LIST,' '.join(design['bench']['files'])))
METAL_BENCH_FILES  = $(wildcard tb/models/*.v) $(METAL_BENCH_TB)

# level_runs DIR COMMAND: COMMAND run with each plusargs entry of the level description
define level_runs
	@mkdir -p $(1)
	@$(call METAL_DESIGN_LIST,'\n'.join(design['bench']['plusargs'])) > $(1)/runs.txt
	@period=$$($(call METAL_DESIGN_LIST,design['clocks'][0]['period_ns'])); \
	status=0; total=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    start=$$(date +%s%N); \
	    $(2) $$args +period_ns=$$period < /dev/null > $(1)/$$name.log 2>&1; code=$$?; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); total=$$((total + tenths)); \
	    if [ $$code -eq 0 ] && [ "$$(grep '^BENCH' $(1)/$$name.log | tail -1)" = "BENCH PASS" ]; then \
	        echo "PASS $$args ($$((tenths / 10)).$$((tenths % 10)) s)"; \
	    else \
	        echo "FAIL $$args ($$((tenths / 10)).$$((tenths % 10)) s), log $(1)/$$name.log"; \
	        grep "^BENCH FAIL" $(1)/$$name.log | head -3; status=1; \
	    fi; \
	done < $(1)/runs.txt; \
	echo "$$(wc -l < $(1)/runs.txt) runs in $$((total / 10)).$$((total % 10)) s"; \
	exit $$status
endef

.PHONY: metal_bench metal_bench_runs metal_bench_verilator metal_bench_base_bad metal_bench_discard_bad

# Every run of the level on the patched RTL in the simulator, and the default configuration's
# frame interval of the workload run held to the patched model's.
METAL_RUNS_DIR ?= $(METAL_BENCH_DIR)/simulator
METAL_RUNS_RTL ?= $(METAL_RTL)

metal_bench_runs:
	$(call level_runs,$(METAL_RUNS_DIR),$(call simulate_bench,$(METAL_RUNS_RTL) $(METAL_BENCH_FILES),))

metal_bench: metal_sources
	$(MAKE) --no-print-directory metal_bench_runs
	$(PYTHON) $(METAL_MODEL)/schio_model.py > $(METAL_BENCH_DIR)/model.log
	$(PYTHON) scripts/bench_figure.py --log $(METAL_BENCH_DIR)/simulator/test-workload.log --model $(METAL_BENCH_DIR)/model.log

# The same runs in Verilator, which the sign-off command uses.
metal_bench_verilator: BENCH_FILES = $(METAL_BENCH_FILES)
metal_bench_verilator: metal_sources
	rm -rf $(METAL_BENCH_DIR)/verilator && mkdir -p $(METAL_BENCH_DIR)/verilator
	$(call bench_build,$(METAL_BENCH_DIR)/verilator/obj,$(METAL_RTL)) > $(METAL_BENCH_DIR)/verilator/build.log 2>&1 \
	    || { tail -20 $(METAL_BENCH_DIR)/verilator/build.log; exit 1; }
	$(call level_runs,$(METAL_BENCH_DIR)/verilator,$(METAL_BENCH_DIR)/verilator/obj/Vschio_tb)

# bench_must_fail DIR RTL_FILES PLUSARGS MESSAGE: the patched bench on other RTL, which must fail
# with MESSAGE
define bench_must_fail
	@mkdir -p $(1)
	@if $(call simulate_bench,$(2) $(METAL_BENCH_FILES),$(3) +period_ns=0.$(FAST_PERIOD_PS)) > $(1)/run.log 2>&1; then \
	    tail -3 $(1)/run.log; echo "$(3) passed, log $(1)/run.log"; exit 1; \
	elif grep -q "$(strip $(4))" $(1)/run.log; then \
	    grep -m 1 "$(strip $(4))" $(1)/run.log; echo "$(3) failed as expected, log $(1)/run.log"; \
	else \
	    grep "BENCH\|rror" $(1)/run.log | tail -5; echo "$(3) failed without the expected message, log $(1)/run.log"; exit 1; \
	fi
endef

# The revision's tests on the released RTL, which discards every count above four. Each must
# fail on its first frame at such a count. The level's runs on the same RTL must then fail in
# the run that holds them alone, after its configuration test has passed.
METAL_RELEASED := $(METAL_BENCH_DIR)/released_rtl

metal_bench_base_bad: metal_sources
	$(call bench_must_fail,$(METAL_RELEASED)/iterations,$(BENCH_RTL),+test=iterations,\
	    ^BENCH FAIL: frame 0 (iterations8_exchanges1 0) beat [0-9]*: expected .*test iterations$(comma))
	$(call bench_must_fail,$(METAL_RELEASED)/iterations_config,$(BENCH_RTL),+test=iterations_config,\
	    ^BENCH FAIL: frame 0 (iterations7_exchanges1 0) beat [0-9]*: expected .*test iterations_config$(comma))
	@if $(MAKE) --no-print-directory metal_bench_runs METAL_RUNS_DIR=$(METAL_RELEASED)/level METAL_RUNS_RTL="$(BENCH_RTL)" \
	        > $(METAL_RELEASED)/level.log 2>&1; then \
	    cat $(METAL_RELEASED)/level.log; echo "the level's runs passed on the released RTL"; exit 1; \
	elif [ "$$(grep -c '^PASS ' $(METAL_RELEASED)/level.log)" = 11 ] && [ "$$(grep -c '^FAIL ' $(METAL_RELEASED)/level.log)" = 1 ] \
	        && grep -A1 '^FAIL +test=config +then=$(METAL_TESTS) ' $(METAL_RELEASED)/level.log \
	        | grep -q '^BENCH FAIL: frame 10 (iterations7_exchanges1 0) beat [0-9]*: expected .*test iterations_config,'; then \
	    grep -A1 "^FAIL" $(METAL_RELEASED)/level.log; echo "the level's runs failed on the released RTL as expected"; \
	else \
	    cat $(METAL_RELEASED)/level.log; echo "the level's runs failed on the released RTL in another way"; exit 1; \
	fi

# Patched RTL copies whose parser takes the counts 9 to 15, or the count 0. The run of
# discarded beats must fail on the frames behind them.
METAL_FAULTS := $(METAL_BENCH_DIR)/faults

$(METAL_FAULTS)/%/schio_packet_parser.sv: tests/cases/%.sed metal_sources
	mkdir -p $(dir $@)
	sed -f $< $(METAL_SOURCES)/rtl/schio_packet_parser.sv > $@
	@! cmp -s $(METAL_SOURCES)/rtl/schio_packet_parser.sv $@ || { echo "$< changed nothing"; exit 1; }

metal_bench_discard_bad: $(METAL_FAULTS)/iterations_upper_bad/schio_packet_parser.sv \
                         $(METAL_FAULTS)/iterations_zero_bad/schio_packet_parser.sv
	$(call bench_must_fail,$(METAL_FAULTS)/iterations_upper_bad,\
	    $(patsubst %/schio_packet_parser.sv,$<,$(METAL_RTL)),+test=iterations_config,\
	    ^BENCH FAIL: frame [01] (iterations7_exchanges1 [01]) beat [0-9]*: expected)
	$(call bench_must_fail,$(METAL_FAULTS)/iterations_zero_bad,\
	    $(patsubst %/schio_packet_parser.sv,$(word 2,$^),$(METAL_RTL)),+test=iterations_config,\
	    ^BENCH FAIL: frame [23] (iterations5_exchanges1 [01]) beat [0-9]*: expected)

# --------------------------------------------------------------------
# All checks of the revision's model, vectors and bench
# --------------------------------------------------------------------

METAL_VERIFICATION := metal_model_test metal_vectors_check metal_vectors_check_bad metal_vectors_config_check \
                      metal_vectors_config_check_bad metal_design_check metal_design_check_bad metal_bench \
                      metal_bench_verilator metal_bench_base_bad metal_bench_discard_bad

.PHONY: metal_verification

# Each check runs in a make of its own, so that every one is reported and a failure fails the target.
metal_verification:
	@status=0; \
	for check in $(METAL_VERIFICATION); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(METAL_BUILD)/$$check.log 2>&1; then \
	        echo "PASS $$check ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        echo "FAIL $$check ($$(( $$(date +%s) - start )) s), log $(METAL_BUILD)/$$check.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# --------------------------------------------------------------------
# Sign-off of the revision
# --------------------------------------------------------------------

# The whole sign-off of the ECO, then the grade's own checks on its layout, the views and models,
# the revision's model, vectors and bench, and the patch's own proofs. The target fails if
# anything did.
METAL_OWN_CHECKS := metal_views_check metal_model_check metal_verification metal_compare metal_compare_bad \
                    metal_patch_check_bad metal_equivalence metal_grid_check_bad

.PHONY: metal_signoff

metal_signoff: metal_eco metal_views
	@status=0; \
	signoff run signoff/schio_fast_metal.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) metal_checks || status=1; \
	$(MAKE) -k $(METAL_OWN_CHECKS) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# Run record picture
# --------------------------------------------------------------------

# The patch's region: the spares that it took, the spares left and its wires by layer.
METAL_RECORD_PICTURE ?= runs/17_metal_patch.png

metal_picture: metal_eco
	$(PYTHON_EXE) scripts/metal_picture.py --def $(METAL_BUILD)/eco.def --nets $(METAL_BUILD)/patch_nets.txt \
	    --used $(METAL_BUILD)/used_spares.txt --platform $(abspath $(KIT_DIR)) \
	    --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	    --comment "Generated by make metal_picture at commit $$(git describe --always --dirty)" --out $(METAL_RECORD_PICTURE)

# --------------------------------------------------------------------
# Early sign-off of the revision
# --------------------------------------------------------------------

# The revision's constraints and taps on the grade's placed base with its spares, as CI runs it.
.PHONY: metal_early
metal_early: metal_sources
	$(MAKE) --no-print-directory fast_spares
	signoff run signoff/schio_fast_metal.toml --early $(FAST_BUILD)/spares.def
