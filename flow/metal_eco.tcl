# --------------------------------------------------------------------
# metal_eco.tcl
# Wire the revision's patch onto spare cells
# --------------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/base.odb
set ::clock_tree_built 1
load_constraints
apply_routing_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# patch_gates: {name master {pin source ...} output}, patch_pins: {instance pin source before}. A
# source is {pin INSTANCE PIN}, the net on that base pin, or {gate NAME}, a patch gate's output.
# A moved pin must still be on the net of its source before, or the patch belongs to another base.
source $::env(SCHIO_METAL_PATCH)

# --------------------------------------------------------------------
# Spare assignment
# --------------------------------------------------------------------

proc iterm_of {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} {
        error "patch: no instance $instance in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $instance has no pin $pin"
    }
    return $iterm
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Each gate goes to the nearest free spare of its master, seen from the mean place of the base
# pins that it reads and drives, with the patch's own gates taken in the order given. The XOR2
# and XNOR2 spares are too weak for a wire beyond their island, so such a gate goes to an island
# that also holds free spares for every patch gate that it drives, and those go there with it.
set xor_loads [dict create]
set readers [dict create]
foreach gate $patch_gates {
    lassign $gate name master inputs output
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "gate"} {
            dict lappend readers [lindex $source 1] [list $name $master]
        }
    }
}
foreach gate $patch_gates {
    lassign $gate name master inputs output
    if {![regexp {^X(N)?OR} $master]} continue
    foreach entry $patch_pins {
        if {[lindex $entry 2] eq [list gate $name]} {
            error "patch: $master gate $name drives base pin [lindex $entry 0]/[lindex $entry 1] outside its island"
        }
    }
    dict set xor_loads $name [expr {[dict exists $readers $name] ? [dict get $readers $name] : {}}]
}

proc island_of {inst} {
    regsub {_c[0-9]+$} [$inst getName] {} island
    return $island
}

# free_spare MASTER ISLAND X Y: the nearest free spare of a master, in one island or in any
proc free_spare {master island x y} {
    set best NULL
    set best_distance Inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_i* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        if {[dict exists $::used [$inst getName]]} continue
        if {$island ne "" && [island_of $inst] ne $island} continue
        lassign [centre_of $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}

set used [dict create]
set gate_inst [dict create]
set anchors [dict create]
foreach entry $patch_pins {
    lassign $entry instance pin source before
    if {[lindex $source 0] eq "gate"} {
        dict lappend anchors [lindex $source 1] [centre_of [[iterm_of $instance $pin] getInst]]
    }
}
foreach gate $patch_gates {
    lassign $gate name master inputs output
    if {[dict exists $gate_inst $name]} continue
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "pin"} {
            dict lappend anchors $name [centre_of [[iterm_of {*}[lrange $source 1 2]] getInst]]
        } elseif {[lindex $source 0] eq "gate" && [dict exists $gate_inst [lindex $source 1]]} {
            dict lappend anchors $name [centre_of [dict get $gate_inst [lindex $source 1]]]
        }
    }
    if {![dict exists $anchors $name]} {
        error "patch: gate $name reads and drives no base pin"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point [dict get $anchors $name] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength [dict get $anchors $name]]
    set anchor_x [expr {$sum_x / $count}]
    set anchor_y [expr {$sum_y / $count}]

    if {![dict exists $xor_loads $name]} {
        lassign [free_spare $master "" $anchor_x $anchor_y] best best_distance
    } else {
        # The nearest XOR spare whose island can also take the gates that it drives
        set best NULL
        set best_distance Inf
        foreach inst [$block getInsts] {
            if {![string match spare_i* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
            if {[dict exists $used [$inst getName]]} continue
            set needed [dict create]
            foreach load [dict get $xor_loads $name] {
                dict incr needed [lindex $load 1]
            }
            set fits 1
            dict for {load_master count} $needed {
                set free 0
                foreach other [$block getInsts] {
                    if {[island_of $other] eq [island_of $inst] && [[$other getMaster] getName] eq $load_master
                            && ![dict exists $used [$other getName]] && [string match spare_i* [$other getName]]} {
                        incr free
                    }
                }
                if {$free < $count} { set fits 0 }
            }
            if {!$fits} continue
            lassign [centre_of $inst] x y
            set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        error "patch: no free spare $master for $name"
    }
    dict set used [$best getName] $name
    dict set gate_inst $name $best
    puts [format "Patch: %-8s %-22s on %s, %.1f um from its pins" $name $master [$best getName] [expr {$best_distance / $dbu}]]

    if {[dict exists $xor_loads $name]} {
        lassign [centre_of $best] x y
        foreach load [dict get $xor_loads $name] {
            lassign $load load_name load_master
            if {[dict exists $gate_inst $load_name]} {
                error "patch: $load_name, driven by $name, was placed before it"
            }
            lassign [free_spare $load_master [island_of $best] $x $y] spare distance
            dict set used [$spare getName] $load_name
            dict set gate_inst $load_name $spare
            puts [format "Patch: %-8s %-22s on %s, beside its driver %s" $load_name $load_master [$spare getName] $name]
        }
    }
}

# --------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------

set dirty [dict create]
proc mark_dirty {net} {
    if {$net ne "NULL"} {
        dict set ::dirty [$net getName] $net
    }
}

# The spares that the patch takes, and their islands' zero nets, are freed from dont_touch.
dict for {name inst} $gate_inst {
    unset_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_i*_zero [$net getName]]} {
            unset_dont_touch [get_nets [$net getName]]
        }
    }
}

# The nets on base pins and the spares' tie nets are taken before any pin moves.
set gate_net [dict create]
foreach gate $patch_gates {
    lassign $gate name master inputs output
    set net [odb::dbNet_create $block $name]
    dict set gate_net $name $net
    [[dict get $gate_inst $name] findITerm $output] connect $net
    mark_dirty $net
}

proc source_net {source} {
    switch -- [lindex $source 0] {
        pin {
            set net [[iterm_of {*}[lrange $source 1 2]] getNet]
            if {$net eq "NULL"} {
                error "patch: base pin [join [lrange $source 1 2] /] is on no net"
            }
            return $net
        }
        gate {
            return [dict get $::gate_net [lindex $source 1]]
        }
    }
    error "patch: unknown source $source"
}

set connections {}
foreach gate $patch_gates {
    lassign $gate name master inputs output
    foreach {pin source} $inputs {
        lappend connections [[dict get $gate_inst $name] findITerm $pin] [source_net $source]
    }
}
foreach entry $patch_pins {
    lassign $entry instance pin source before
    set iterm [iterm_of $instance $pin]
    if {[$iterm getNet] ne [source_net $before]} {
        error "patch: $instance/$pin is not on the net of [join [lrange $before 1 2] /] in this base"
    }
    lappend connections $iterm [source_net $source]
}

foreach {iterm net} $connections {
    mark_dirty [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    mark_dirty $net
}

# --------------------------------------------------------------------
# Nets to reroute
# --------------------------------------------------------------------

# Only the patch's nets lose their wires. The layers that they used in the base are checked
# against the held layers before routing.
dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set used_file [open $build_dir/used_spares.txt w]
dict for {name inst} $gate_inst {
    puts $used_file "[$inst getName] $name [[$inst getMaster] getName]"
}
close $used_file

set nets_file [open $build_dir/patch_nets.txt w]
puts $nets_file [join [lsort [dict keys $dirty]] \n]
close $nets_file
puts "Patch: [llength $patch_gates] spare cells used, [dict size $dirty] nets to route"

write_db  $build_dir/patched.odb
write_def $build_dir/patched.def
