# --------------------------------------------------------------------
# abstract.tcl
# LEF abstract and pin order of the routed block
# --------------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/final.odb

set views_dir $::env(SCHIO_VIEWS)
file mkdir $views_dir

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# Each layer in use is blocked over the whole die apart from the pins, which keeps the abstract
# small and leaves no gap for the top's router to enter.
write_abstract_lef -bloat_occupied_layers $views_dir/schio.lef

# --------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_left $x
        set notch_bottom $y
    }
}

# Edges are named as the floorplan names them; the notch's two inner edges face west and south.
proc pin_edge {x y} {
    set die $::die
    if {$x == [$die xMin]} { return west }
    if {$y == [$die yMin]} { return south }
    if {$x == [$die xMax]} { return east }
    if {$y == [$die yMax]} { return north }
    if {abs($x - $::notch_left) <= $::dbu && $y >= $::notch_bottom} { return notch_west }
    if {abs($y - $::notch_bottom) <= $::dbu && $x >= $::notch_left} { return notch_south }
    return inside
}

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            # A pin ends on the die edge or a short gap inside it, so its outer end names the edge.
            set edge [pin_edge [$box xMin] [$box yMin]]
            if {$edge eq "inside"} { set edge [pin_edge [$box xMax] [$box yMax]] }
            if {$edge eq "inside"} { set edge [pin_edge [expr {[$box xMax] + 2 * $dbu}] $y] }
            set along [expr {$edge in {west east notch_west} ? $y : $x}]
            lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
                              [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

set csv [open $views_dir/schio_pins.csv w]
puts $csv "name,direction,layer,edge,x_um,y_um"
foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge along name direction layer x y
    puts $csv [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $edge $x $y]
}
close $csv
puts "Pin order: [llength $rows] pins in $views_dir/schio_pins.csv"
