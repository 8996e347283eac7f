# --------------------------------------------------------------------
# report.tcl
# Stage timing and limits from a saved database
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage $::env(SCHIO_STAGE)
estimate_parasitics -placement
write_stage_reports $::env(SCHIO_STAGE)
