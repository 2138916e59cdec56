# Ten logic cells, four of them SLVT, beside SLVT fill, decap and taps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - state_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - state_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold_0 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - hold_1 BUFx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - rebuffer_0 BUFx4_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - sum_0 NAND2xp5_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - sum_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - sum_2 XOR2xp5_ASAP7_75t_SL + PLACED ( 10800 1080 ) N ;
    - sum_3 INVx2_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 12960 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + FIXED ( 14040 1080 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_SL + PLACED ( 15120 1080 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_SL + PLACED ( 16200 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_SL + PLACED ( 17280 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 18360 1080 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 18900 1080 ) N ;
END COMPONENTS
END DESIGN
