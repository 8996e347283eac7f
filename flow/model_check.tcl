# --------------------------------------------------------------------
# model_check.tcl
# Flat port paths of the routed block at one corner
# --------------------------------------------------------------------

# Run with SCHIO_CORNER set, so that setup.tcl loads this corner alone.
source flow/setup.tcl
read_db $::env(SCHIO_DATABASE)

set corner [string tolower $::env(SCHIO_CORNER)]
set check_dir $::env(SCHIO_MODEL_CHECK)
file mkdir $check_dir

# --------------------------------------------------------------------
# Constraints as sign-off reads them
# --------------------------------------------------------------------

# The full functional file, driving cells and derates included. Every time is taken from the
# clock and data pins, so the port drivers only set the slews at which the model is looked up.
set ::clock_tree_built 1
read_sdc constraints/schio_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# Extracted and read back as the model's session does, with coupling capacitance.
set spef $check_dir/flat_$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# --------------------------------------------------------------------
# Port paths
# --------------------------------------------------------------------

set report $check_dir/flat_$corner.rpt
set handle [open $report w]
puts $handle "corner $corner"
close $handle

foreach port [get_ports {s_valid s_data[*] s_last m_ready s_ready m_valid m_data[*] m_last}] {
    set name [get_full_name $port]
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
        foreach delay {max min} {
            set handle [open $report a]
            puts $handle "PATH $name $side $edge $delay"
            close $handle
            report_checks -${edge}_${side} $port -path_delay $delay -format full_clock_expanded \
                -fields {slew} -digits 4 >> $report
        }
    }
}

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

# The mean is sign-off's own figure, the one that the port budgets count from.
set handle [open $report a]
foreach clock {clk fe_clk} {
    puts $handle [format "MEAN %s %.4f" $clock [mean_clock_arrival $clock]]
}
puts $handle "LATENCY"
close $handle
report_clock_latency -digits 4 >> $report
