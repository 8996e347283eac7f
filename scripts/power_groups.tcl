# --------------------------------------------------------------------
# power_groups.tcl
# Register clock pin power and netlist of a sign-off layout
# --------------------------------------------------------------------

proc fail {message} {
    puts "POWER GROUPS FAIL: $message"
    exit 1
}

foreach name {SCHIO_POWER_LIBS SCHIO_POWER_ODB SCHIO_POWER_SPEF SCHIO_POWER_ACTIVITY SCHIO_POWER_OUT
              SCHIO_POWER_DRIVER SCHIO_POWER_LOAD_PF} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set libraries     $::env(SCHIO_POWER_LIBS)
set database      $::env(SCHIO_POWER_ODB)
set parasitics    $::env(SCHIO_POWER_SPEF)
set activity_file $::env(SCHIO_POWER_ACTIVITY)
set out_dir       $::env(SCHIO_POWER_OUT)

foreach file [list $database $parasitics $activity_file {*}$libraries] {
    if {![file exists $file]} { fail "$file is missing" }
}
file mkdir $out_dir

if {[catch {

# --------------------------------------------------------------------
# Design at TT
# --------------------------------------------------------------------

foreach library $libraries { read_liberty $library }
read_db $database
read_spef $parasitics
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Each port faces the driver and load that the sign-off configuration gives for every port.
set_driving_cell -lib_cell $::env(SCHIO_POWER_DRIVER) [all_inputs]
set_load -pin_load $::env(SCHIO_POWER_LOAD_PF) [all_outputs]

# --------------------------------------------------------------------
# Workload activity
# --------------------------------------------------------------------

# The file names a pin as INSTANCE.PIN, with the backslashes of the database's names dropped.
set pin_of [dict create]
foreach pin [get_pins -hierarchical *] {
    set instance [string map {\\ {}} [get_full_name [$pin instance]]]
    dict set pin_of "$instance.[$pin port_name]" $pin
}
set port_of [dict create]
foreach port [get_ports *] {
    dict set port_of [string map {\\ {}} [get_full_name $port]] $port
}

# The file ends with a loop that applies its table when sourced. That block is skipped, and
# every line before it must be one activity entry.
set activity [open $activity_file]
set line_number 0
set applied 0
set driven_outputs 0
set unknown {}
set in_loop 0
while {[gets $activity line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    if {$in_loop} {
        if {[string match {set "::so::activity(*} $line]} {
            error "activity line $line_number follows the applying loop"
        }
        continue
    }
    if {[string match "foreach *" $line]} {
        set in_loop 1
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> quoted density duty]
            || ![string is double -strict $density] || ![string is double -strict $duty]
            || $density < 0 || $duty < 0 || $duty > 1} {
        error "activity line $line_number cannot be parsed: $line"
    }
    set name [subst -nocommands -novariables $quoted]

    # The file gives transitions per second, and the command takes them per ns.
    set density_ns [expr {$density * 1e-9}]
    if {[dict exists $pin_of $name]} {
        set_power_activity -pins [dict get $pin_of $name] -density $density_ns -duty $duty
        incr applied
    } elseif {[dict exists $port_of $name]} {
        set port [dict get $port_of $name]
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density_ns -duty $duty
            incr applied
        } else {
            incr driven_outputs
        }
    } else {
        lappend unknown $name
    }
}
close $activity
if {!$in_loop && $applied == 0} { error "no activity entries in $activity_file" }
puts "ACTIVITY $applied entries applied, $driven_outputs output ports left to their drivers, [llength $unknown] names not in the design"
if {[llength $unknown]} {
    error "activity names not in the design, first [lrange $unknown 0 4]"
}

# --------------------------------------------------------------------
# Masters
# --------------------------------------------------------------------

# One line a master: its LEF class, and buffer, inverter, register clock pin and other clock
# pins from Liberty.
set masters [open $out_dir/masters.tsv w]
puts $masters "master\ttype\tliberty\tbuffer\tinverter\tregister_clock\tclock_pins\tarea_um2"
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set register_clock [dict create]
foreach master [lsort -unique [lmap instance [[ord::get_db_block] getInsts] { [$instance getMaster] getName }]] {
    set view [[ord::get_db] findMaster $master]
    set type [$view getType]
    set area [expr {double([$view getWidth]) * [$view getHeight] / $dbu / $dbu}]
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
        puts $masters [join [list $master $type 0 0 0 "" "" $area] \t]
        continue
    }
    set clock_pin ""
    set clock_pins {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
            set clock_pin [get_property $port name]
        } elseif {[get_property $port is_clock]} {
            lappend clock_pins [get_property $port name]
        }
    }
    # The memories also have register clock pins, but they are macros, not registers.
    if {$clock_pin ne "" && $type ne "CORE"} {
        lappend clock_pins $clock_pin
        set clock_pin ""
    }
    if {$clock_pin ne ""} { dict set register_clock $master $clock_pin }
    puts $masters [join [list $master $type 1 [get_property $cell is_buffer] [get_property $cell is_inverter] \
        $clock_pin [join $clock_pins ,] $area] \t]
}
close $masters

# --------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------

set layout [open $out_dir/layout.tsv w]
set connections [open $out_dir/connections.tsv w]
puts $layout "instance\tmaster"
puts $connections "instance\tmaster\tpin\tdirection\tnet"
foreach instance [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    set master [[$instance getMaster] getName]
    puts $layout "$name\t$master"
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        puts $connections [join [list $name $master [[$iterm getMTerm] getName] [$iterm getIoType] \
            [string map {\\ {}} [$net getName]]] \t]
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    puts $connections [join [list [$bterm getName] PORT [$bterm getName] [$bterm getIoType] \
        [string map {\\ {}} [$net getName]]] \t]
}
close $connections
close $layout

# --------------------------------------------------------------------
# Register power, annotated and with the clock pin alone
# --------------------------------------------------------------------

set registers {}
foreach instance [sta::network_leaf_instances] {
    set master [get_property $instance ref_name]
    if {[dict exists $register_clock $master]} {
        lappend registers [list $instance [dict get $register_clock $master]]
    }
}
if {![llength $registers]} { error "no registers found" }

set annotated [dict create]
foreach entry $registers {
    set instance [lindex $entry 0]
    dict set annotated $instance [sta::instance_power $instance [sta::cmd_scene]]
}

# Every register pin but the clock stops toggling and keeps its duty, so that the second figure
# holds the clock pin's internal power at the workload's state probabilities. The duties are all
# read before the first change, because each change makes the next read propagate the activity
# through the whole design again.
set quiet_pins {}
foreach entry $registers {
    lassign $entry instance clock_pin
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin lib_pin_name] eq $clock_pin || [$pin is_pwr_gnd]} continue
        lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}

set table [open $out_dir/registers.tsv w]
puts $table "instance\tmaster\tclock_pin\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w\tclock_total_w"
foreach entry $registers {
    lassign $entry instance clock_pin
    set clock_only [sta::instance_power $instance [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] $clock_pin \
        {*}[dict get $annotated $instance] {*}$clock_only] \t]
}
close $table
puts "REGISTERS [llength $registers]"

} message]} {
    fail $message
}
puts "POWER GROUPS TIMER DONE"
