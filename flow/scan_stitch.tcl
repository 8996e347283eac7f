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

# Scan elements: {domain x y scan_input output}; an async reset flop scans through its mux.
set elements {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        set scan_input [$inst findITerm SI]
    } elseif {[string match DFFASRHQN* $master_name]} {
        set scan_input [[$block findInst "[$inst getName]_scan_mux"] findITerm B1]
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    lappend elements [list [clock_root [$inst findITerm CLK]] [expr {$x / $dbu}] [expr {$y / $dbu}] \
                          $scan_input [$inst findITerm QN]]
}

# Serpentine order over horizontal bands, front-end registers first.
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
set frontend [lmap e $elements { expr {[lindex $e 0] eq "fe_clk" ? $e : [continue]} }]
set core     [lmap e $elements { expr {[lindex $e 0] ne "fe_clk" ? $e : [continue]} }]
set ordered  [concat [serpentine $frontend] [serpentine $core]]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Chains differ by at most one element. A lockup latch on fe_clk follows the last front-end register.
set total [llength $ordered]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set previous_domain ""
    foreach element $members {
        lassign $element domain x y scan_input output
        if {$previous_domain eq "fe_clk" && $domain ne "fe_clk"} {
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$chain"]
            $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$block findBTerm fe_clk] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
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
    puts "Scan chain $chain: $length elements"
}
