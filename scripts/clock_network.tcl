# --------------------------------------------------------------------
# clock_network.tcl
# Clock tree power, arrival spread and slew at one corner
# --------------------------------------------------------------------

# Run with SCHIO_CORNER set, so that setup.tcl loads this corner alone.
source flow/setup.tcl

set stage cts
if {[info exists ::env(SCHIO_CLOCK_STAGE)]} {
    set stage $::env(SCHIO_CLOCK_STAGE)
}
load_stage $stage
if {$stage eq "cts"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

set corner [string tolower $::env(SCHIO_CORNER)]
set report_file $::env(SCHIO_CLOCK_REPORT)
set clock_slew_limit 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters and clock gates. A cell is a
# leaf when its output drives a sink, and gated when a clock gate lies above it.
proc tree_cell {master} {
    regexp {^(BUF|INV|HB|CKINV)} $master
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        return 0.0
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {double($width + $height) / $::dbu}
}

set cell_group [dict create]
set leaf_sinks [dict create]
set leaf_span [dict create]
set upper_span [dict create]
set gate_cells {}

foreach clock {clk fe_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gated
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[tree_cell $master]} {
                dict set cell_group [$inst getName] [list $clock $gated]
                lappend queue [list [[$inst getFirstOutput] getNet] $gated]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gate_cells [$inst getName]
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } else {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![dict exists $cell_group $name]} continue
        if {$sinks} {
            dict set leaf_sinks $name $sinks
            dict set leaf_span $name [net_span $net]
        } else {
            dict set upper_span $name [net_span $net]
        }
    }
}

# group NAME: clock, gated or free, and leaf or upper level
proc group_of {name} {
    lassign [dict get $::cell_group $name] clock gated
    set level [expr {[dict exists $::leaf_sinks $name] ? "leaf" : "upper"}]
    return "$clock [expr {$gated ? "gated" : "free"}] $level"
}

# --------------------------------------------------------------------
# Workload activity of the clock gates
# --------------------------------------------------------------------

# Clocks take their activity from the constraints. Data pins are held still, so that register
# power is that of their clock pins. Each clock gate's enable takes its density and duty from
# the workload file, whose lines read: set "::so::activity(INSTANCE.PIN)" {DENSITY DUTY}. Its
# names escape brackets as the database's own names do, so they are compared as written.
set enables [dict create]
set handle [open $::env(SCHIO_ACTIVITY)]
while {[gets $handle line] >= 0} {
    if {![regexp {^set "::so::activity\((.+)\.ENA\)" \{(\S+) (\S+)\}$} $line -> inst density duty]} continue
    dict set enables $inst [list $density $duty]
}
close $handle
if {![dict size $enables]} {
    error "no clock gate enable in $::env(SCHIO_ACTIVITY)"
}

set_power_activity -input -activity 0 -duty 0
set missing {}
foreach gate $gate_cells {
    if {![dict exists $enables $gate]} {
        lappend missing $gate
        continue
    }
    lassign [dict get $enables $gate] density duty
    # The file counts transitions per second, the timer per picosecond.
    set_power_activity -pins [get_pins -of_objects [get_cells [list $gate]] -filter "name == ENA"] \
        -density [expr {$density * 1e-12}] -duty $duty
}

# --------------------------------------------------------------------
# Power
# --------------------------------------------------------------------

set scene [sta::cmd_scene]
set power [dict create]
set power_count [dict create]
proc add_power {group inst} {
    lassign [sta::instance_power $inst $::scene] internal switching leakage total
    if {![dict exists $::power $group]} {
        dict set ::power $group {internal 0.0 switching 0.0 total 0.0}
    }
    dict incr ::power_count $group
    foreach {key value} [list internal $internal switching $switching total $total] {
        dict set ::power $group $key [expr {[dict get $::power $group $key] + $value * 1e3}]
    }
}

foreach name [dict keys $cell_group] {
    add_power [group_of $name] [get_cells [list $name]]
}
foreach gate $gate_cells {
    add_power "clock gates" [get_cells [list $gate]]
}
foreach inst [all_registers -cells] {
    if {[[[$block findInst [get_full_name $inst]] getMaster] isBlock]} continue
    add_power "registers" $inst
}

# --------------------------------------------------------------------
# Register clock arrival and slew
# --------------------------------------------------------------------

