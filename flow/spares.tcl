# --------------------------------------------------------------------
# spares.tcl
# Spare cell islands after placement
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set island_count $::env(SCHIO_SPARE_ISLANDS)
set reach_um     $::env(SCHIO_SPARE_REACH_UM)
set mix {}
foreach entry $::env(SCHIO_SPARE_MIX) {
    lassign [split $entry :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend mix $master $count
}

# --------------------------------------------------------------------
# Logic density
# --------------------------------------------------------------------

# A patch changes gates and registers. Buffers and inverters only carry a net between them, and
# repair adds more of them later, so they neither place nor bind the islands.
proc logic_cell {master} {
    expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|BUF|HB|INV)} [$master getName]]}
}

# Cells are counted in bins of 5 um, and the islands are the bins' weighted k-means centres,
# so that they follow the logic's density.
set bin [expr {5.0 * $dbu}]
set bins [dict create]
set logic_cells {}
foreach inst [$block getInsts] {
    if {![logic_cell [$inst getMaster]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend logic_cells [list $x $y]
    dict incr bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
}
set points {}
dict for {key weight} $bins {
    lassign $key i j
    lappend points [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] $weight]
}
set points [lsort -real -index 0 [lsort -real -index 1 $points]]

# Start from the densest bin, then take the point farthest from every chosen centre.
set centres [list [lrange [lindex [lsort -integer -decreasing -index 2 $points] 0] 0 1]]
while {[llength $centres] < $island_count} {
    set best_point {}
    set best_distance -1
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $best_distance} {
            set best_distance $nearest
            set best_point [list $x $y]
        }
    }
    lappend centres $best_point
}

for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat $island_count {0.0 0.0 0}]
    foreach point $points {
        lassign $point x y weight
        set nearest Inf
        set owner 0
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
            if {$distance < $nearest} {
                set nearest $distance
                set owner $index
            }
            incr index
        }
        lassign [lindex $sums $owner] sx sy sw
        lset sums $owner [list [expr {$sx + $x * $weight}] [expr {$sy + $y * $weight}] [expr {$sw + $weight}]]
    }
    set moved 0.0
    set updated {}
    foreach centre $centres sum $sums {
        lassign $sum sx sy sw
        if {$sw == 0} {
            lappend updated $centre
            continue
        }
        set next [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
        set moved [expr {max($moved, abs([lindex $next 0] - [lindex $centre 0]) + abs([lindex $next 1] - [lindex $centre 1]))}]
        lappend updated $next
    }
    set centres $updated
    if {$moved < 0.1 * $dbu} break
}
puts "Spares: $island_count island centres after [expr {$round + 1}] rounds of k-means over [llength $points] bins"

# --------------------------------------------------------------------
# Coverage of the rows
# --------------------------------------------------------------------

# Density alone can leave logic at the edges beyond the reach. Islands are therefore added at the
# logic bin farthest from every island until each lies within the reach, less the bin's own
# extent (5 um) and 1 um for legalization. Islands keep out of the SRAMs' pin bands, where logic
# cells may not stand (flow/setup.tcl), so each centre goes to the nearest row bin that lies
# clear of them.
set row_bins {}
set die [$block getDieArea]
for {set i 0} {$i * $bin < [$die xMax]} {incr i} {
    for {set j 0} {$j * $bin < [$die yMax]} {incr j} {
        set x [expr {($i + 0.5) * $bin}]
        set y [expr {($j + 0.5) * $bin}]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                lappend row_bins [list $x $y]
                break
            }
        }
    }
}

proc farthest_bin {bins centres} {
    set worst {}
    set worst_distance -1
    foreach point $bins {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst $point
        }
    }
    list $worst $worst_distance
}

set band_width [expr {$pin_band_width * $dbu}]
set bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        lappend bands [list [expr {[$box xMin] - $band_width}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $band_width}] [$box yMax]]
    }
}
set free_bins {}
foreach point $row_bins {
    lassign $point x y
    set inside 0
    foreach band $bands {
        lassign $band x1 y1 x2 y2
        if {$x + $bin > $x1 && $x - $bin < $x2 && $y + $bin > $y1 && $y - $bin < $y2} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend free_bins $point
    }
}

proc nearest_free {point} {
    lassign $point x y
    set best {}
    set best_distance Inf
    foreach free $::free_bins {
        lassign $free fx fy
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $best_distance} {
            set best $free
            set best_distance $distance
        }
    }
    return $best
}

set centres [lmap centre $centres { nearest_free $centre }]
set coverage_limit [expr {($reach_um - 6.0) * $dbu}]
set density_islands $island_count
while 1 {
    lassign [farthest_bin $points $centres] point distance
    if {$distance <= $coverage_limit} break
    set free [nearest_free $point]
    if {[lsearch -exact $centres $free] >= 0} {
        error "spares: the logic bin at $point cannot be covered from outside the pin bands"
    }
    lappend centres $free
    incr island_count
}
puts "Spares: [expr {$island_count - $density_islands}] islands added to reach the logic at the edges, $island_count in all"

# --------------------------------------------------------------------
# Islands
# --------------------------------------------------------------------

# Existing cells are locked while the spares are legalized, so that only the spares move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set island 0
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format spare_i%02d $island]
    set zero_net [odb::dbNet_create $block ${prefix}_zero]
    set cell 0
    set x_offset 0
    foreach {master count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master [format %s_c%02d $prefix $cell]]
            set row [expr {$cell % 3 - 1}]
            $inst setLocation [expr {round($cx + $x_offset - 1.5 * $dbu)}] [expr {round($cy + $row * $row_height)}]
            $inst setPlacementStatus PLACED
            if {$cell % 3 == 2} {
                set x_offset [expr {$x_offset + [$master getWidth]}]
            }
            set name [$master getName]
            if {[string match TIELO* $name]} {
                [$inst findITerm L] connect $zero_net
            } elseif {![string match TIEHI* $name]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        $iterm connect $zero_net
                    }
                }
            }
            lappend spares $inst
            incr cell
        }
    }
    incr island
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
clear_pin_bands
global_connect

# The spares stay where they are through the later legalizations.
foreach inst $spares {
    $inst setPlacementStatus LOCKED
}

# Spare logic and tie cells are held against repair. The flops stay free, because the tree
# builder stops on a flop that it may not touch.
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_i*_zero [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# --------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set island_centres {}
for {set i 0} {$i < $island_count} {incr i} {
    set sx 0.0
    set sy 0.0
    set members 0
    foreach inst $spares {
        if {![string match [format spare_i%02d_* $i] [$inst getName]]} continue
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr members
    }
    lappend island_centres [list [expr {$sx / $members}] [expr {$sy / $members}]]
}
set farthest 0.0
foreach cell $logic_cells {
    lassign $cell x y
    set nearest Inf
    foreach centre $island_centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $farthest} { set farthest $nearest }
}
set farthest [expr {$farthest / $dbu}]
puts [format "Spares: %d cells in %d islands, %.2f um2, farthest logic cell %.1f um from an island (reach %s um)" \
          [llength $spares] $island_count $spare_area $farthest $reach_um]
if {$farthest > $reach_um} {
    error "spares: a logic cell lies $farthest um from the nearest island, beyond the reach of $reach_um um"
}

estimate_parasitics -placement
write_stage_reports spares
save_stage spares
write_verilog -remove_cells {TAPCELL*} $build_dir/spares.v
