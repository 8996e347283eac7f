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

# --------------------------------------------------------------------
# Input port paths
# --------------------------------------------------------------------

# The model writer does not follow the full adders' arcs from CON to SN, which the timer does, so
# a level can have each input's worst paths of this session written beside the model. The
# grade's views target then moves each input check of the model to them.
if {[info exists ::env(SCHIO_VIEW_PORT_PATHS)] && $::env(SCHIO_VIEW_PORT_PATHS)} {
    set report $views_dir/schio_$corner.ports.rpt
    set handle [open $report w]
    puts $handle "corner $corner"
    close $handle
    foreach port [get_ports {s_valid s_data[*] s_last m_ready}] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach delay {max min} {
                set handle [open $report a]
                puts $handle "PATH $name from $edge $delay"
                close $handle
                report_checks -${edge}_from $port -path_delay $delay -format full_clock_expanded \
                    -fields {slew} -digits 4 >> $report
            }
        }
    }
}
