# --------------------------------------------------------------------
# scan_stitch.tcl
# Stitch 16 balanced chains by location
# --------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count 16
set band_height 10.0
set dbu [$db getDbuPerMicron]

# Clock root of a register: through clock gates and buffers back to a port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {[$net getBTerms] eq ""} {
        set driver [lindex [lmap t [$net getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Scan elements: {domain x y scan_input output name}
set elements {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [$inst findITerm SI]
    lassign [$inst getLocation] x y
    lappend elements [list [clock_root [$inst findITerm CLK]] [expr {$x / $dbu}] [expr {$y / $dbu}] \
                          $scan_input [$inst findITerm QN] [$inst getName]]
}

# Serpentine order over horizontal bands.
proc serpentine {items} {
    set ordered {}
    set bands [dict create]
    foreach item $items { dict lappend bands [expr {int([lindex $item 2] / $::band_height)}] $item }
    foreach band [lsort -integer [dict keys $bands]] {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -real $direction -index 1 [dict get $bands $band]]
    }
    return $ordered
}

# A synchronizer's first stage is followed in its chain by its own second stage, so that its output
# feeds nothing but the next stage, and no chain ends on it. The stages are found by the register
# names of schio_sync (stage, out).
proc base_name {element} {
    regsub {\$.*$} [lindex $element 5] "" base
    return $base
}

proc first_stage_partners {element} {
    if {![regexp {^(.*)\.stage((\\?\[[0-9]+\\?\])?)$} [base_name $element] -> prefix index]} { return {} }
    list "$prefix.out$index"
}

proc glue_synchronizers {ordered} {
    set by_name [dict create]
    foreach element $ordered { dict set by_name [base_name $element] $element }
    set partner_of [dict create]
    set seconds [dict create]
    foreach element $ordered {
        foreach candidate [first_stage_partners $element] {
            if {[dict exists $by_name $candidate]} {
                dict set partner_of [base_name $element] [dict get $by_name $candidate]
                dict set seconds $candidate 1
                break
            }
        }
    }
    set glued {}
    foreach element $ordered {
        set base [base_name $element]
        if {[dict exists $seconds $base]} continue
        lappend glued $element
        if {[dict exists $partner_of $base]} { lappend glued [dict get $partner_of $base] }
    }
    return [list $glued [dict keys $partner_of] [dict keys $seconds]]
}

# Front-end registers head the chains. Where they outnumber one chain, they also fill the head of
# the next, and each chain that turns from fe_clk to clk gets a lockup latch at the turn.
set frontend [lmap e $elements { expr {[lindex $e 0] eq "fe_clk" ? $e : [continue]} }]
set core     [lmap e $elements { expr {[lindex $e 0] ne "fe_clk" ? $e : [continue]} }]
lassign [glue_synchronizers [concat [serpentine $frontend] [serpentine $core]]] ordered first_stages second_stages
puts "Scan chains: [llength $first_stages] synchronizer first stages followed by their second stage"

# Chains differ by at most one element. A cut that would end a chain on a first stage is moved by
# taking the element before the pair to the head of the next chain.
set total [llength $ordered]
set bounds {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set last [expr {$start + $length - 1}]
    if {[base_name [lindex $ordered $last]] in $first_stages} {
        set before [lindex $ordered [expr {$last - 1}]]
        if {[base_name $before] in [concat $first_stages $second_stages] || [lindex $before 0] ne [lindex $ordered $last 0]} {
            error "scan chain $chain: cannot move the cut off first stage [lindex $ordered $last 5]"
        }
        set ordered [lreplace $ordered [expr {$last - 1}] [expr {$last + 1}] \
                         [lindex $ordered $last] [lindex $ordered [expr {$last + 1}]] $before]
    }
    lappend bounds $start $length
    incr start $length
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %-7s %-9s %-7s %s" chain length frontend lockup "head ... tail"]

set chain 0
foreach {start length} $bounds {
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set previous_domain ""
    set lockups 0
    set frontend_count 0
    foreach element $members {
        lassign $element domain x y scan_input output
        if {$domain eq "fe_clk"} { incr frontend_count }
        if {$previous_domain eq "fe_clk" && $domain ne "fe_clk"} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
            $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$block findBTerm fe_clk] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            incr lockups
        }
        $scan_input connect $previous
        set previous [net_of $output]
        set previous_domain $domain
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts $report [format "%-5d %-7d %-9d %-7d %s ... %s" $chain $length $frontend_count $lockups \
                      [lindex $members 0 5] [lindex $members end 5]]
    puts "Scan chain $chain: $length elements, $frontend_count on fe_clk, $lockups lockup latch"
    incr chain
}
close $report
