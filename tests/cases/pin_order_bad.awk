# --------------------------------------------------------------------
# pin_order_bad.awk
# Pin order with s_valid and fe_rst_n swapped
# --------------------------------------------------------------------

BEGIN { FS = "," }

$1 == "fe_rst_n" { held = $0; next }
$1 == "s_valid" && held != "" { print; print held; held = ""; next }
{ print }
