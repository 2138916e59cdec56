# Strip four times as wide as tall, with a 14-um channel between lanes 2 and 3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1211760 302940 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 22400 BY 1 STEP 54 0 ;
ROW ROW_1105 asap7sc7p5t 1080 299430 N DO 22400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_lane0 dlf_lane + FIXED ( 4752 30672 ) N ;
    - u_lane1 dlf_lane + FIXED ( 206496 30672 ) N ;
    - u_lane2 dlf_lane + FIXED ( 408672 30672 ) N ;
    - u_lane3 dlf_lane + FIXED ( 614848 30672 ) N ;
    - u_lane4 dlf_lane + FIXED ( 816592 30672 ) N ;
    - u_lane5 dlf_lane + FIXED ( 1018768 30672 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
