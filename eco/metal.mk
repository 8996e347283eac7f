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

# A copy of the committed files with one expected beat changed. The target fails unless the
# comparison fails.
metal_vectors_check_bad: metal_vectors_check
	rm -rf $(METAL_VECTORS_DIR)/bad && mkdir -p $(METAL_VECTORS_DIR)/bad
	cp $(addprefix tests/cases/,$(METAL_VECTOR_FILES)) $(METAL_VECTORS_DIR)/bad/
	sed -i '20{s/^0/1/;t;s/^./0/}' $(METAL_VECTORS_DIR)/bad/iterations8_exchanges4.decoded.hex
	@! cmp -s tests/cases/iterations8_exchanges4.decoded.hex $(METAL_VECTORS_DIR)/bad/iterations8_exchanges4.decoded.hex \
	    || { echo "the bad copy changed nothing"; exit 1; }
	@if ( $(call compare_vectors,$(METAL_VECTORS_DIR)/fresh,$(METAL_VECTORS_DIR)/bad,$(METAL_VECTOR_FILES)) ) \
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
