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
# cut, or from moved pins of the base's own cone where that needs fewer cells.
metal_patch metal_patch_check: SCHIO_BUILD = $(METAL_BUILD)
metal_patch: metal_synth
	@test -f $(METAL_BASE) || { echo "no routed netlist of the grade $(METAL_BASE): run make fast_route or name one"; exit 1; }
	$(call content_stage,$(METAL_BUILD)/patch.stamp,$(METAL_BASE) $(METAL_NETLIST) $(KIT_DIR)/manifest.json scripts/metal_patch.py,\
	    $(PYTHON_EXE) scripts/metal_patch.py derive --base $(METAL_BASE) --new $(METAL_NETLIST) --expect $(METAL_CHANGED) \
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

# The patched routed netlist against the revised RTL, by the flow's equivalence check.
metal_equivalence: metal_patch_check
	PLATFORM_DIR=$(abspath $(KIT_DIR)) $(call check_equivalence,$(METAL_PATCHED),$(METAL_BUILD)/synth/stages,$(METAL_BUILD)/equivalence,$(METAL_RTL)) \
	    > $(METAL_BUILD)/equivalence.log 2>&1 || { tail -20 $(METAL_BUILD)/equivalence.log; exit 1; }
	@$(call equivalence_result,$(METAL_BUILD)/equivalence.log)
