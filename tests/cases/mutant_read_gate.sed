# --------------------------------------------------------------------
# mutant_read_gate.sed
# Posterior memory read clock gate held open by reset
# --------------------------------------------------------------------
/u_read_gate (/,/);/s/\.reset     (reset)/.reset     (1'b1)/
