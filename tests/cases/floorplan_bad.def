# --------------------------------------------------------------------
# floorplan_bad.def
# Floorplan that check_floorplan.py must reject
# --------------------------------------------------------------------
# The posterior RAMs face west, s_valid sits on the south edge, the box is square and no scan
# flop is present, so each of these must be reported.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN schio ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 0 ) ( 200000 110000 ) ( 120000 110000 ) ( 120000 200000 ) ( 0 200000 ) ;
COMPONENTS 4 ;
    - u_exchange_post0.u_ram fakeregfile_128x64 + FIRM ( 90072 2160 ) N ;
    - u_exchange_post1.u_ram fakeregfile_128x64 + FIRM ( 100440 2160 ) N ;
    - u_exchange_post2.u_ram fakeregfile_128x64 + FIRM ( 110808 2160 ) N ;
    - g1 NAND2xp5_ASAP7_75t_L + PLACED ( 85050 10260 ) N ;
END COMPONENTS
PINS 1 ;
    - s_valid + NET s_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 150012 96 ) N ;
END PINS
NETS 1 ;
    - s_valid ( PIN s_valid ) ( g1 A ) + USE SIGNAL ;
END NETS
END DESIGN
