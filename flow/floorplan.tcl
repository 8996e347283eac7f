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

# The outline was frozen at RTL freeze with the box sized so that standard cells, taps and
# macros filled 48% of the L-shaped core at the first placement. The box is W x W/1.6 with the
# notch x > 0.6W, y > 0.55H removed, and the core is the L less a 2.16 um margin. The figures
# of the netlist at the freeze are listed below.
#
#   Item                                          Area (um2)
#   Standard cells of the netlist                     8,231
#   Scan growth, 14,417 flops x (SDFHx1 - DFFHQNx1)   1,051
#   Taps, one 0.108 um cell per 25 um of row            175
#   Macros, LEF outlines of the 14 SRAMs              9,972
#   Sum                                              19,429
#   L-shaped core, (W - 4.32)(H - 4.32) - 0.18 W H   40,477
#   Utilization                                        48.0%
set box_width   287.90
# A derivative with a smaller slot sets its own box width (compact/compact.mk).
if {[info exists ::env(SCHIO_BOX_WIDTH)]} {
    set box_width $::env(SCHIO_BOX_WIDTH)
}
set aspect      1.6
set notch_x     0.6
set notch_y     0.55
set core_margin 2.16
set tap_pitch   25.0

# The netlist's own figure is printed, so that growth against the frozen outline shows in the log.
set dbu [[ord::get_db] getDbuPerMicron]
set block [ord::get_db_block]
set fixed_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match DFFHQN* [$master getName]]} { incr flop_count }
}
set scan_flop  [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set fixed_area [expr {$fixed_area + $flop_count * double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / $dbu / $dbu}]
set box_height [expr {$box_width / $aspect}]
set core_area [expr {($box_width - 2 * $core_margin) * ($box_height - 2 * $core_margin) \
                      - (1 - $notch_x) * (1 - $notch_y) * $box_width * $box_height}]
set tap_area [expr {$core_area * [$tap_master getWidth] / $dbu / $tap_pitch}]
puts [format "Outline: box width %.2f um, L-shaped core %.0f um2, netlist with scan and taps %.1f%%" \
          $box_width $core_area [expr {100 * ($fixed_area + $tap_area) / $core_area}]]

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
source $tech_dir/openRoad/make_tracks.tcl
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

# The scan flops and muxes are new instances, so their supply pins are joined here.
global_connect

save_stage floorplan

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

set check_stage floorplan
source flow/checks.tcl
