# --------------------------------------------------------------------
# model_bad.awk
# Late m_last clock-to-output made 5% slower
# --------------------------------------------------------------------

/^ *pin\("/ { in_pin = ($0 ~ /pin\("m_last"\)/) }
in_pin && /timing\(\)/ { early = 0; rising = 0 }
in_pin && /sdf_cond/ { early = 1 }
in_pin && /timing_type : rising_edge;/ { rising = 1 }

in_pin && rising && !early && !done && /cell_rise\(/ {
    scaling = 1
    print
    next
}

scaling {
    rest = $0
    line = ""
    while (match(rest, /[0-9]+(\.[0-9]+)?/)) {
        line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) * 1.05)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest
    if ($0 ~ /}/) {
        scaling = 0
        done = 1
    }
}

{ print }
