# Tile with its register spare flop on the clk tree
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 450000 225000 ) ;
ROW ROW_1 asap7sc7p5t 119394 540 FS DO 3911 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 119394 810 N DO 3911 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 46 ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 119394 1080 ) FS ;
    - TAP_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 119394 810 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 200000 100000 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_R + FIXED ( 140022 540 ) FS ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 140184 540 ) FS ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 140508 540 ) FS ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 140832 540 ) FS ;
    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 141156 540 ) FS ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 141480 540 ) FS ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 141642 540 ) FS ;
    - clkbuf_root_clk_reg BUFx4_ASAP7_75t_R + PLACED ( 141804 540 ) FS ;
    - spare_g00_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 140022 810 ) N ;
    - spare_g00_ao22 AO22x1_ASAP7_75t_R + FIXED ( 140562 810 ) N ;
    - spare_g00_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 141048 810 ) N ;
    - spare_g00_buf BUFx2_ASAP7_75t_R + FIXED ( 141696 810 ) N ;
    - spare_g00_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 141966 810 ) N ;
    - spare_g00_dff_reg DFFHQNx1_ASAP7_75t_R + FIXED ( 143046 810 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 144126 810 ) N ;
    - spare_g01_tie TIELOx1_ASAP7_75t_R + FIXED ( 204984 99900 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 205146 99900 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 205470 99900 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 205794 99900 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 206118 99900 ) N ;
    - spare_g01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 206442 99900 ) N ;
    - spare_g01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 206604 99900 ) N ;
    - spare_g01_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 204984 100170 ) FS ;
    - spare_g01_ao22 AO22x1_ASAP7_75t_R + FIXED ( 205524 100170 ) FS ;
    - spare_g01_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 206010 100170 ) FS ;
    - spare_g01_buf BUFx2_ASAP7_75t_R + FIXED ( 206658 100170 ) FS ;
    - spare_g01_dff DFFHQNx1_ASAP7_75t_R + FIXED ( 206928 100170 ) FS ;
    - u_acc.g_poly\[0\].g_bank\[0\].u_ram.u_ram fakeram7_256x32 + FIXED ( 117342 19440 ) FN ;
    - u_acc.g_poly\[0\].g_bank\[1\].u_ram.u_ram fakeram7_256x32 + FIXED ( 162486 19440 ) N ;
    - u_acc.g_poly\[0\].g_bank\[2\].u_ram.u_ram fakeram7_256x32 + FIXED ( 171072 19440 ) FN ;
    - u_acc.g_poly\[0\].g_bank\[3\].u_ram.u_ram fakeram7_256x32 + FIXED ( 216216 19440 ) N ;
    - u_acc.g_poly\[1\].g_bank\[0\].u_ram.u_ram fakeram7_256x32 + FIXED ( 224802 19440 ) FN ;
    - u_acc.g_poly\[1\].g_bank\[1\].u_ram.u_ram fakeram7_256x32 + FIXED ( 269946 19440 ) N ;
    - u_acc.g_poly\[1\].g_bank\[2\].u_ram.u_ram fakeram7_256x32 + FIXED ( 278532 19440 ) FN ;
    - u_acc.g_poly\[1\].g_bank\[3\].u_ram.u_ram fakeram7_256x32 + FIXED ( 323676 19440 ) N ;
    - u_engine0 bru_engine + FIXED ( 0 111064 ) N ;
    - u_engine1 bru_engine + FIXED ( 0 288 ) FS ;
    - u_engine2 bru_engine + FIXED ( 332640 111064 ) FN ;
    - u_engine3 bru_engine + FIXED ( 332640 288 ) S ;
    - u_key_buffer.g_ram\[0\].u_ram.u_ram fakeram7_256x256 + FIXED ( 123822 140400 ) FN ;
    - u_key_buffer.g_ram\[1\].u_ram.u_ram fakeram7_256x256 + FIXED ( 191430 140400 ) N ;
    - u_key_buffer.g_ram\[2\].u_ram.u_ram fakeram7_256x256 + FIXED ( 224910 140400 ) FN ;
    - u_key_buffer.g_ram\[3\].u_ram.u_ram fakeram7_256x256 + FIXED ( 292518 140400 ) N ;
