# --------------------------------------------------------------------
# metal_route.tcl
# Route a metal ECO's nets in a scratch copy
# --------------------------------------------------------------------

source flow/setup.tcl

# Every net but those to route is special wiring in this copy, so the router sees it as fixed and
# routes them alone. The patch and the supply step's reroute both take M2 to M7.
set stem      scratch
set top_layer $::env(SCHIO_METAL_TOP_LAYER)
if {[info exists ::env(SCHIO_METAL_STEM)]} {
    set stem $::env(SCHIO_METAL_STEM)
}
read_def $build_dir/$stem.def
set_routing_layers -signal M2-$top_layer

set report_dir $build_dir/reports
file mkdir $report_dir
set prefix [expr {$stem eq "scratch" ? "metal" : $stem}]
global_route -congestion_report_file $report_dir/${prefix}_congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $report_dir/${prefix}_drc.rpt -verbose 1

write_def $build_dir/${stem}_routed.def
