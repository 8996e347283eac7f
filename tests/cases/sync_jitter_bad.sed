# --------------------------------------------------------------------
# sync_jitter_bad.sed
# Late synchronizer edges held for two edges
# --------------------------------------------------------------------
s/localparam int LATE_EDGES = 1;/localparam int LATE_EDGES = 2;/
