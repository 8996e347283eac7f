# --------------------------------------------------------------------
# abstract_bad.sed
# Abstract with a notch-side pin on M5 and M1 blocked in the notch
# --------------------------------------------------------------------

0,/^      LAYER M4 ;$/s//      LAYER M5 ;/
/^    LAYER M1 ;$/a\     RECT  200 150 210 160 ;
