# --------------------------------------------------------------------
# chain_bad.awk
# Routed DEF with scan chain 3 cut from its output port
# --------------------------------------------------------------------

/^ *- scan_out\[3\] \( PIN scan_out\[3\] \)/ && !cut {
    sub(/\( PIN scan_out\[3\] \) /, "")
    cut = 1
}

{ print }
