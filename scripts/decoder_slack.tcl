# --------------------------------------------------------------------
# decoder_slack.tcl
# Setup slack of the minimum loop and layer turnaround
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage final

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# The sign-off run's SPEF of the same database is read where it exists. Otherwise the routed
# database is extracted here with the platform's rules.
set spef_file ""
if {[info exists ::env(SCHIO_SPEF)]} {
    set spef_file $::env(SCHIO_SPEF)
}
if {$spef_file ne "" && [file exists $spef_file]} {
    puts "Parasitics: $spef_file"
    read_spef $spef_file
} else {
    puts "Parasitics: extracted from $build_dir/final.odb"
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# --------------------------------------------------------------------
# Path groups
# --------------------------------------------------------------------

# Each entry is a label and the path options that select its paths. Every entry must
# match objects and find a path, or the check fails.
set minimum_slack_ps 40.0
set lane_state {u_decoder.g_lane*.u_lane.min1* u_decoder.g_lane*.u_lane.min2*
                u_decoder.g_lane*.u_lane.index* u_decoder.g_lane*.u_lane.parity*}
set posterior_macros u_posterior_memory.g_regfile*.u_regfile.u_macro
set path_groups [dict create]

dict set path_groups "minimum loop" {
    "lane state to lane state" {-from {cells $lane_state} -to {cells $lane_state}}
}

dict set path_groups "layer turnaround" {
    "posterior read"          {-from {pins $posterior_macros/rdata_out*}}
    "forward shifter"         {-from {cells u_decoder.u_forward.*}}
    "variable-to-check value" {-from {cells u_decoder.g_lane*.u_lane.q*}}
    "check message"           {-from {cells u_decoder.g_lane*.u_lane.message*}}
    "posterior sum"           {-from {cells u_decoder.g_lane*.u_lane.sum*}}
    "inverse shifter"         {-from {cells u_decoder.u_inverse.*}}
    "write-back"              {-to {pins {$posterior_macros/wdata_in* $posterior_macros/waddr_in* $posterior_macros/wen_in}}}
    "scoreboard"              {-from {cells u_scheduler.pending*} -to {cells u_scheduler.pending*}}
    "issue"                   {-from {cells u_scheduler.candidate_select*}}
}

# --------------------------------------------------------------------
# Worst slack of each group
# --------------------------------------------------------------------

proc select_objects {kind patterns} {
    set found {}
    foreach pattern [uplevel #0 [list subst $patterns]] {
        set objects [expr {$kind eq "cells" ? [get_cells -quiet $pattern] : [get_pins -quiet $pattern]}]
        if {![llength $objects]} {
            error "pattern $pattern matches no $kind"
        }
        lappend found {*}$objects
    }
    return $found
}

set report_file $build_dir/reports/decoder_slack.rpt
if {[info exists ::env(SCHIO_SLACK_REPORT)]} {
    set report_file $::env(SCHIO_SLACK_REPORT)
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0
dict for {group entries} $path_groups {
    set group_worst ""
    dict for {label selection} $entries {
        set options {}
        foreach {option target} $selection {
            lappend options $option [select_objects {*}$target]
        }
        set path_ends [find_timing_paths -path_delay max -corner ss -group_path_count 1 {*}$options]
        if {![llength $path_ends]} {
            puts "DECODER SLACK FAIL: $group, $label: no timed path"
            incr failures
            continue
        }
        set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
        puts $report [format "%-18s %-26s %8.1f ps" $group $label $slack]
        puts [format "%-18s %-26s %8.1f ps" $group $label $slack]
        if {$group_worst eq "" || $slack < $group_worst} {
            set group_worst $slack
        }
    }
    if {$group_worst eq ""} continue
    set verdict [expr {$group_worst >= $minimum_slack_ps ? "pass" : "FAIL"}]
    puts [format "DECODER SLACK %s: %s worst %.1f ps, at least %.1f ps" $verdict $group $group_worst $minimum_slack_ps]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}
close $report

if {$failures} {
    error "decoder slack: $failures groups or entries failed"
}
