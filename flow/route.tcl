# --------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill and final views
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage cts

set report_dir $build_dir/reports
file mkdir $report_dir

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# Signals and clocks stay on M2 to M7 (set by apply_routing_layers). A quarter of every layer's
# capacity is held back for the detailed router, as the platform does.
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_reports groute_unrepaired

# --------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------

# Extraction reads FF hold about 10 ps worse than the global-route estimate, so the margin here
# is larger than at the clock tree stage. A level can give the paths from a register to a
# register's D or SI pin a smaller margin of their own (SCHIO_GROUTE_HOLD_MARGINS, the other
# endpoints' then theirs).
set hold_margin          20
set register_hold_margin 20
if {[info exists ::env(SCHIO_GROUTE_HOLD_MARGINS)]} {
    lassign $::env(SCHIO_GROUTE_HOLD_MARGINS) hold_margin register_hold_margin
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
if {$register_hold_margin == $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
} elseif {$register_hold_margin < $hold_margin} {
    # Paths from one register to another are left out of hold timing while the macro inputs and
    # ports are repaired, so that they are not padded to the larger margin. The exception is
    # taken back before they are repaired at their own margin, and never reaches the database.
    # Their margin already covers the worst gap measured for them, so the repair keeps nothing
    # in hand beyond it.
    set register_inputs [get_pins {*/D */SI}]
    set_false_path -hold -from [all_registers] -to $register_inputs
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -hold -from [all_registers] -to $register_inputs
    repair_timing -hold -hold_margin $register_hold_margin -hold_missed_only
} else {
    error "register hold margin $register_hold_margin ps exceeds the other endpoints' $hold_margin ps"
}
detailed_placement
clear_pin_bands
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
write_stage_reports groute
save_stage groute

# Detailed routing is most of the run, so it starts only when the global routes leave setup within
# 5% of the core period. Note that global_route does not stop on overflow: the first route can end
# with a few tracks over, which the incremental route after repair clears, and the congestion
# report of each route shows what is left.
set groute_setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set groute_setup [sta::worst_slack -max -corner ss]
if {$groute_setup < $groute_setup_floor} {
    error [format "setup at global route is %.1f ps, below %.1f ps: not routed in detail" $groute_setup $groute_setup_floor]
}

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# --------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------

# Plain fillers only, because decap cells added after routing can break spacing to the wires.
# Each threshold voltage needs its own, so that implants stay continuous along the rows.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# --------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_stage_reports route
