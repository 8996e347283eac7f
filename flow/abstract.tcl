# --------------------------------------------------------------------
# abstract.tcl
# LEF abstract and pin order of the routed block
# --------------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/final.odb

set views_dir $::env(SCHIO_VIEWS)
file mkdir $views_dir

# --------------------------------------------------------------------
# Outline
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

# The L as two rectangles, the full-width south part and the west part under the notch
set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $notch_bottom] \
    [list [$die xMin] $notch_bottom $notch_left [$die yMax]]]

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# Each layer in use is blocked apart from the pins, which keeps the abstract small and leaves no
# gap for the top's router to enter.
write_abstract_lef -bloat_occupied_layers $views_dir/schio.lef

# The writer blocks the whole box, notch included, although the distributor is placed and routed
# there. Every obstruction is cut to the L, so the notch stays free for the top.
proc cut_to_outline {line} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        error "abstract: cannot cut the obstruction line '$line' to the outline"
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $::dbu)} }]
    set cut {}
    foreach part $::outline {
        set left   [expr {max([lindex $box 0], [lindex $part 0])}]
        set bottom [expr {max([lindex $box 1], [lindex $part 1])}]
        set right  [expr {min([lindex $box 2], [lindex $part 2])}]
        set top    [expr {min([lindex $box 3], [lindex $part 3])}]
        if {$left < $right && $bottom < $top} {
            set microns [lmap value [list $left $bottom $right $top] { expr {double($value) / $::dbu} }]
            lappend cut [format "%sRECT  %s ;" $indent [join [lmap value $microns { format %.10g $value }] " "]]
        }
    }
    return $cut
}

set handle [open $views_dir/schio.lef]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set cut_lines {}
set inside 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set inside 1
    } elseif {$inside && [string trim $line] eq "END"} {
        set inside 0
    }
    if {$inside && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
        lappend cut_lines {*}[cut_to_outline $line]
    } else {
        lappend cut_lines $line
    }
}
set handle [open $views_dir/schio.lef w]
puts $handle [join $cut_lines "\n"]
close $handle

# --------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------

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
