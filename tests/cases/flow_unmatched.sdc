# --------------------------------------------------------------------
# flow_unmatched.sdc
# Constraints naming a port and a pin that do not exist
# --------------------------------------------------------------------

set_input_delay -clock clk -max 400 [get_ports m_readyy]
set_false_path -to [get_pins u_output/m_valid_q/D]
