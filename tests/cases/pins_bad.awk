# --------------------------------------------------------------------
# pins_bad.awk
# Pin order with its first port twice and its last left out
# --------------------------------------------------------------------

/^#/ || /^name,/ { print; next }

{ rows[++count] = $0 }

END {
    print rows[1]
    for (row = 1; row < count; row++) print rows[row]
}
