# --------------------------------------------------------------------
# flow_supply.tcl
# One flop off VDD and a floating VSS strap
# --------------------------------------------------------------------

set block [ord::get_db_block]

# The first placed flop loses its VDD pin's connection.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "Disconnected [$inst getName]/VDD"
        break
    }
}

# A short VSS strap on M7 is added between two straps, joined to nothing.
set strap ""
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
            set strap $sbox
            break
        }
    }
    if {$strap ne ""} break
}
set x [expr {[$strap xMax] + 2000}]
set y [$strap yMin]
set floating [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $floating [[ord::get_db_tech] findLayer M7] $x $y [expr {$x + 544}] [expr {$y + 5000}] STRIPE
puts "Added a floating VSS strap at ($x, $y)"
