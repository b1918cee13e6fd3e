VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 700560 ) ;
COMPONENTS 6 ;
    - u_history0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 4800 570780 ) E ;
    - u_keepout_intruder sg13g2_inv_1 + PLACED ( 60000 566000 ) N ;
    - u_chain_first sg13g2_sdfrbpq_1 + PLACED ( 900000 100000 ) N ;
    - u_sync/stage1 sg13g2_sdfrbpq_1 + PLACED ( 910000 100000 ) N ;
    - u_tie sg13g2_tiehi + PLACED ( 920000 100000 ) N ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 930000 100000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1100 -1000 ) ( 1100 1000 )
        + FIXED ( 500000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -1100 -1000 ) ( 1100 1000 )
        + FIXED ( 520000 1000 ) N ;
    - clk_br + NET clk_br + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1000320 20160 ) N ;
    - clk_other + NET clk_other + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1000320 25200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1000320 30240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -400 ) ( 150 400 )
        + FIXED ( 960000 700160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 1000320 35280 ) N ;
    - basis_valid + NET basis_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -400 ) ( 150 400 )
        + FIXED ( 100320 400 ) N ;
END PINS
NETS 8 ;
    - clk_br ( PIN clk_br ) ( u_chain_first CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - clk_other ( PIN clk_other ) ( u_sync/stage1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain_first SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain_first SCD ) + USE SIGNAL ;
    - chain_link ( u_chain_first Q ) ( u_sync/stage1 SCD ) + USE SIGNAL ;
    - tie_high ( u_tie L_HI ) ( u_sync/stage1 D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync/stage1 Q ) + USE SIGNAL ;
    - basis_valid ( PIN basis_valid ) ( u_plain D ) + USE SIGNAL ;
END NETS
END DESIGN
