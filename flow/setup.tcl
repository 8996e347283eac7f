# --------------------------------------------------------------------
# setup.tcl
# Libraries, corners, parasitics and constraints for every stage
# --------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set build_dir  $::env(SCHIO_BUILD)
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
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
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

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    load_constraints
    apply_routing_layers
}

# scan_en is left free after the mode file has held it, so that repair also sees the shift paths.
proc load_constraints {} {
    read_sdc constraints/schio_func.sdc
    unset_case_analysis [get_ports scan_en]
    source $::platform/setRC.tcl
    apply_dont_use
}

proc save_stage {stage} {
    write_db  $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
}

# --------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------

# Signals stay on M1 to M7, and M8 and M9 carry only the grid.
proc apply_routing_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}
