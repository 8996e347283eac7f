# --------------------------------------------------------------------
# fast_abstract_bad.awk
# Abstract 0.216 um wider with s_valid 0.864 um further north
# --------------------------------------------------------------------

/^  SIZE / && !resized {
    $0 = sprintf("  SIZE %.3f BY %s ;", $2 + 0.216, $4)
    resized = 1
}

/^  PIN s_valid$/ { in_pin = 1 }
/^  END s_valid$/ { in_pin = 0 }

in_pin && /^ *RECT / && !moved {
    $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 0.864, $4, $5 + 0.864)
    moved = 1
}

{ print }
