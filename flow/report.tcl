# --------------------------------------------------------------------
# report.tcl
# Placement timing at the slow corner
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage $::env(SCHIO_STAGE)
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set prefix $report_dir/$::env(SCHIO_STAGE)

report_checks -path_delay max -group_count 20 -corner ss -fields {slew cap fanout} -digits 1 > $prefix.setup_paths.rpt
report_checks -path_delay min -group_count 20 -corner ff -digits 1 > $prefix.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

set summary [open $prefix.summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
puts $summary [format "instances    %d"   [llength [[ord::get_db_block] getInsts]]]
close $summary
puts [read [open $prefix.summary.rpt]]
