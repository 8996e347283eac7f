# --------------------------------------------------------------------
# shift_paths.tcl
# Lockup latch and scan port slack in shift mode
# --------------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_sdc $::env(SCHIO_SHIFT_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# --------------------------------------------------------------------
# Path groups
# --------------------------------------------------------------------

# A group that finds no constrained path is reported as untimed, and the script fails when no
# lockup latch is found at all.
set lockups [get_cells scan_lockup_*]
if {[llength $lockups] == 0} {
    error "no lockup latch in the layout"
}

set groups [list \
    "into lockup latch"   [list -to [get_pins -of_objects $lockups -filter "direction == input && name != CLK"]] \
    "out of lockup latch" [list -from $lockups] \
    "scan_in\[0\]"        [list -from [get_ports {scan_in[0]}]] \
    "scan_out"            [list -to [get_ports {scan_out[*]}]]]

proc slack_ps {path} {
    if {$path eq ""} {
        return "untimed"
    }
    return [format "%+.1f" [expr {[$path slack] * 1e12}]]
}

foreach corner {ss ff} {
    foreach {label options} $groups {
        set hold  [lindex [find_timing_paths -path_delay min -corner $corner {*}$options] 0]
        set setup [lindex [find_timing_paths -path_delay max -corner $corner {*}$options] 0]
        set through ""
        if {$hold ne ""} {
            set through "[get_full_name [$hold startpoint]] to [get_full_name [$hold pin]]"
        }
        puts [format "SHIFT %-3s %-20s hold %9s  setup %9s  %s" [string toupper $corner] $label \
                  [slack_ps $hold] [slack_ps $setup] $through]
    }
    puts [format "SHIFT %-3s %-20s hold %+9.1f  setup %+9.1f" [string toupper $corner] "worst of the mode" \
              [sta::worst_slack -min -corner $corner] [sta::worst_slack -max -corner $corner]]
}
