# --------------------------------------------------------------------
# power_register_bad.awk
# Power table with one register 2% above its figure
# --------------------------------------------------------------------

BEGIN { FS = OFS = "\t" }
!done && $2 ~ /^SDFH/ {
    $3 = sprintf("%.12g", $3 * 1.02)
    $6 = sprintf("%.12g", $6 * 1.02)
    done = 1
}
{ print }
