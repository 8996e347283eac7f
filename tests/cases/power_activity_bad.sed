# --------------------------------------------------------------------
# power_activity_bad.sed
# Activity table whose first density is not a number
# --------------------------------------------------------------------

0,/^set "::so::activity(/s/{[^ ]* /{high /