# The midpoint of the early and late rising arrival takes the derates out.
set arrivals [dict create]
foreach clock {clk fe_clk} {
    set rows {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set slew [get_property $pin slew_max]
        set macro [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]
        lappend rows [list [expr {($late + $early) / 2.0}] $early $late $slew [get_full_name $pin] $macro]
    }
    dict set arrivals $clock [lsort -real -index 0 $rows]
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set out [open $report_file w]
proc say {text} {
    puts $::out $text
    puts $text
}

say "Clock network of $build_dir/$stage.odb at [string toupper $corner]"
say ""
say [format "%-24s %6s %10s %10s %10s" group cells internal switching total]
set totals [dict create {tree cells} 0.0 {clock gates} 0.0 registers 0.0]
foreach group [lsort [dict keys $power]] {
    set row [dict get $power $group]
    say [format "%-24s %6d %10.3f %10.3f %10.3f" $group [dict get $power_count $group] \
        [dict get $row internal] [dict get $row switching] [dict get $row total]]
    set kind [expr {$group in {registers {clock gates}} ? $group : "tree cells"}]
    dict set totals $kind [expr {[dict get $totals $kind] + [dict get $row total]}]
}
say ""
foreach kind {{tree cells} {clock gates} registers} {
    say [format "power_mw %-12s %8.3f" [string map {{ } _} $kind] [dict get $totals $kind]]
}
say [format "power_mw %-12s %8.3f" network [tcl::mathop::+ {*}[dict values $totals]]]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
say "hold_buffers $hold_buffers"
say "enables_from_file [expr {[llength $gate_cells] - [llength $missing]}] of [llength $gate_cells]"
foreach gate $missing {
    set output [get_pins -of_objects [get_cells [list $gate]] -filter "name == GCLK"]
    say "enable_not_in_file $gate, gated clock activity [get_property $output activity]"
}

say ""
say [format "%-24s %6s %8s %10s %10s" leaves cells sinks "mean fill" "span um"]
set leaves_by_group [dict create]
dict for {name sinks} $leaf_sinks {
    dict lappend leaves_by_group [group_of $name] $name
}
foreach group [lsort [dict keys $leaves_by_group]] {
    set names [dict get $leaves_by_group $group]
    set sinks [tcl::mathop::+ {*}[lmap name $names {dict get $leaf_sinks $name}]]
    set span [tcl::mathop::+ {*}[lmap name $names {dict get $leaf_span $name}]]
    set masters [dict create]
    foreach name $names {
        dict incr masters [regsub {_ASAP7.*} [[[$block findInst $name] getMaster] getName] {}]
    }
    say [format "%-24s %6d %8d %10.1f %10.0f   %s" $group [llength $names] $sinks [expr {double($sinks) / [llength $names]}] \
        $span [lsort -stride 2 -index 1 -integer -decreasing $masters]]
}
set upper [dict values $upper_span]
say [format "%-24s %6d %8s %10s %10.0f" "upper levels" [llength $upper] - - [tcl::mathop::+ 0.0 {*}$upper]]
say ""

foreach clock {clk fe_clk} {
    set rows [dict get $arrivals $clock]
    set middles [lmap row $rows {lindex $row 0}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set first [lindex $rows 0]
    set last [lindex $rows end]
    set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 2}]]
    set slews [lmap row $rows {lindex $row 3}]
    set over [llength [lmap slew $slews {expr {$slew > $clock_slew_limit ? $slew : [continue]}}]]
    set cell_slews [lmap row $rows {expr {[lindex $row 5] ? [continue] : [lindex $row 3]}}]
    say [format "clock %-6s sinks %5d  insertion min %6.1f mean %6.1f max %6.1f  spread %5.1f  mean-mid %+5.1f  derated %5.1f" \
        $clock [llength $rows] [lindex $first 0] $mean [lindex $last 0] \
        [expr {[lindex $last 0] - [lindex $first 0]}] [expr {$mean - ([lindex $first 0] + [lindex $last 0]) / 2.0}] \
        [expr {$late - $early}]]
    say [format "clock %-6s slew max %5.1f ps, registers without macros %5.1f ps, %d pins over %.0f ps" $clock \
        [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$cell_slews] $over $clock_slew_limit]
    foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
        say [format "  %-6s %6.1f ps  slew %5.1f  %s" $clock [lindex $row 0] [lindex $row 3] [lindex $row 4]]
    }
}
close $out
