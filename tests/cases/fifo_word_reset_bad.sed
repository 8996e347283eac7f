# --------------------------------------------------------------------
# fifo_word_reset_bad.sed
# Input FIFO word gates opened by the write reset
# --------------------------------------------------------------------
/u_word_gate (/,/);/s/\.reset     (1'b0)/.reset     (write_reset)/
