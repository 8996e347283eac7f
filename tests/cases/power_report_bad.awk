# --------------------------------------------------------------------
# power_report_bad.awk
# Sign-off report with its power 0.05 mW above the instances
# --------------------------------------------------------------------

/"power_mw": \{/ { raise = 1 }
raise && /"value":/ {
    match($0, /-?[0-9.]+(e-?[0-9]+)?/)
    $0 = substr($0, 1, RSTART - 1) sprintf("%.6f", substr($0, RSTART, RLENGTH) + 0.05) substr($0, RSTART + RLENGTH)
    raise = 0
}
{ print }
