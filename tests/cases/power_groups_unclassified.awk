# --------------------------------------------------------------------
# power_groups_unclassified.awk
# Power groups without the fill and tap group
# --------------------------------------------------------------------

BEGIN { RS = ""; ORS = "\n\n" }
!/name *= "fill and tap cells"/ { print }
