# --------------------------------------------------------------------
# macros.tcl
# Macro groups placed along the data flow
# --------------------------------------------------------------------

# Groups are found by master and instance-name pattern. This is the only place that names them.
set macro_groups {
    slot      {master fakeram_256x128     pattern *}
    llr       {master fakeram_256x64      pattern *llr*}
    posterior {master fakeregfile_128x64  pattern *}
    v2c       {master fakeregfile_64x64   pattern *}
    check     {master fakeram_256x64      pattern *check*}
}

# Pins of every macro sit on its west edge, so R0 faces them west and MY east.
set pin_channel  14.0
set pin_keepout  10.0
set macro_halo   2.16

proc group_insts {group} {
    set master  [dict get $::macro_groups $group master]
    set pattern [dict get $::macro_groups $group pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "macro group $group matches no instance" }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db] getDbuPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower-left corner snapped to 0.432 um in x and 2.16 um in y, so that the M4 pins sit on their
# tracks and the macro edges on site and row boundaries. Rows are filled west to east with ceil
# and east to west with floor, so snapping never eats into a channel.
proc put_macro {inst x y orient {rounding ceil}} {
    set x [expr {[::tcl::mathfunc::$rounding [expr {$x / 0.432 - 1e-6}]] * 0.432}]
    set y [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

proc soft_channel {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

proc hard_keepout {x1 y1 x2 y2} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
}

set left   $core_margin
set bottom $core_margin
set right  [expr {$die_width - $core_margin}]
set top    [expr {$die_height - $core_margin}]

# --------------------------------------------------------------------
# Slot metrics: two facing pairs on the north edge of the west arm
# --------------------------------------------------------------------

lassign [group_insts slot] slot0 slot1 slot2 slot3
lassign [macro_size $slot0] slot_w slot_h
set slot_y [expr {floor(($top - $slot_h) / 2.16) * 2.16}]
set x $left
foreach {west east} [list $slot0 $slot1 $slot2 $slot3] {
    lassign [put_macro $west $x $slot_y MY] west_x placed_y
    lassign [put_macro $east [expr {$west_x + $slot_w + $pin_channel}] $slot_y R0] east_x
    soft_channel [expr {$west_x + $slot_w}] $placed_y $east_x $top
    set x [expr {$east_x + $slot_w}]
}
set slot_bottom $placed_y

# --------------------------------------------------------------------
# Demapper LLRs: one facing pair at the south-west corner
# --------------------------------------------------------------------

lassign [group_insts llr] llr0 llr1
lassign [macro_size $llr0] llr_w llr_h
lassign [put_macro $llr0 $left $bottom MY] llr0_x llr_y
lassign [put_macro $llr1 [expr {$llr0_x + $llr_w + $pin_channel}] $llr_y R0] llr1_x
soft_channel [expr {$llr0_x + $llr_w}] $bottom $llr1_x [expr {$llr_y + $llr_h}]
set llr_top [expr {$llr_y + $llr_h}]

# --------------------------------------------------------------------
# Posteriors: side by side on the south edge, pins east
# --------------------------------------------------------------------

set posteriors [group_insts posterior]
lassign [macro_size [lindex $posteriors 0]] post_w post_h
set x [expr {floor(($notch_left - $pin_keepout - [llength $posteriors] * ($post_w + $pin_keepout)) / 0.432) * 0.432}]
foreach inst $posteriors {
    lassign [put_macro $inst $x $bottom MY] placed_x placed_y
    set x [expr {$placed_x + $post_w + $pin_keepout}]
    if {$inst eq [lindex $posteriors end]} {
        hard_keepout [expr {$placed_x + $post_w}] $bottom $x [expr {$placed_y + $post_h}]
    } else {
        soft_channel [expr {$placed_x + $post_w}] $bottom $x [expr {$placed_y + $post_h}]
    }
}
set posterior_east $x

# --------------------------------------------------------------------
# Variable-to-check: stacked on the east edge below the notch, pins west
# --------------------------------------------------------------------

set v2cs [group_insts v2c]
lassign [macro_size [lindex $v2cs 0]] v2c_w v2c_h
set v2c_x [expr {$right - $v2c_w}]
set y $bottom
foreach inst $v2cs {
    lassign [put_macro $inst $v2c_x $y R0 floor] placed_x placed_y
    set y [expr {$placed_y + $v2c_h}]
}
set v2c_x $placed_x
if {$y > $notch_bottom - $core_margin} { error "variable-to-check stack reaches the notch" }
hard_keepout [expr {$v2c_x - $pin_keepout}] $bottom $v2c_x $y

# --------------------------------------------------------------------
# Check records: south edge at the east end, pins west
# --------------------------------------------------------------------

set checks [group_insts check]
lassign [macro_size [lindex $checks 0]] check_w check_h
set x [expr {$v2c_x - $pin_keepout}]
foreach inst [lreverse $checks] {
    set x [expr {$x - $check_w}]
    lassign [put_macro $inst $x $bottom R0 floor] placed_x placed_y
    set x [expr {$placed_x - $pin_keepout}]
    if {$inst ne [lindex $checks 0]} {
        soft_channel $x $bottom $placed_x [expr {$placed_y + $check_h}]
    }
}
hard_keepout $x $bottom [expr {$x + $pin_keepout}] [expr {$bottom + $check_h}]
set check_west $x
