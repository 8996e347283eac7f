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