END COMPONENTS
PINS 20 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -112329 ) ( 800 112329 )
        + FIXED ( 11250 112500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -112329 ) ( 800 112329 )
        + FIXED ( 33750 112500 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 224988 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 222864 34 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 222000 42 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 221000 42 ) N ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170000 224958 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170048 224958 ) N ;
    - key_data[1] + NET key_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 170096 224958 ) N ;
    - ct_valid + NET ct_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 109260 ) N ;
    - ct_data[0] + NET ct_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 109356 ) N ;
    - ct_data[1] + NET ct_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 109584 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 449958 109260 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 449958 109356 ) N ;
    - res_data[1] + NET res_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 449958 109452 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 220000 42 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 219000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 218000 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 217000 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 216000 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 0 100288 ) ( 117342 111064 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 11250 171 ) ( 11250 224829 )
      NEW M8 1600 + SHAPE STRIPE ( 0 11250 ) ( 450000 11250 )
      NEW M8 0 + SHAPE STRIPE ( 11250 11250 ) via8_9_1600_1600_14_14_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 33750 171 ) ( 33750 224829 )
      NEW M8 1600 + SHAPE STRIPE ( 0 33750 ) ( 450000 33750 ) ;
END SPECIALNETS
NETS 8 ;
    - key_data[0] ( PIN key_data[0] ) ( u_buf A ) + USE SIGNAL
      + ROUTED M5 ( 170048 224958 ) ( * 200000 ) VIA45
      NEW M4 ( 170048 200000 ) ( 200000 * ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 224988 42 ) ( * 5000 ) VIA56
      NEW M6 ( 224988 5000 ) ( 226000 * ) VIA67
      NEW M7 ( 226000 5000 ) ( * 8000 ) ;
    - n1 ( u_buf Y ) + USE SIGNAL
      + ROUTED M2 ( 200000 100135 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 200000 100135 ) ( 200500 * ) VIA23
      NEW M3 ( 200500 100135 ) ( * 101000 )
      NEW M3 TAPER ( 200500 101000 ) ( * 102000 )
      NEW M1 ( 200000 100135 ) VIA12 ;
    - clk_reg ( PIN clk_reg ) ( clkbuf_root_clk_reg A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( spare_g00_dff CLK ) ( spare_g01_dff CLK ) ( spare_g00_dff_reg CLK ) + USE CLOCK ;
    - clknet_root_clk_reg ( clkbuf_root_clk_reg Y ) + USE CLOCK ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A )
      ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A )
      ( spare_g00_nor2_1 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_aoi22 A1 ) ( spare_g00_aoi22 A2 )
      ( spare_g00_aoi22 B1 ) ( spare_g00_aoi22 B2 ) ( spare_g00_ao22 A1 ) ( spare_g00_ao22 A2 ) ( spare_g00_ao22 B1 )
      ( spare_g00_ao22 B2 ) ( spare_g00_xor2 A ) ( spare_g00_xor2 B ) ( spare_g00_buf A ) ( spare_g00_dff D )
      ( spare_g00_dff_reg D ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tie L ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A )
      ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A )
      ( spare_g01_nor2_1 B ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_aoi22 A1 ) ( spare_g01_aoi22 A2 )
      ( spare_g01_aoi22 B1 ) ( spare_g01_aoi22 B2 ) ( spare_g01_ao22 A1 ) ( spare_g01_ao22 A2 ) ( spare_g01_ao22 B1 )
      ( spare_g01_ao22 B2 ) ( spare_g01_xor2 A ) ( spare_g01_xor2 B ) ( spare_g01_buf A ) ( spare_g01_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
