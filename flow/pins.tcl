# --------------------------------------------------------------------
# pins.tcl
# Port sides following the data flow
# --------------------------------------------------------------------

# Pins go on M4 along vertical edges and on M5 along the south edge, centred on the layer's
# tracks (pitch 0.048 um, offset 0.012 um) and evenly spread over the given stretch. Each pin is
# 0.192 um long and ends gap um inside the die edge; inside is +1 or -1, the direction into the die.
set pin_length 0.192

proc spread_pins {ports layer edge inside from to {gap 0}} {
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2}]
    set depth [expr {$edge + $inside * ($gap + $::pin_length / 2)}]
    foreach port $ports {
        set on_track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
        if {$layer eq "M4"} {
            place_pin -pin_name $port -layer M4 -location [list $depth $on_track] -pin_size [list $::pin_length 0.024]
        } else {
            place_pin -pin_name $port -layer M5 -location [list $on_track $depth] -pin_size [list 0.024 $::pin_length]
        }
        set position [expr {$position + $step}]
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# --------------------------------------------------------------------
# Slot input on the notch's west-facing edge
# --------------------------------------------------------------------

# The router treats the notch as an obstruction, and pins that end within 0.048 um of it break
# M4 spacing. They end two M4 pitches short of the notch edge.
set notch_pin_gap 0.096
set slot_ports [concat {fe_clk fe_rst_n s_valid s_ready s_last} [bus_bits s_data 64]]
spread_pins $slot_ports M4 $notch_left -1 [expr {$notch_bottom + 4}] [expr {$die_height - 4}] $notch_pin_gap

# --------------------------------------------------------------------
# Decoded output, clock and reset on the south edge
# --------------------------------------------------------------------

set output_ports [concat {m_valid m_ready m_last} [bus_bits m_data 64] {clk rst_n}]
spread_pins $output_ports M5 0 1 [expr {$posterior_east + 1}] [expr {$check_west - 1}]

# --------------------------------------------------------------------
# Scan on the west edge between the slot-metric and LLR RAMs
# --------------------------------------------------------------------

set scan_ports [concat scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
spread_pins $scan_ports M4 0 1 [expr {$llr_top + 4}] [expr {$slot_bottom - 4}]
