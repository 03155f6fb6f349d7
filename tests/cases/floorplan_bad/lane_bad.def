# ----------------------------------------------------------------------------
# lane_bad.def
# Lane floorplan that breaks the floorplan rules
# ----------------------------------------------------------------------------
# Faults: the first outline (146.88 by 176.04 um) in place of the settings',
# hash bank 3 turned R180 with its pins to the die edge, a cell in the keep-out
# of window bank 1, tok_valid on the south edge, a chain on M7 pins, scan_in[3]
# open, and one flip-flop on no chain. Utilization is far below 53%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lze_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146880 176040 ) ;
COMPONENTS 13 ;
    - window0 fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - window1 fakeram_256x128 + FIXED ( 37260 0 ) N ;
    - window2 fakeram_256x128 + FIXED ( 92880 0 ) FN ;
    - window3 fakeram_256x128 + FIXED ( 130140 0 ) N ;
    - hash0 fakeram_256x64 + FIXED ( 0 88320 ) FN ;
    - hash1 fakeram_256x64 + FIXED ( 37260 88320 ) N ;
    - hash2 fakeram_256x64 + FIXED ( 92880 88320 ) FN ;
    - hash3 fakeram_256x64 + FIXED ( 130140 88320 ) S ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 150000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 62000 150000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 64000 150000 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 54500 40000 ) N ;
    - tie TIELOx1_ASAP7_75t_R + PLACED ( 70000 160000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 73452 175998 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 20000 175998 ) N ;
    - scan_out[0] + NET chain_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 175998 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 175998 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23000 175998 ) N ;
    - tok_valid + NET tok_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 42 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( stray A ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( tie L ) + USE SIGNAL ;
END NETS
END DESIGN
