VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN warminster_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1500000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 34020 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 30240 1400000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_cap_mem.u_macro RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 200000 100000 ) N ;
    - u_grid_mem_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200000 900000 ) N + HALO 10000 10000 5000 0 ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 40320 30240 ) N ;
    - chain_second sg13g2_sdfrbpq_1 + PLACED ( 80640 30240 ) N ;
    - loose_flop sg13g2_sdfrbpq_1 + PLACED ( 120960 30240 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 161280 30240 ) N ;
    - enable_buffer sg13g2_buf_1 + PLACED ( 201600 30240 ) N ;
    - fill sg13g2_fill_2 + PLACED ( 241920 30240 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1499640 750000 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 1499640 700000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 340000 360 ) N ;
    - fe_valid + NET fe_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360000 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 250000 1495000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2500 -5000 ) ( 2500 5000 )
        + FIXED ( 700000 1495000 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( chain_first CLK ) ( plain_flop CLK ) ( loose_flop CLK ) ;
    - pclk ( PIN pclk ) ( chain_second CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) ;
    - link ( chain_first Q ) ( chain_second SCD ) ( plain_flop D ) ;
    - plain_q ( plain_flop Q ) ( loose_flop SCD ) ;
    - scan_out[0] ( chain_second Q ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) ;
END NETS
END DESIGN
