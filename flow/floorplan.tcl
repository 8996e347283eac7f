# --------------------------------------------------------------------
# floorplan.tcl
# L-shaped outline, macros, taps, power grid, pins and scan flops
# --------------------------------------------------------------------

source flow/setup.tcl

read_verilog $::env(SCHIO_NETLIST)
link_design schio
load_constraints

# --------------------------------------------------------------------
# Outline sizing
# --------------------------------------------------------------------

# Box width in um. Empty sizes the box from the netlist, and a number freezes the outline.
set box_width ""

# The box is W x W/1.6 and the notch x > 0.6W, y > 0.55H is removed, so the L covers 82% of it.
# Standard cells, taps and macros fill target_utilization of the L-shaped core at the first placement:
#
#   cell area   netlist cell area + flops x (SDFHx1 - DFFHQNx1), the growth from the scan swap
#   tap area    one tap per tap_pitch of row, over the whole L
#   macro area  LEF outlines of the 14 macros
#   core area   (W - 2m)(H - 2m) - 0.18 W H, with m the core margin
set target_utilization 0.48
set aspect             1.6
set notch_x            0.6
set notch_y            0.55
set core_margin        2.16
set tap_pitch          25.0
set row_height         0.27

set dbu [[ord::get_db] getDbuPerMicron]
set block [ord::get_db_block]
set lib_cell_area 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set lib_cell_area [expr {$lib_cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} { incr flop_count }
}
set scan_flop  [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set scan_growth [expr {$flop_count * double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / $dbu / $dbu}]
set tap_area_per_um2 [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu / $tap_pitch / $row_height}]

if {$box_width eq ""} {
    set fixed_area [expr {$lib_cell_area + $scan_growth + $macro_area}]
    set box_width 100.0
    for {set i 0} {$i < 50} {incr i} {
        set height [expr {$box_width / $aspect}]
        set core_area [expr {($box_width - 2 * $core_margin) * ($height - 2 * $core_margin) \
                              - (1 - $notch_x) * (1 - $notch_y) * $box_width * $height}]
        set needed [expr {($fixed_area + $tap_area_per_um2 * $core_area) / $target_utilization}]
        set box_width [expr {$box_width * sqrt($needed / $core_area)}]
    }
}
puts [format "Outline: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2, box width %.2f um" \
          $lib_cell_area $scan_growth $flop_count $macro_area $box_width]

# --------------------------------------------------------------------
# Die and core
# --------------------------------------------------------------------

# Corners snap to 0.432 um in x (8 sites, 9 M5 tracks) and 0.54 um in y (2 rows), so the core
# starts on a rail pair and the macros land on the same grids.
proc snap {value step} { expr {round($value / $step) * $step} }

set die_width  [snap $box_width 0.432]
set die_height [snap [expr {$box_width / $aspect}] 0.54]
set notch_left   [snap [expr {$notch_x * $die_width}] 0.432]
set notch_bottom [snap [expr {$notch_y * $die_height}] 0.54]
set m $core_margin

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0  $die_width 0  $die_width $notch_bottom  $notch_left $notch_bottom \
                     $notch_left $die_height  0 $die_height] \
    -core_area [list $m $m  [expr {$die_width - $m}] $m  [expr {$die_width - $m}] [expr {$notch_bottom - $m}] \
                     [expr {$notch_left - $m}] [expr {$notch_bottom - $m}]  [expr {$notch_left - $m}] [expr {$die_height - $m}] \
                     $m [expr {$die_height - $m}]]
source $platform/openRoad/make_tracks.tcl
apply_routing_layers

# --------------------------------------------------------------------
# Macros, taps, grid, pins
# --------------------------------------------------------------------

source flow/macros.tcl

tapcell -distance $tap_pitch -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# tapcell cuts rows only by the macro halo, so it leaves taps in the 10 um pin keep-outs.
# Those are removed, because nothing is placed there that would need them.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            odb::dbInst_destroy $inst
        }
    }
}

source flow/pdn.tcl
source flow/pins.tcl

# --------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------

source flow/scan_insert.tcl

save_stage floorplan
