# --------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains ordered again by clock leaf
# --------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 16
set band_height 10.0

# --------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------

# Repair may also put a clock inverter on a chain's data net.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]
}

proc is_lockup {inst} {
    string match scan_lockup_* [$inst getName]
}

proc scan_input_of {inst} {
    $inst findITerm [expr {[is_lockup $inst] ? "D" : "SI"}]
}

proc scan_output_of {inst} {
    $inst findITerm [expr {[is_lockup $inst] ? "Q" : "QN"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - ([driver_of $net] ne "") + [llength [$net getBTerms]]}
}

# Input pins fed by a net, looking through repeaters
proc loads_through {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend loads $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[loads_through [$output getNet]]
            }
        }
    }
    return $loads
}

# Clock root of a register, through clock gates and buffers back to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set cell [[driver_of $net] getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Walks back from a scan_out port over repeaters to the tail's output. Returns the pin nearest
# the tail that serves the port alone and sees the tail's own polarity, and whether the tail
# was reached with that polarity.
proc walk_to_port {port tail} {
    set sink $port
    set net [$port getNet]
    set inverted 0
    set alone 1
    while {$net ne "NULL" && [driver_of $net] ne ""} {
        set driver [[driver_of $net] getInst]
        if {$driver eq $tail} {
            return [list $sink [expr {!$inverted}]]
        }
        if {![is_repeater $driver]} break
        set alone [expr {$alone && [load_count $net] == 1}]
        if {[regexp {^(INV|CKINVDC)} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set input [$driver findITerm A]
        if {$alone && !$inverted} {
            set sink $input
        }
        set net [$input getNet]
    }
    return [list $sink 0]
}

# --------------------------------------------------------------------
# Chains as stitched
# --------------------------------------------------------------------

# Each chain is traced from its scan_in port through repeaters to its scan_out port.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        set steps [lmap load [loads_through $net] {
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            expr {($pin eq "SI" || ($pin eq "D" && [is_lockup $inst])) ? $load : [continue]}
        }]
        if {![llength $steps]} break
        if {[llength $steps] > 1} {
            error "scan chain $chain: [llength $steps] scan inputs on one link after [llength $members] elements"
        }
        set inst [[lindex $steps 0] getInst]
        lappend members $inst
        set net [[scan_output_of $inst] getNet]
    }
    if {![llength $members]} {
        error "scan chain $chain: no scan flop after scan_in\[$chain\]"
    }

    set tail [lindex $members end]
    set sink [$block findBTerm "scan_out\[$chain\]"]
    lassign [walk_to_port $sink $tail] sink reached
    if {!$reached} {
        error "scan chain $chain: scan_out\[$chain\] is not reached from [$tail getName] through repeaters"
    }
    lappend chains [dict create members $members head_net [[scan_input_of [lindex $members 0]] getNet] sink $sink tail $tail]
}

# --------------------------------------------------------------------
# Scan elements
# --------------------------------------------------------------------

# Elements: {domain x y leaf inst}, with the leaf named by the net at the clock pin
set elements {}
set old_before [dict create]
set lockups [dict create]
set chain 0
foreach entry $chains {
    set previous head
    foreach inst [dict get $entry members] {
        if {[is_lockup $inst]} {
            dict set lockups $chain $inst
        } else {
            set clock [$inst findITerm CLK]
            lassign [$inst getLocation] x y
            lappend elements [list [clock_root $clock] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                                  [[$clock getNet] getName] $inst]
        }
        dict set old_before $inst $previous
        set previous $inst
    }
    incr chain
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $elements]} {
    error "scan chains hold [llength $elements] of $scan_flops scan flops"
}

# --------------------------------------------------------------------
# Order by clock leaf
# --------------------------------------------------------------------

