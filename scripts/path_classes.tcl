# --------------------------------------------------------------------
# path_classes.tcl
# Worst setup slack of each path class
# --------------------------------------------------------------------

source flow/setup.tcl
set stage $::env(SCHIO_STAGE)
load_stage $stage

# Parasitics
if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "place"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -placement
}

# Classes
# A path belongs to the first class whose pattern matches its endpoint's instance, or its
# endpoint port. The SRAM pins are classed by the memory that holds them.
set classes {
    "input FIFO and parser"         u_input.*
    "demapper"                      u_exchange.u_demapper.*
    "LLR memory"                    u_exchange.u_llr_memory.*
    "exchange"                      u_exchange.*
    "decoder lanes"                 u_decoder.g_lane*
    "check memory, v2c buffer"      {u_decoder.u_check_memory.* u_decoder.u_v2c_buffer.*}
    "decoder shifters and control"  u_decoder.*
    "scheduler"                     u_scheduler.*
    "posterior memory"              u_posterior_memory.*
    "slot memory"                   u_slot_memory.*
    "output"                        u_output.*
    "ports"                         {m_* s_* scan_*}
}

proc class_of {name} {
    foreach {label patterns} $::classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $label
            }
        }
    }
    return "other"
}

# Worst slack by class
set worst [dict create]
set failing [dict create]
set path_ends [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 400]
foreach path_end $path_ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    set name [lindex [split $pin /] 0]
    set label [class_of $name]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $label] || $slack < [dict get $worst $label]} {
        dict set worst $label $slack
        dict set failing $label [list $pin [get_full_name [get_property $path_end startpoint]]]
    }
    if {$slack < 0} {
        dict incr failing "$label negative"
    }
}

set report_file $build_dir/reports/$stage.path_classes.rpt
set report [open $report_file w]
puts $report [format "%-30s %9s %9s  %s" "Class" "Worst ps" "Failing" "Worst endpoint, startpoint"]
foreach {label patterns} [concat $classes {"other" {}}] {
    if {![dict exists $worst $label]} {
        puts $report [format "%-30s %9s %9s" $label "> 400" 0]
        continue
    }
    set count [expr {[dict exists $failing "$label negative"] ? [dict get $failing "$label negative"] : 0}]
    puts $report [format "%-30s %9.1f %9d  %s" $label [dict get $worst $label] $count [dict get $failing $label]]
}
close $report
puts [exec cat $report_file]
