# --------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the frozen routed database
# --------------------------------------------------------------------

# PLATFORM_DIR points at the updated kit, so setup.tcl reads its cells, Liberty and layer RC.
source flow/setup.tcl
load_stage frozen

set kit $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]

# --------------------------------------------------------------------
# Frozen state
# --------------------------------------------------------------------

proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_connections {block} {
    set connections [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

set frozen_connections [net_connections $block]
set frozen_placement [placement_state $block]

# --------------------------------------------------------------------
# Banned masters
# --------------------------------------------------------------------

# Each banned master is swapped in place to the nearest allowed one of the same function, from
# the kit's replacement table. The smaller cell stays inside the old footprint.
set replacement [dict create]
set handle [open $kit/replacements.txt]
foreach {banned allowed} [read $handle] {
    dict set replacement $banned $allowed
}
close $handle

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $replacement $name]} continue
    set master [$db findMaster [dict get $replacement $name]]
    set location [$inst getLocation]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        lappend unswapped "[$inst getName] ($name)"
        continue
    }
    # A mirrored cell keeps its own origin across the swap, so its box would shift by the change
    # in width. Its lower-left corner is put back, which keeps the narrower cell on the same sites.
    $inst setLocation {*}$location
    incr swapped
}
puts "ECO: $swapped banned instances swapped"
if {[llength $unswapped]} {
    error "ECO: [llength $unswapped] banned instances could not be swapped: [lrange $unswapped 0 9]"
}

# SCHIO_ECO_MEASURE stops here, after extraction with the new rules, so that the swapped frozen
# layout is timed as sign-off sees it. Extraction drops the router's patches, so this session
# writes no database.
if {[info exists ::env(SCHIO_ECO_MEASURE)] && $::env(SCHIO_ECO_MEASURE)} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
    write_stage_reports eco_frozen
    exit
}

# --------------------------------------------------------------------
# Timing with the new layer RC
# --------------------------------------------------------------------

remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
write_stage_reports eco_swapped

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# Every frozen cell is locked before repair, swapped ones too, because the repair's own
# legalization otherwise shifts neighbours of the cells it adds. Only new cells move. A swapped
# cell is never wider than its banned master, so it stays legal at its origin.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Extraction reads FF hold about 10 ps below the global-route estimate. Hold repair runs only
# when the estimate comes within that gap, because it also pads endpoints that meet narrowly.
set hold_margin 10

global_route -start_incremental
repair_design

# Setup repair also resizes cells on paths that meet, so it runs only on a miss.
if {[sta::worst_slack -max -corner ss] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------
# Touched nets
# --------------------------------------------------------------------

# A net is rerouted when a pin was added or removed, or a cell on it changed master or place.
# Swapped cells count too, because their pin shapes differ from the banned master's.
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $frozen_placement $name] || [dict get $frozen_placement $name] ne $now} {
        dict set changed_insts $name 1
    }
}

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend pins "$inst_name/[[$iterm getMTerm] getName]"
        if {[dict exists $changed_insts $inst_name]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $frozen_connections $name] || [dict get $frozen_connections $name] ne [lsort $pins]} {
        lappend touched $net
    }
}
puts "ECO: [dict size $changed_insts] cells new, resized or moved; [llength $touched] nets to reroute"

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

estimate_parasitics -global_routing
write_stage_reports eco_groute

# --------------------------------------------------------------------
# Detailed route and fill
# --------------------------------------------------------------------

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# --------------------------------------------------------------------
# Views
# --------------------------------------------------------------------

write_db      $build_dir/eco.odb
write_def     $build_dir/eco.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/eco.v

extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
write_stage_reports eco
