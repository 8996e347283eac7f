# --------------------------------------------------------------------
# scan_insert.tcl
# Swap registers to scan flops before placement
# --------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Plain DFFHQNxN becomes SDFHxN of the same threshold; both store the complement at QN, so
# nothing else changes. Async reset flops have no scan twin and get an AO22 mux in front.
set swapped 0
set muxed 0
set scan_disable ""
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
    } elseif {[string match DFFASRHQN* $master_name]} {
        if {$scan_disable eq ""} {
            set scan_disable [odb::dbNet_create $block scan_en_n]
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] scan_en_inverter]
            [$inverter findITerm A] connect $scan_enable_net
            [$inverter findITerm Y] connect $scan_disable
        }
        set data [$inst findITerm D]
        set functional [$data getNet]
        set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] "[$inst getName]_scan_mux"]
        set muxed_net [odb::dbNet_create $block "[$inst getName]_scan_d"]
        [$mux findITerm A1] connect $functional
        [$mux findITerm A2] connect $scan_disable
        [$mux findITerm B2] connect $scan_enable_net
        [$mux findITerm Y] connect $muxed_net
        $data disconnect
        $data connect $muxed_net
        incr muxed
    }
}
puts "Scan insertion: $swapped flops swapped, $muxed async reset flops muxed"
