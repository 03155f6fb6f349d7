# ----------------------------------------------------------------------------
# lane_case.def
# Small routed lane corner for the DEF digest compare
# ----------------------------------------------------------------------------
# The digest is written from this file as it stands. The sed scripts beside
# it move hash_q[1] by one site, lengthen one wire of net hash_d[1], and cut
# the file off after its last net.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lze_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_1_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 0 1620 N DO 80 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 8 STEP 270 LAYER M2 ;
TRACKS X 9 DO 120 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M3 ;
GCELLGRID X 0 DO 2 STEP 2160 ;
GCELLGRID Y 0 DO 2 STEP 1080 ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )
      + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1350 ) FS ;
    - u_hasher.hash_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_hasher.hash_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_hasher._0412_ XOR2xp5_ASAP7_75t_R + PLACED ( 1944 270 ) FS ;
    - u_hasher._0413_ XOR2xp5_ASAP7_75t_R + PLACED ( 1944 540 ) N ;
    - clkbuf_3_2_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 810 ) FS ;
    - FILLER_0_48 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 270 ) FS ;
    - FILLER_1_48 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2592 540 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 2727 2118 ) N ;
    - hash_in[0] + NET hash_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -42 ) ( 9 42 )
        + FIXED ( 2079 2118 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 4320 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 4320 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 1620 ) ( 4320 1620 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_3_2_0_clk A ) + USE CLOCK
      + ROUTED M3 ( 2727 945 ) ( * 2118 )
      NEW M2 ( 2727 945 ) VIA23_1_3_36_36 ;
    - clknet_3_2_0_clk ( clkbuf_3_2_0_clk Y ) ( u_hasher.hash_q\[0\]$_DFF_P_ CLK ) ( u_hasher.hash_q\[1\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 621 405 ) ( * 675 )
      NEW M2 ( 621 675 ) ( 2889 * )
      NEW M3 ( 2889 675 ) ( * 945 )
      NEW M2 ( 621 405 ) VIA23_1_3_36_36
      NEW M2 ( 621 675 ) VIA23_1_3_36_36
      NEW M2 ( 2889 945 ) VIA23_1_3_36_36 ;
    - hash_d\[0\] ( u_hasher._0412_ Y ) ( u_hasher.hash_q\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 783 405 ) ( 2133 * ) ;
    - hash_d\[1\] ( u_hasher._0413_ Y ) ( u_hasher.hash_q\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 783 675 ) ( 1323 * )
      NEW M3 ( 1323 675 ) ( * 1125 )
      NEW M2 ( 1323 1125 ) ( 2133 * )
      NEW M3 ( 2133 675 ) ( * 1125 )
      NEW M2 ( 1323 675 ) VIA23_1_3_36_36
      NEW M2 ( 1323 1125 ) VIA23_1_3_36_36 ;
    - hash_in[0] ( PIN hash_in[0] ) ( u_hasher._0412_ A ) ( u_hasher._0413_ A ) + USE SIGNAL
      + ROUTED M3 ( 2079 405 ) ( * 2118 )
      NEW M2 ( 2079 405 ) VIA23_1_3_36_36
      NEW M2 ( 2079 675 ) VIA23_1_3_36_36 ;
END NETS
END DESIGN
