# --------------------------------------------------------------------
# schio_func.sdc
# Functional mode constraints of the decoder slice
# --------------------------------------------------------------------

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

set core_period     909
set frontend_period 2500

# The 1.2 GHz grade sets its core period as a level setting: a mode variable in sign-off and an
# environment variable in the flow.
if {[info exists ::env(SCHIO_CORE_PERIOD)]} {
    set core_period $::env(SCHIO_CORE_PERIOD)
}

create_clock -name clk    -period $core_period     [get_ports clk]
create_clock -name fe_clk -period $frontend_period [get_ports fe_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks fe_clk]
set_clock_uncertainty -hold  8  [get_clocks {clk fe_clk}]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------
# Port electrical environment
# --------------------------------------------------------------------

# A BUFx2 stands for the neighbouring slice's or distributor's output stage, and 4 fF for a short abutment
# wire plus one receiving pin, because the block connects by abutment without pads.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# --------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have only a typical view, so they take twice the on-chip variation margin.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late  1.10 $macro_cells

# --------------------------------------------------------------------
# Slot input stream (fe_clk)
# --------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set frontend_outside [at_mean_arrival fe_clk]

set slot_inputs [get_ports {s_valid s_data[*] s_last}]
set_input_delay  {*}$frontend_outside -max 1100 $slot_inputs
set_input_delay  {*}$frontend_outside -min 0    $slot_inputs
set_output_delay {*}$frontend_outside -max 1000 [get_ports s_ready]
set_output_delay {*}$frontend_outside -min 0    [get_ports s_ready]

# --------------------------------------------------------------------
# Decoded output stream (clk)
# --------------------------------------------------------------------

set core_outside [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 400 [get_ports m_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports m_ready]

set decoded_outputs [get_ports {m_valid m_data[*] m_last}]
set_output_delay {*}$core_outside -max 360 $decoded_outputs
set_output_delay {*}$core_outside -min 0   $decoded_outputs

# --------------------------------------------------------------------
# Scan ports (clk, chain 0 input on fe_clk)
# --------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$core_outside -max 300 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs

# Chain 0 starts with the fe_clk registers, so its input is timed on fe_clk.
set_input_delay  {*}$frontend_outside -max 300 [get_ports {scan_in[0]}]
set_input_delay  {*}$frontend_outside -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[*]}]

# --------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------

# Both reset pins are sampled on fe_clk by two-flop synchronizers, so they are referred to fe_clk
# and bounded by one core period rather than timed as data. The bound keeps the two pins' skew
# small, so that a reset of both reaches the two first stages at the same edge.
set_input_delay  {*}$frontend_outside 0 [get_ports {rst_n fe_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
# The pins are asynchronous, so there is no hold relation to them.
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]

# --------------------------------------------------------------------
# Input FIFO crossing (fe_clk <-> clk)
# --------------------------------------------------------------------

# Gray pointers pass through two-flop synchronizers and the FIFO words are read only after their
# pointer has been synchronized. One core period keeps the pointer skew below a single update.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
# The crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
