# --------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M9 block pins
# --------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# M7 straps follow the M6 pitch. At four times that pitch on M7 a register file (8.4 um wide)
# could lie between two straps, and its supply then reached it along M8 and M6. M8 and M9 are
# thin for their width (MAXWIDTH 2 um), so the drop from the bumps is held by their pitch. The
# VSS bumps stand 25 um east of the VDD ones, so the east end of the die has no VSS bump column
# and its register files draw VSS sideways along M8 from the bumps 30 um west. M8 and M9 are
# therefore half again as dense as M7, which also puts two or three straps of each rail under
# every pad.
# A level can set the M6 and M7 pitch (SCHIO_GRID_MID_PITCH). The compact derivative takes a third
# of it, so that each register file at the east end gets three times the via stacks to its M5 straps.
set mid_pitch 8.64
if {[info exists ::env(SCHIO_GRID_MID_PITCH)]} {
    set mid_pitch $::env(SCHIO_GRID_MID_PITCH)
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $mid_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $mid_pitch -offset [expr {fmod(6.0, $mid_pitch)}]
# A level can also widen the M8 straps to the layer's 2 um limit (SCHIO_GRID_M8_WIDE), at the
# pitch that the deck's 1 um spacing of wide straps then needs.
if {[info exists ::env(SCHIO_GRID_M8_WIDE)] && $::env(SCHIO_GRID_M8_WIDE)} {
    add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
} else {
    add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 5.76  -offset 4.0
}
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 5.76  -offset 4.0

# The kit's deck wants wider via spacing than the default arrays give between M6 and M7 and
# between M8 and M9, so those connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width, joined by M5 straps over each macro
# at half the core pitch, so that even the narrow register files get four straps of each rail.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
