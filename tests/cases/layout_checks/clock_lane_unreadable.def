# Lane with a routing word that DEF does not define
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 10000 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4000 8100 ) N ;
    - state_reg SDFHx1_ASAP7_75t_R + PLACED ( 5000 8100 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 10008 250 ) N ;
    - vec_data + NET vec_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8200 ) N ;
    - upd_data + NET upd_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 19958 8200 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M5 ( 10008 250 ) ( * 1200 )
      NEW M4 ( 10008 1200 ) ( 10027 * )
      NEW M4 ( 10008 1200 ) VIA45
      NEW M3 ( 10027 1200 ) VIA34
      NEW M2 ( 10027 1200 ) VIA23
      NEW M1 ( 10027 1200 ) VIA12 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M1 ( 10348 1200 ) VIA12
      NEW M2 ( 10348 1200 ) VIA23
      NEW M3 ( 10348 1200 ) VIA34
      NEW M4 ( 10348 1200 ) ( 10392 * )
      NEW M4 ( 10392 1200 ) VIA45
      NEW M5 ( 10392 1200 ) ( * 4000 )
      NEW M5 ( 10392 4000 ) VIA56
      NEW M6 ( 10392 4000 ) ( 4027 * )
      NEW M5 ( 4027 4000 ) VIA56
      NEW M5 ( 4027 4000 ) ( * 8200 )
      NEW M4 ( 4027 8200 ) VIA45
      NEW M3 ( 4027 8200 ) VIA34
      NEW M2 ( 4027 8200 ) VIA23
      NEW M1 TAPER ( 4027 8200 ) VIA12 ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( state_reg CLK ) + USE CLOCK
      + ROUTED M1 ( 4348 8200 ) VIA12
      NEW M2 ( 4348 8200 ) ( 5108 * ) BRIDGE
      NEW M1 ( 5108 8200 ) VIA12 ;
    - vec_data ( PIN vec_data ) ( state_reg D ) + USE SIGNAL
      + ROUTED M4 ( 42 8200 ) ( 5405 * ) ( * 8216 )
      NEW M3 ( 5405 8216 ) VIA34
      NEW M2 ( 5405 8216 ) VIA23
      NEW M1 ( 5405 8216 ) VIA12 ;
    - upd_data ( state_reg QN ) ( PIN upd_data ) + USE SIGNAL
      + ROUTED M1 ( 6323 8200 ) VIA12
      NEW M2 ( 6323 8200 ) VIA23
      NEW M3 ( 6323 8200 ) VIA34
      NEW M4 ( 6323 8200 ) ( 19958 * ) ;
END NETS
END DESIGN
