# --------------------------------------------------------------------
# metal_final.tcl
# Views and patch path timing of the metal ECO
# --------------------------------------------------------------------

source flow/setup.tcl
read_def $build_dir/eco.def
set ::clock_tree_built 1
load_constraints
apply_routing_layers
global_connect

write_db      $build_dir/eco.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_stage_reports metal

# --------------------------------------------------------------------
# Patch paths
# --------------------------------------------------------------------

# The worst setup path at SS and hold path at FF through each net of the patch.
set report [open $build_dir/reports/metal_patch_paths.rpt w]
set handle [open $build_dir/patch_nets.txt]
set patch_nets [lsearch -all -inline [split [read $handle] \n] metal_*]
close $handle
foreach net $patch_nets {
    foreach {check corner} {max ss min ff} {
        set path [lindex [find_timing_paths -through [get_nets $net] -path_delay $check -corner $corner] 0]
        if {$path eq ""} {
            puts $report [format "%-24s %-3s %-2s no path" $net $check $corner]
            continue
        }
        puts $report [format "%-24s %-3s %-2s %8.1f ps  %s -> %s" $net $check $corner \
                          [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts [exec cat $build_dir/reports/metal_patch_paths.rpt]
