# Written by hand: two scan registers with hold chains on their scan and data
# inputs, for scripts/buffer_census.py. make buffer-census-bad reads it as it
# is and then with one fault planted in a copy at a time.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 216 0 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 270 1620 ) N ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9720 1620 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 2160 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 2160 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 2700 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2700 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1620 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10800 1620 ) N ;
    - scan_out + NET n_q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10800 2160 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) + USE CLOCK
      + ROUTED M2 ( 1100 2700 ) ( 5420 * ) ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - n_din ( input1 Y ) ( r0 D )
      ( _1_ B ) + USE SIGNAL
      + ROUTED M2 ( 300 1620 ) ( 3260 * )
      NEW M3 ( 1100 1620 ) ( * 300 ) ;
    - scan_in ( PIN scan_in ) ( hold1 A ) + USE SIGNAL ;
    - n_si0 ( hold1 Y ) ( r0 SI ) + USE SIGNAL ;
    - n_q0 ( r0 QN ) ( hold2 A ) ( _1_ A ) + USE SIGNAL ;
    - n_h2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - n_h3 ( hold3 Y ) ( r1 SI ) + USE SIGNAL ;
    - n_g ( _1_ Y ) ( hold4 A ) + USE SIGNAL ;
    - n_h4 ( hold4 Y ) ( r1 D ) + USE SIGNAL ;
    - n_q1 ( r1 QN ) ( output1 A ) ( PIN scan_out ) + USE SIGNAL ;
    - dout ( output1 Y ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
