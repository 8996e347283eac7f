# --------------------------------------------------------------------
# metal_route.tcl
# Route the patch's nets on M2 to M4
# --------------------------------------------------------------------

source flow/setup.tcl

# Every net but the patch's is special wiring in this copy, so the router sees it as fixed and
# routes the patch's nets alone.
read_def $build_dir/scratch.def
set_routing_layers -signal M2-M4

set report_dir $build_dir/reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $report_dir/metal_drc.rpt -verbose 1

write_def $build_dir/scratch_routed.def
