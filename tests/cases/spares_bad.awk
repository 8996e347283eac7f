# --------------------------------------------------------------------
# spares_bad.awk
# Routed DEF with one spare removed and one island moved
# --------------------------------------------------------------------

# Variables: removed and moved, two island numbers. Cell 00 of island removed goes from the
# components and its nets. Island moved goes half the die width east or west, whichever side
# is the larger, so no logic it reached alone stays within reach.

BEGIN {
    removed_cell = sprintf("spare_i%02d_c00", removed)
    moved_prefix = sprintf("spare_i%02d_c", moved)
}

/^DIEAREA/ {
    for (field = 1; field <= NF; field++)
        if ($field == "(" && $(field + 1) + 0 > width)
            width = $(field + 1) + 0
}

/^COMPONENTS [0-9]+ ;/ {
    $2 = $2 - 1
    components = 1
}

/^END COMPONENTS/ { components = 0 }
/^NETS [0-9]+ ;/ { nets = 1 }
/^END NETS/ { nets = 0 }

# Removed cell
components && $1 == "-" && $2 == removed_cell { dropped++; next }

nets {
    dropped += gsub("\\( " removed_cell " [^ ]+ \\) ?", "")
}

# Moved island
components && $1 == "-" && index($2, moved_prefix) == 1 {
    for (field = 3; field < NF; field++) {
        if ($field == "(" && ($(field - 1) == "PLACED" || $(field - 1) == "FIXED")) {
            if (!shift)
                shift = ($(field + 1) < width / 2) ? int(width / 2) : -int(width / 2)
            $(field + 1) = $(field + 1) + shift
            shifted++
            break
        }
    }
}

{ print }

END {
    if (!dropped || !shifted)
        exit 1
}
