# --------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks before routing
# --------------------------------------------------------------------

set check_block [ord::get_db_block]
set check_failures {}

proc check_fail {text} {
    lappend ::check_failures $text
    puts "FLOW CHECK FAIL: $text"
}

# Boxes are lists {x1 y1 x2 y2} in database units.
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# --------------------------------------------------------------------
# Timing endpoints
# --------------------------------------------------------------------

# Scan inputs stay open until the chains are stitched after global placement. A pin without a
# net is therefore passed over, and every connected endpoint must be timed.
set setup_report $build_dir/reports/$check_stage.check_setup.rpt
file mkdir [file dirname $setup_report]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report

set handle [open $setup_report]
set heading ""
set open_endpoints 0
foreach line [split [read $handle] \n] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
        if {![string match "*unconstrained endpoint*" $heading]} { check_fail "timing: $heading" }
        continue
    }
    if {![string match "*unconstrained endpoint*" $heading] || ![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    if {[regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} {
        set inst [$check_block findInst $inst_name]
        if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} continue
    }
    incr open_endpoints
    if {$open_endpoints <= 10} { puts "  unconstrained endpoint $endpoint" }
}
close $handle
if {$open_endpoints} { check_fail "timing: $open_endpoints unconstrained endpoints" }

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

# The core is the L-shaped die less the margin. Its notch corner is the die vertex that lies
# inside the bounding box.
set die [$check_block getDieArea]
set core [$check_block getCoreArea]
set margin [expr {[$core xMin] - [$die xMin]}]
foreach point [[$check_block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch [list [expr {$x - $margin}] [expr {$y - $margin}] [$die xMax] [$die yMax]]
    }
}
if {![info exists notch]} { check_fail "outline: the die has no notch" }

set site [[lindex [$check_block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set macros [lmap inst [$check_block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $macros] != 14} { check_fail "macros: [llength $macros] instead of 14" }
foreach inst $macros {
    set name [$inst getName]
    set box [box_of $inst]
    lassign $box x1 y1 x2 y2
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        check_fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        check_fail "macros: $name is in [$inst getOrient], its pins are not on a vertical edge"
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]
        || ([info exists notch] && [boxes_overlap $box $notch])} {
        check_fail "macros: $name at ($x1, $y1) lies outside the L-shaped core"
    }
    if {($x1 - [$core xMin]) % $site_width || ($y1 - [$core yMin]) % $row_height} {
        check_fail "macros: $name at ($x1, $y1) is off the site and row grid"
    }
    foreach other $macros {
        if {[string compare $name [$other getName]] < 0 && [boxes_overlap $box [box_of $other]]} {
            check_fail "macros: $name overlaps [$other getName]"
        }
    }
}

# Overlaps of placed cells with each other and with the macros, once the cells are placed.
if {$check_stage ne "floorplan" && [catch {check_placement -verbose} message]} {
    check_fail "placement: $message"
}

# --------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------

# Every shape of each rail must reach the M9 pins, and every supply pin must be on its rail.
set grid_options [expr {$check_stage eq "floorplan" ? "-floorplanning" : ""}]
foreach {net_name signal_type} {VDD POWER VSS GROUND} {
    if {[catch {check_power_grid -net $net_name {*}$grid_options} message] || !$message} {
        check_fail "supply: grid of $net_name is not connected ($message)"
    }
    set open_pins 0
    foreach inst [$check_block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne $signal_type} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $net_name} {
                incr open_pins
                if {$open_pins <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $net_name" }
            }
        }
    }
    if {$open_pins} { check_fail "supply: $open_pins $signal_type pins are not on $net_name" }
}

# --------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------

if {[llength $check_failures]} {
    error "flow checks: [llength $check_failures] failed"
}
puts "flow checks: endpoints, macros and supplies pass"
