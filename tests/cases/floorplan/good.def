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
COMPONENTS 19 ;
    - u_bank fakeregfile_128x64 + FIXED ( 540 6480 ) FN ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 20000 11070 ) FS ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 30000 11070 ) FS ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 30024 540 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 30186 540 ) N ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 30510 540 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 30834 540 ) N ;
    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 31158 540 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 31482 540 ) N ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 31644 540 ) N ;
    - spare_g00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 30024 810 ) FS ;
    - spare_g00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 30564 810 ) FS ;
    - spare_g00_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 31050 810 ) FS ;
    - spare_g00_buf BUFx2_ASAP7_75t_R + FIXED ( 31698 810 ) FS ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 31968 810 ) FS ;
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
NETS 10 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( spare_g00_dff CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( f3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f1 QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f3 QN ) + USE SIGNAL ;
    - n0 ( f0 QN ) ( f1 D ) ( f1 SI ) ( f2 D ) + USE SIGNAL ;
    - n1 ( b0 Y ) ( f2 SI ) + USE SIGNAL ;
    - n2 ( f2 QN ) ( f0 D ) ( f3 D ) ( f3 SI ) + USE SIGNAL ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A )
      ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B )
      ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 ) ( spare_g00_aoi22 B1 )
      ( spare_g00_aoi22 B2 ) ( spare_g00_ao22 A1 ) ( spare_g00_ao22 A2 ) ( spare_g00_ao22 B1 ) ( spare_g00_ao22 B2 )
      ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_buf A ) ( spare_g00_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
