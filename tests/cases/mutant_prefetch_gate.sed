# --------------------------------------------------------------------
# mutant_prefetch_gate.sed
# Prefetch slice 5 clock gate held open by reset
# --------------------------------------------------------------------
/schio_clock_gate u_gate (/,/);/s/\.reset     (reset)/.reset     (reset | (slice == 5))/
