# --------------------------------------------------------------------
# decoder_slack_bad.sdc
# Setup uncertainty on clk raised from 27 to 180 ps
# --------------------------------------------------------------------

set_clock_uncertainty -setup 180 [get_clocks clk]
