# --------------------------------------------------------------------
# cts.tcl
# Clock trees, port budgets on the tree and timing repair
# --------------------------------------------------------------------

source flow/setup.tcl

# A level with spare cells builds its tree on the spares stage.
if {[info exists ::env(SCHIO_SPARE_ISLANDS)]} {
    load_stage spares
} else {
    load_stage place
}

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Tree settings
# --------------------------------------------------------------------

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average of
# all layers, which has over twice the resistance.
set_wire_rc -clock -layer M5

# BUFx12 and BUFx8 in LVT drive the tree. The two largest buffers (BUFx16f, BUFx24) are left out
# because the kit update bans them, so the ECO keeps the tree as built.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30

# A level can set the leaves in its environment: the cells that drive the sink clusters, the
# registers per cluster and the slew aimed at on their clock pins at SS. Unset, the builder picks
# leaf cells from the list above, fills clusters of 24 and aims at the libraries' slew.
proc tree_setting {name default} {
    if {[info exists ::env(SCHIO_CLOCK_$name)]} {
        return $::env(SCHIO_CLOCK_$name)
    }
    return $default
}
set clock_leaf_buffers [tree_setting LEAF_BUFFERS {}]
set cluster_size       [tree_setting CLUSTER_SIZE 24]
set clock_max_slew     [tree_setting MAX_SLEW {}]

# --------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------

# Every SRAM is clocked through a clock gate of its own, which the tree builder balances as a gated
# branch of the register tree. An SRAM clock pin on a net with registers would instead get a macro
# tree of its own, clocked well before those registers, so such a netlist is refused.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                error "SRAM [$inst getName] shares its clock net with [[$load getInst] getName]"
            }
        }
    }
}

# --------------------------------------------------------------------
# Clock tree synthesis
# --------------------------------------------------------------------

# Leaf clusters of at most 24 registers within 40 um keep the register clock slew near 80 ps at
# SS, inside the sign-off limit of 60 ps at TT.
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter 40]
if {[llength $clock_leaf_buffers]} {
    lappend tree_options -sink_clustering_buffer $clock_leaf_buffers
}
if {$clock_max_slew ne ""} {
    lappend tree_options -max_slew $clock_max_slew
}
clock_tree_synthesis {*}$tree_options

# --------------------------------------------------------------------
# Scan lockup latches
# --------------------------------------------------------------------

# The tree builder can give a lockup latch a leaf buffer of its own, one level above the
# registers, so that it is clocked 10 to 20 ps ahead of every register of its clock. The timing
# models give the earliest and the latest register, so such a latch drew their midpoint more than
# 5 ps away from the mean that the port budgets count from. A latch alone on its leaf is moved to
# the nearest leaf net that clocks registers of the same clock through no gate, and its buffer is
# removed. A level that sets SCHIO_LOCKUP_OWN_LEAF keeps the tree builder's leaf.

# A leaf net is ungated where only buffers stand between it and the clock's port.
proc ungated_leaf {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return 0
        }
        set net [[$buffer findITerm A] getNet]
    }
    return 1
}

set latches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]
if {[info exists ::env(SCHIO_LOCKUP_OWN_LEAF)] && $::env(SCHIO_LOCKUP_OWN_LEAF)} {
    set latches {}
}
set moved_latches 0
foreach name $latches {
    set latch [$block findInst $name]
    set latch_pin [$latch findITerm CLK]
    set own_net [$latch_pin getNet]
    set own_buffer [[$own_net getFirstOutput] getInst]
    if {[llength [$own_net getITerms]] != 2 || ![string match BUF* [[$own_buffer getMaster] getName]]} continue

    lassign [$latch getLocation] latch_x latch_y
    set clock [get_clocks [get_property [get_pins $name/CLK] clocks]]
    set best_net ""
    set best_distance 0
    foreach register_pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set net [$block findNet [get_full_name [get_nets -of_objects $register_pin]]]
        if {$net eq $own_net || ![ungated_leaf $net]} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
        if {$best_net eq "" || $distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    if {$best_net eq ""} {
        error "no ungated leaf net of [get_full_name $clock] registers for $name"
    }

    $latch_pin disconnect
    $latch_pin connect $best_net
    odb::dbInst_destroy $own_buffer
    odb::dbNet_destroy $own_net
    puts "Lockup latch $name moved to [$best_net getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its leaf buffer"
    incr moved_latches
}
puts "Lockup latches: $moved_latches moved off leaves of their own"

# --------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------

# A level can order the chains again so that neighbours share a clock leaf and their shift
# paths see no skew. The parasitics are estimated below, after the links have moved.
if {[info exists ::env(SCHIO_SCAN_RESTITCH)] && $::env(SCHIO_SCAN_RESTITCH)} {
    source flow/scan_restitch.tcl
}

# --------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------

# Port delays are read again so that at_mean_arrival refers them to the tree's mean arrival.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement
report_clock_skew

# --------------------------------------------------------------------
# Macro inputs
# --------------------------------------------------------------------

# The SRAMs need 50 ps of hold on every input. Where a macro pin shares its net with registers
# or logic, hold repair pads the shared net and so delays every load, the decoder lanes' minimum
# update among them. Such a pin gets a buffer of its own first, so that padding lands on its
# branch alone.
set isolated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] <= 2} continue
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name macro_input -net_name macro_input
        incr isolated
    }
}
puts "Macro inputs: $isolated pins on shared nets given a buffer of their own"

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

# The hold margin covers the gap between placement estimates and extraction at FF, where the
# 8 ps uncertainty already sits in the constraints. A level can give the paths from a register
# to a register's D or SI pin a smaller margin of their own (SCHIO_CTS_HOLD_MARGINS, the other
# endpoints' then theirs), from the gaps that scripts/hold_gaps.tcl measures.
set hold_margin          12
set register_hold_margin 12
if {[info exists ::env(SCHIO_CTS_HOLD_MARGINS)]} {
    lassign $::env(SCHIO_CTS_HOLD_MARGINS) hold_margin register_hold_margin
}

repair_design
repair_timing -setup -setup_margin 0
if {$register_hold_margin == $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
} elseif {$register_hold_margin < $hold_margin} {
    # Paths from one register to another are left out of hold timing while the macro inputs and
    # ports are repaired, so that they are not padded to the larger margin. The exception is
    # taken back before they are repaired at their own margin, and never reaches the database.
    # Their margin already covers the worst gap measured for them, so the repair keeps nothing
    # in hand beyond it.
    set register_inputs [get_pins {*/D */SI}]
    set_false_path -hold -from [all_registers] -to $register_inputs
    repair_timing -hold -hold_margin $hold_margin
    unset_path_exceptions -hold -from [all_registers] -to $register_inputs
    repair_timing -hold -hold_margin $register_hold_margin -hold_missed_only
} else {
    error "register hold margin $register_hold_margin ps exceeds the other endpoints' $hold_margin ps"
}

detailed_placement
clear_pin_bands
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_reports cts
save_stage cts
