# --------------------------------------------------------------------
# hold_gaps.tcl
# FF hold of the estimates against extraction, by endpoint class
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage final

set report_dir $build_dir/reports
file mkdir $report_dir

# An endpoint counts for an estimate when that estimate or extraction puts it below this window,
# because a margin only decides about the ends near it. Ends with more slack have longer wires
# or more padding, and larger gaps that no margin has to cover.
set window_ps 30
if {[info exists ::env(SCHIO_GAP_WINDOW)]} {
    set window_ps $::env(SCHIO_GAP_WINDOW)
}

# --------------------------------------------------------------------
# Endpoint classes
# --------------------------------------------------------------------

# A path from an input port counts with the ports, whatever its endpoint, because its wire
# from the port is long where the other classes' are short.
proc endpoint_class {pin start} {
    if {[$pin is_top_level_port] || [$start is_top_level_port]} {
        return "ports"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "macro inputs"
    }
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} {
        return "other"
    }
    switch -- $name {
        SI      { return "scan inputs" }
        D       { return "register data" }
        default { return "other" }
    }
}

# FF hold slack in ps of every timed endpoint, with the parasitics now loaded
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 10000000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set start [get_property $path_end startpoint]
        dict set slacks [get_full_name $pin] [list [expr {[$path_end slack] * 1e12}] $pin $start]
    }
    if {![dict size $slacks]} {
        error "no hold endpoint found at FF"
    }
    return $slacks
}

# --------------------------------------------------------------------
# Slack by parasitics
# --------------------------------------------------------------------

estimate_parasitics -placement
set placement [endpoint_slacks]

# The global routes stay in the database as guides after detailed routing.
estimate_parasitics -global_routing
set global_route [endpoint_slacks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set extracted [endpoint_slacks]

# --------------------------------------------------------------------
# Gaps
# --------------------------------------------------------------------

# A gap is the extracted slack less the estimate, so a negative gap is slack that the estimate
# promised and extraction took away.
set detail [open $report_dir/hold_gaps.csv w]
puts $detail "endpoint,class,placement_ps,global_route_ps,extracted_ps"
set gaps [dict create]
set missing 0
dict for {name entry} $extracted {
    lassign $entry slack pin start
    if {![dict exists $placement $name] || ![dict exists $global_route $name]} {
        incr missing
        puts "endpoint $name has no estimated hold slack"
        continue
    }
    set class [endpoint_class $pin $start]
    set estimates {}
    foreach {estimate slacks} [list placement $placement global_route $global_route] {
        set estimated [lindex [dict get $slacks $name] 0]
        lappend estimates [format %.2f $estimated]
        if {min($estimated, $slack) < $window_ps} {
            dict lappend gaps [list $class $estimate] [list [expr {$slack - $estimated}] $name]
        }
    }
    puts $detail [join [list $name $class {*}$estimates [format %.2f $slack]] ,]
}
close $detail
if {$missing} {
    error "$missing endpoints have no estimated hold slack"
}
if {![dict size $gaps]} {
    error "no endpoint below $window_ps ps of FF hold slack"
}

proc quantile {sorted fraction} {
    lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}] 0
}

set report [open $report_dir/hold_gaps.rpt w]
puts $report "FF hold slack, extracted less estimated, over endpoints below $window_ps ps estimated or extracted"
puts $report [format "%-14s %-13s %9s %9s %9s %9s  %s" class estimate endpoints worst_ps p1_ps median_ps "worst endpoint"]
foreach class {"scan inputs" "register data" "macro inputs" "ports" "other"} {
    foreach estimate {placement global_route} {
        if {![dict exists $gaps [list $class $estimate]]} {
            puts $report [format "%-14s %-13s %9d" $class $estimate 0]
            continue
        }
        set sorted [lsort -real -index 0 [dict get $gaps [list $class $estimate]]]
        puts $report [format "%-14s %-13s %9d %+9.1f %+9.1f %+9.1f  %s" $class $estimate [llength $sorted] \
                          [lindex $sorted 0 0] [quantile $sorted 0.01] [quantile $sorted 0.5] [lindex $sorted 0 1]]
    }
}
close $report

set handle [open $report_dir/hold_gaps.rpt]
puts [read $handle]
close $handle
