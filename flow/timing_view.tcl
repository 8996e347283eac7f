# --------------------------------------------------------------------
# timing_view.tcl
# Liberty model and SPEF of the routed block at one corner
# --------------------------------------------------------------------

# Run with SCHIO_CORNER set, so that setup.tcl loads this corner alone.
source flow/setup.tcl
read_db $build_dir/final.odb

set corner [string tolower $::env(SCHIO_CORNER)]
set views_dir $::env(SCHIO_VIEWS)
file mkdir $views_dir

# --------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------

# The view's SDC lacks the set_driving_cell lines, because the model would otherwise count the
# slow BUFx2 into every arc of every corner. Scan shift stays off, as in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(SCHIO_VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Parasitics and model
# --------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views_dir/schio_$corner.spef
read_spef $views_dir/schio_$corner.spef

write_timing_model -corner $corner -library_name schio_$corner $views_dir/schio_$corner.lib
report_checks -path_delay max -digits 1 > $views_dir/schio_$corner.paths.rpt
