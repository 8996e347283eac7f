# --------------------------------------------------------------------
# setup.tcl
# Libraries, corners, parasitics and constraints for every stage
# --------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set build_dir  $::env(SCHIO_BUILD)

# The derived kit holds cells, Liberty, RC and extraction rules only. Track and row setup stay
# those of the installed platform, which the kit update leaves unchanged.
set tech_dir $platform
if {[info exists ::env(SCHIO_TECH_DIR)]} {
    set tech_dir $::env(SCHIO_TECH_DIR)
}
set lib_dir    $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

set_thread_count $::env(SCHIO_THREADS)

# --------------------------------------------------------------------
# Technology and cells
# --------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}

# --------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------

# Setup is judged at SS (0.63 V, 100 C) and hold at FF. The macros have one typical view, read at both.
# A hand-off timing view loads its own corner alone (SCHIO_CORNER), so no other corner leaks into it.
set corners {ss SS ff FF}
if {[info exists ::env(SCHIO_CORNER)]} {
    set corners [list [string tolower $::env(SCHIO_CORNER)] $::env(SCHIO_CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# --------------------------------------------------------------------
# Cell use
# --------------------------------------------------------------------

# Flops without a scan twin stay out, registers and clock gates stay LVT, and SLVT is held back
# until repair shows that LVT cannot close.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQN*_ASAP7_75t_*  DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*    *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_R     SDF*_ASAP7_75t_R     ICG*_ASAP7_75t_R
    *_ASAP7_75t_SL
}
if {[info exists ::env(SCHIO_SLVT)] && $::env(SCHIO_SLVT)} {
    set dont_use_cells [lrange $dont_use_cells 0 end-1]
}
proc apply_dont_use {} {
    set_dont_use $::dont_use_cells
}

# --------------------------------------------------------------------
# Design loading
# --------------------------------------------------------------------

# Stages from the clock tree on read the constraints as on a built tree: clocks propagated, clock
# wires on M5, and port delays counted from the registers' mean clock arrival.
proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    if {$stage ni {floorplan global place}} {
        set ::clock_tree_built 1
    }
    load_constraints
    apply_routing_layers
}

# The functional mode file, or a run-time copy of it for the flow checks' bad cases.
set sdc_file constraints/schio_func.sdc
if {[info exists ::env(SCHIO_SDC)]} {
    set sdc_file $::env(SCHIO_SDC)
}

# The timer only warns about a constraint that names a missing object, so the load stops on it.
# scan_en is left free after the mode file has held it, so that repair also sees the shift paths.
proc load_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $messages]
    if {$unmatched} {
        error "constraints: $unmatched warnings of unmatched objects in $::sdc_file"
    }
    unset_case_analysis [get_ports scan_en]
    # scan_en changes only between shift and capture at the shift clock, so its own setup at the
    # functional period is no real path; hold on the shift paths that it opens is still repaired.
    set_false_path -setup -from [get_ports scan_en]
    source $::platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops drop analysis. These are the
    # extraction rules' values; no signal is routed there.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer M5
    }
    apply_dont_use
}

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# --------------------------------------------------------------------
# Macro pin bands
# --------------------------------------------------------------------

# Logic cells keep 10 um clear of an SRAM's pin edge, where only repeaters, tie cells, taps and
# the SRAMs' own clock gates stand. Legalization after the placement stage has no guard there, so
# a resized cell can shift into a band. Such cells are legalized again with the bands blocked and
# every other cell locked. A design with no intruder is left untouched.
set pin_band_width 10.0

# A clock gate may stand in a band only if it clocks SRAMs alone, through repeaters at most.
proc clocks_only_macros {inst} {
    set loads {}
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {[regexp {^(BUF|INV|CKINV)} [[$load getMaster] getName]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                } else {
                    lappend loads $load
                }
            }
        }
        set nets $next
    }
    if {![llength $loads] || [llength $nets]} { return 0 }
    foreach load $loads {
        if {![[$load getMaster] isBlock]} { return 0 }
    }
    return 1
}

proc pin_band_intruders {bands} {
    set intruders {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        if {[regexp {^(BUF|HB|INV|TIEHI|TIELO|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[string match ICG* [$master getName]] && [clocks_only_macros $inst]} continue
        set box [$inst getBBox]
        foreach band $bands {
            lassign $band x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                lappend intruders $inst
                break
            }
        }
    }
    return $intruders
}

proc clear_pin_bands {} {
    set block [ord::get_db_block]
    set width [expr {round($::pin_band_width * [$block getDbUnitsPerMicron])}]
    set bands {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend bands [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
        }
    }

    set intruders [pin_band_intruders $bands]
    puts "Pin bands: [llength $intruders] logic cells inside after legalization"
    if {![llength $intruders]} {
        return
    }

    set guards {}
    foreach band $bands {
        lappend guards [odb::dbBlockage_create $block {*}$band]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $intruders $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach guard $guards {
        odb::dbBlockage_destroy $guard
    }

    set left [pin_band_intruders $bands]
    if {[llength $left]} {
        error "pin bands: [llength $left] logic cells still inside, first [[lindex $left 0] getName]"
    }
}

# --------------------------------------------------------------------
# Stage reports
# --------------------------------------------------------------------

# Setup at SS, hold at SS and FF, limits and a summary, with whatever parasitics are loaded.
proc write_stage_reports {stage} {
    set report_dir $::build_dir/reports
    file mkdir $report_dir
    set prefix $report_dir/$stage

    report_checks -path_delay max -group_count 20 -corner ss -fields {slew cap fanout} -digits 1 > $prefix.setup_paths.rpt
    report_checks -path_delay min -group_count 20 -corner ff -digits 1 > $prefix.hold_ff_paths.rpt
    report_checks -path_delay min -group_count 20 -corner ss -digits 1 > $prefix.hold_ss_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    set summary [open $prefix.summary.rpt w]
    puts $summary [format "setup_wns_ss_ps  %9.1f" [sta::worst_slack -max -corner ss]]
    puts $summary [format "setup_tns_ss_ps  %9.1f" [sta::total_negative_slack -max -corner ss]]
    puts $summary [format "hold_wns_ss_ps   %9.1f" [sta::worst_slack -min -corner ss]]
    puts $summary [format "hold_wns_ff_ps   %9.1f" [sta::worst_slack -min -corner ff]]
    puts $summary [format "hold_tns_ps      %9.1f" [sta::total_negative_slack -min]]
    puts $summary [format "cells            %9d"   $cells]
    puts $summary [format "cell_area_um2    %9.1f" $cell_area]
    close $summary
    set handle [open $prefix.summary.rpt]
    puts [read $handle]
    close $handle
}

# --------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only the grid.
proc apply_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
