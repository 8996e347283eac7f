# --------------------------------------------------------------------
# metal_final.tcl
# Views and patch path timing of the metal ECO
# --------------------------------------------------------------------

source flow/setup.tcl
read_def $build_dir/eco.def
set ::clock_tree_built 1

# --------------------------------------------------------------------
# Supply pin order
# --------------------------------------------------------------------

# The DEF lists VDD and VSS ahead of the signal pins, so read_def creates them first, where the
# base's power grid step added them last. The abstract writer follows the database's order, so
# each supply pin is made again at the end with the same shapes, as in the base.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "metal_final: no supply pin $name in $build_dir/eco.def"
    }
    set net     [$bterm getNet]
    set io_type [$bterm getIoType]
    set use     [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }

    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $use
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}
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
