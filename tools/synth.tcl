# --------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of schio at the slow corner
# --------------------------------------------------------------------

# Invoked as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES...
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# LVT comes first, so it sets the units and gives the registers and clock buffers. A level may
# name other threshold voltages in SCHIO_SYNTH_VTS.
set synth_vts {LVT RVT}
if {[info exists ::env(SCHIO_SYNTH_VTS)] && $::env(SCHIO_SYNTH_VTS) ne ""} {
    set synth_vts $::env(SCHIO_SYNTH_VTS)
}
foreach vt $synth_vts {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Plain flops without a scan twin, negative-edge flops and latches are barred, because every register
# is swapped to SDFH after the floorplan. The fractional drives are barred as in the kit's own flow.
# Clock gates stay usable where the RTL instantiates them. Registers take LVT only.
set_dont_use {
    DFFHQx4_ASAP7_75t_*  DFFLQx4_ASAP7_75t_*  DFFLQN*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*    DLLx*_ASAP7_75t_*    SDF*_ASAP7_75t_*
    ICGx*_ASAP7_75t_*    *x1p*_ASAP7_75t_*    *xp*_ASAP7_75t_*
    DFF*_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# The netlist is the same at any thread count, so a shared machine may run with fewer.
set thread_count 8
if {[info exists ::env(SCHIO_THREADS)] && $::env(SCHIO_THREADS) ne ""} {
    set thread_count $::env(SCHIO_THREADS)
}
set_thread_count $thread_count
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A level may turn register enables into clock gates (SCHIO_SYNTH_CLOCK_GATING), with the two
# smallest LVT gates freed for it. A gate's clock pin draws about what one or two flops' clock
# pins draw, and its branch adds tree wire, so sets of fewer than four bits keep their multiplexer.
if {[info exists ::env(SCHIO_SYNTH_CLOCK_GATING)] && $::env(SCHIO_SYNTH_CLOCK_GATING)} {
    unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L}
    set_clock_gating -min_bits 4
}

read_rtl -top schio {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# --------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_delay max -group_count 10 > $out_dir/synth_paths.rpt
write_netlist $out_dir/schio.v
