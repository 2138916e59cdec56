# Chain 0 with the top's flop and lockup latch ahead of the lanes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1211760 302940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 22400 BY 1 STEP 54 0 ;
ROW ROW_1105 asap7sc7p5t 1080 299430 N DO 22400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_lane0 dlf_lane + FIXED ( 4752 30672 ) N ;
    - u_lane1 dlf_lane + FIXED ( 206496 30672 ) N ;
    - u_lane2 dlf_lane + FIXED ( 408672 30672 ) N ;
    - u_lane3 dlf_lane + FIXED ( 614848 30672 ) N ;
    - u_lane4 dlf_lane + FIXED ( 816592 30672 ) N ;
    - u_lane5 dlf_lane + FIXED ( 1018768 30672 ) N ;
    - state_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 250 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -250 -12 ) ( 250 12 ) + PLACED ( 1211510 120000 ) N ;
END PINS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( state_reg_0 SI ) ;
    - scan_chain_0_state_reg_0 ( state_reg_0 QN ) ( scan_lockup_0 D ) ;
    - scan_chain_0_scan_lockup_0 ( scan_lockup_0 Q ) ( u_lane0 scan_in[0] ) ;
    - scan_chain_0_u_lane0 ( u_lane0 scan_out[0] ) ( u_lane1 scan_in[0] ) ;
    - scan_chain_0_u_lane1 ( u_lane1 scan_out[0] ) ( u_lane2 scan_in[0] ) ;
    - scan_chain_0_u_lane2 ( u_lane2 scan_out[0] ) ( u_lane3 scan_in[0] ) ;
    - scan_chain_0_u_lane3 ( u_lane3 scan_out[0] ) ( u_lane4 scan_in[0] ) ;
    - scan_chain_0_u_lane4 ( u_lane4 scan_out[0] ) ( u_lane5 scan_in[0] ) ;
    - scan_out[0] ( u_lane5 scan_out[0] ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