# Leaves follow a serpentine over their centroids, and the registers of a leaf follow one
# another from the one nearest the last register placed.
proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc leaf_order {items x y} {
    set leaves [dict create]
    foreach item $items { dict lappend leaves [lindex $item 3] $item }
    set centroids {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $members {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        lappend centroids [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    set bands [dict create]
    foreach centroid $centroids { dict lappend bands [expr {int([lindex $centroid 2] / $::band_height)}] $centroid }
    set ordered {}
    foreach band [lsort -integer [dict keys $bands]] {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach centroid [lsort -real $direction -index 1 [dict get $bands $band]] {
            set left [dict get $leaves [lindex $centroid 0]]
            while {[llength $left]} {
                set nearest 0
                set best Inf
                set index 0
                foreach item $left {
                    set span [distance $x $y [lindex $item 1] [lindex $item 2]]
                    if {$span < $best} {
                        set best $span
                        set nearest $index
                    }
                    incr index
                }
                set item [lindex $left $nearest]
                set left [lreplace $left $nearest $nearest]
                lappend ordered $item
                lassign $item -> x y
            }
        }
    }
    return $ordered
}

# A synchronizer's first stage is followed by its own second stage, found by the register
# names of schio_sync (stage, out).
proc base_name {item} {
    regsub {\$.*$} [[lindex $item 4] getName] "" base
    return $base
}

proc second_stage_name {item} {
    if {![regexp {^(.*)\.stage((\\?\[[0-9]+\\?\])?)$} [base_name $item] -> prefix index]} { return "" }
    return "$prefix.out$index"
}

proc glue_synchronizers {ordered} {
    set by_name [dict create]
    foreach item $ordered { dict set by_name [base_name $item] $item }
    set partner_of [dict create]
    foreach item $ordered {
        set second [second_stage_name $item]
        if {$second ne "" && [dict exists $by_name $second]} {
            dict set partner_of [base_name $item] [dict get $by_name $second]
        }
    }
    set seconds [lmap item [dict values $partner_of] { base_name $item }]
    set glued {}
    foreach item $ordered {
        if {[base_name $item] in $seconds} continue
        lappend glued $item
        if {[dict exists $partner_of [base_name $item]]} { lappend glued [dict get $partner_of [base_name $item]] }
    }
    return [list $glued [dict keys $partner_of] $seconds]
}

# Front-end registers head the chains as before. Their order starts at scan_in[0], and the core
# registers start at the lockup latch of the turn.
set port_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set port_x [$port_box xMin]
set port_y [$port_box yMin]
set frontend [lmap e $elements { expr {[lindex $e 0] eq "fe_clk" ? $e : [continue]} }]
set core     [lmap e $elements { expr {[lindex $e 0] ne "fe_clk" ? $e : [continue]} }]
set core_x $port_x
set core_y $port_y
if {[dict size $lockups]} {
    lassign [[lindex [dict values $lockups] 0] getLocation] core_x core_y
}
set ordered [concat [leaf_order $frontend [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]] \
                    [leaf_order $core [expr {double($core_x) / $dbu}] [expr {double($core_y) / $dbu}]]]
lassign [glue_synchronizers $ordered] ordered first_stages second_stages

# --------------------------------------------------------------------
# Chains cut again
# --------------------------------------------------------------------

# Every chain keeps its length. A cut that would end a chain on a first stage is moved as in
# the first stitch, by taking the element before the pair to the head of the next chain.
set lengths [lmap entry $chains { llength [lmap inst [dict get $entry members] { expr {[is_lockup $inst] ? [continue] : $inst} }] }]
set start 0
set bounds {}
foreach length $lengths {
    set last [expr {$start + $length - 1}]
    if {[base_name [lindex $ordered $last]] in $first_stages} {
        set before [lindex $ordered [expr {$last - 1}]]
        if {[base_name $before] in [concat $first_stages $second_stages] || [lindex $before 0] ne [lindex $ordered $last 0]} {
            error "scan restitch: cannot move the cut off first stage [base_name [lindex $ordered $last]]"
        }
        set ordered [lreplace $ordered [expr {$last - 1}] [expr {$last + 1}] \
                         [lindex $ordered $last] [lindex $ordered [expr {$last + 1}]] $before]
    }
    lappend bounds $start $length
    incr start $length
}

# --------------------------------------------------------------------
# Links rewired
# --------------------------------------------------------------------

# A link whose two ends stay neighbours keeps its wiring. Every other scan input is moved to
# the output net of its new predecessor, and a repeater left without loads is removed.
proc output_net {inst} {
    [scan_output_of $inst] getNet
}

set released {}
set chains_new [dict create]
set moved 0
set chain 0
set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/scan_restitch.rpt w]
puts $report [format "%-5s %-7s %-9s %-7s %-11s %-11s %s" chain length frontend lockup "same leaf" "same before" "head ... tail"]
foreach {start length} $bounds entry $chains {
    set items [lrange $ordered $start [expr {$start + $length - 1}]]
    set sequence {}
    set previous_domain ""
    set frontend_count 0
    foreach item $items {
        if {$previous_domain eq "fe_clk" && [lindex $item 0] ne "fe_clk"} {
            if {![dict exists $lockups $chain]} {
                error "scan chain $chain turns from fe_clk to clk but had no lockup latch"
            }
            lappend sequence [dict get $lockups $chain]
        }
        if {[lindex $item 0] eq "fe_clk"} { incr frontend_count }
        lappend sequence [lindex $item 4]
        set previous_domain [lindex $item 0]
    }
    if {[dict exists $lockups $chain] && [dict get $lockups $chain] ni $sequence} {
        error "scan chain $chain had a lockup latch but no longer turns from fe_clk to clk"
    }

    set previous head
    foreach inst $sequence {
        if {[dict get $old_before $inst] ne $previous} {
            set input [scan_input_of $inst]
            lappend released [$input getNet]
            $input disconnect
            $input connect [expr {$previous eq "head" ? [dict get $entry head_net] : [output_net $previous]}]
            incr moved
        }
        set previous $inst
    }
    set sink [dict get $entry sink]
    if {$previous ne [dict get $entry tail]} {
        lappend released [$sink getNet]
        $sink disconnect
        $sink connect [output_net $previous]
        incr moved
    }

    set same_leaf 0
    set same_before 0
    foreach this [lrange $items 0 end-1] next [lrange $items 1 end] {
        if {[lindex $this 3] eq [lindex $next 3]} { incr same_leaf }
    }
    foreach inst [dict get $entry members] next [lrange [dict get $entry members] 1 end] {
        if {$next ne "" && ![is_lockup $inst] && ![is_lockup $next]
                && [[[$inst findITerm CLK] getNet] getName] eq [[[$next findITerm CLK] getNet] getName]} {
            incr same_before
        }
    }
    set lockup_count [expr {[dict exists $lockups $chain] ? 1 : 0}]
    puts $report [format "%-5d %-7d %-9d %-7d %-11d %-11d %s ... %s" $chain $length $frontend_count $lockup_count \
                      $same_leaf $same_before [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
    dict set chains_new $chain $sequence
    incr chain
}
close $report

set removed 0
set destroyed [dict create]
while {[llength $released]} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {$net eq "NULL" || [dict exists $destroyed $net] || [load_count $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
    lappend released $input_net
}

# --------------------------------------------------------------------
# Check
# --------------------------------------------------------------------

# The chains are traced again from their ports and must hold the planned sequence.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced {}
    while 1 {
        set steps [lmap load [loads_through $net] {
            set pin [[$load getMTerm] getName]
            expr {($pin eq "SI" || ($pin eq "D" && [is_lockup [$load getInst]])) ? $load : [continue]}
        }]
        if {[llength $steps] != 1} break
        lappend traced [[lindex $steps 0] getInst]
        set net [[scan_output_of [lindex $traced end]] getNet]
    }
    if {$traced ne [dict get $chains_new $chain]} {
        error "scan chain $chain: traced [llength $traced] elements against [llength [dict get $chains_new $chain]] planned"
    }
    lassign [walk_to_port [$block findBTerm "scan_out\[$chain\]"] [lindex $traced end]] sink reached
    if {!$reached} {
        error "scan chain $chain does not end on scan_out\[$chain\]"
    }
}

puts "Scan restitch: $moved links moved, $removed repeaters removed, [llength $first_stages] synchronizer pairs kept"
