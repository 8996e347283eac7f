# --------------------------------------------------------------------
# tools.mk
# Command lines of the synthesis, layout and simulation tools
# --------------------------------------------------------------------

SYNTHESIS  = gatesyn
LAYOUT     = laypnr
SIMULATOR  = poppy
EQUIVALENCE = eqcheck

# synthesize OUT_DIR SDC RTL_FILES
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3)

# layout SCRIPT: one flow stage, run from the repository root
layout = $(LAYOUT) -exit $(1)

# The layout tool draws no picture, so pictures come from OpenROAD itself.
picture = QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(1)
