# --------------------------------------------------------------------
# flow_macros.tcl
# Three illegal macros on the placed database
# --------------------------------------------------------------------

# One posterior RAM is moved onto its neighbour, one check-record RAM into the notch, and one
# variable-to-check RAM off the site grid by 10 nm.
set block [ord::get_db_block]
proc move_macro {name x y} {
    set inst [$::block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
puts "Macros: $macros"

set posteriors [lsearch -all -inline -glob $macros *post*]
lassign [[$block findInst [lindex $posteriors 1]] getLocation] x y
move_macro [lindex $posteriors 0] [expr {$x + 1080}] $y

set die [$block getDieArea]
move_macro [lindex [lsearch -all -inline -glob $macros *check*] 0] [expr {[$die xMax] - 40000}] [expr {[$die yMax] - 40000}]

set v2c [lindex [lsearch -all -inline -glob $macros *v2c*] 0]
lassign [[$block findInst $v2c] getLocation] x y
move_macro $v2c [expr {$x - 10}] $y
