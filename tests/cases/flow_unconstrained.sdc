# --------------------------------------------------------------------
# flow_unconstrained.sdc
# Output budget of m_last removed after the mode file
# --------------------------------------------------------------------

unset_output_delay -clock clk [get_ports m_last]
