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
