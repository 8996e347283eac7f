# --------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legalization
# --------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan

# --------------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------------

set placement_density 0.62
global_placement -timing_driven -routability_driven -density $placement_density

source flow/scan_stitch.tcl

# Every data port gets a buffer of its own beside its pin, so the neighbouring slice sees one
# small input load and a driven output.
buffer_ports
global_placement -incremental -timing_driven -density $placement_density
save_stage global

# The global placer spreads logic into the soft pin channels. Legalization runs with the channels
# made hard, which clears them, and the guards go before the database is saved, so that the
# hold buffers of later stages can still use the channels.
set channel_guards {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_guards [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# --------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------

detailed_placement
optimize_mirroring
foreach guard $channel_guards {
    odb::dbBlockage_destroy $guard
}

# Scan lockup latches and repair buffers are new instances, so their supply pins are joined here.
global_connect

estimate_parasitics -placement
write_stage_reports place
save_stage place
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

set check_stage place
source flow/checks.tcl
