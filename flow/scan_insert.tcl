# --------------------------------------------------------------------
# scan_insert.tcl
# Swap registers to scan flops before placement
# --------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Plain DFFHQNxN becomes SDFHxN of the same threshold. Both store the complement at QN, so
# nothing else changes. Any other flop would leave the scan incomplete.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_enable_net
        incr swapped
    } elseif {[string match DFF* $master_name]} {
        error "scan insertion: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "Scan insertion: $swapped flops swapped"

# Clock gates that synthesis inferred come with their test enable tied low. They are put on
# scan_en, so that the registers behind them are clocked while the chains shift. A tie cell left
# without loads goes too.
set regated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable_net} continue
    set tie ""
    if {$net ne "NULL"} {
        set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
        if {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
            set tie [lindex $drivers 0]
        }
    }
    if {$tie eq ""} {
        error "scan insertion: clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    incr regated
}
puts "Scan insertion: $regated clock gates put on scan_en"
