VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chained ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 43224 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 11070 10800 N DO 905 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 11070 11070 FS DO 905 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 540 42390 FS DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_bank fakeregfile_128x64 + FIXED ( 540 6480 ) FN ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 20000 11070 ) FS ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 30000 11070 ) FS ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -29700 -144 ) ( 29700 144 )
        + FIXED ( 30240 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -29700 -144 ) ( 29700 144 )
        + FIXED ( 30240 8100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 6012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 7020 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 8028 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 60445 9036 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 10044 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 60438 11052 ) N ;
END PINS
END DESIGN
