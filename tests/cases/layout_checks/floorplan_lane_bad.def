# Lane outline that holds the SRAMs and a few cells, far below its utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192000 185000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3515 BY 1 STEP 54 0 ;
ROW ROW_676 asap7sc7p5t 1080 183600 N DO 3515 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_fs0.u_macro fakeram_256x128 + FIXED ( 147420 99864 ) FS ;
    - u_fs1.u_macro fakeram_256x128 + FIXED ( 174150 99864 ) FS ;
    - u_mag0.u_macro fakeram_256x128 + FIXED ( 11070 99864 ) FS ;
    - u_mag1.u_macro fakeram_256x128 + FIXED ( 37800 99864 ) FS ;
    - u_mag2.u_macro fakeram_256x128 + FIXED ( 93960 99864 ) FS ;
    - u_mag3.u_macro fakeram_256x128 + FIXED ( 120690 99864 ) FS ;
    - u_weight0.u_macro fakeram7_64x256 + FIXED ( 1080 15168 ) FN ;
    - u_weight1.u_macro fakeram7_64x256 + FIXED ( 157626 15168 ) N ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 95202 1080 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 50220 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
