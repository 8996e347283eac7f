# --------------------------------------------------------------------
# check_stage.tcl
# Flow checks on a saved stage, optionally broken
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage $::env(SCHIO_STAGE)

# A bad case edits the loaded database before the checks run. Nothing is saved.
if {[info exists ::env(SCHIO_CASE)]} {
    source $::env(SCHIO_CASE)
}

set check_stage $::env(SCHIO_STAGE)
source flow/checks.tcl
