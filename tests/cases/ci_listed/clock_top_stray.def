# Top with a clock trunk run on M5
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dlf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210000 240000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3850 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 105000 1080 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 110000 8100 ) N ;
    - ingress_reg SDFHx1_ASAP7_75t_R + PLACED ( 111000 8100 ) N ;
    - u_lane0 dlf_lane + FIXED ( 4752 30672 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 105000 250 ) N ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8216 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M5 ( 105000 250 ) ( * 600 )
      NEW M5 ( 105000 600 ) VIA56
      NEW M6 ( 105000 600 ) ( * 1200 ) ( 105027 * )
      NEW M6 ( 105027 1200 ) VIA56
      NEW M5 ( 105027 1200 ) VIA45
      NEW M4 ( 105027 1200 ) VIA34
      NEW M3 ( 105027 1200 ) VIA23
      NEW M2 ( 105027 1200 ) VIA12 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_lane0 core_clk ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK
      + ROUTED M1 ( 105348 1200 ) VIA12
      NEW M2 ( 105348 1200 ) VIA23
      NEW M3 ( 105348 1200 ) VIA34
      NEW M4 ( 105348 1200 ) VIA45
      NEW M5 ( 105348 1200 ) VIA56
      NEW M6 ( 105348 1200 ) ( * 2000 ) ( 100764 * )
      NEW M6 ( 100764 2000 ) VIA67
      NEW M7 ( 100764 2000 ) ( * 30900 )
      NEW M7 ( 100764 30900 ) VIA67
      NEW M6 ( 100764 30900 ) VIA56
      NEW M6 ( 105348 2000 ) VIA56
      NEW M5 ( 105348 2000 ) ( 110027 * )
      NEW M5 ( 110027 2000 ) VIA56
      NEW M6 ( 110027 2000 ) VIA67
      NEW M7 ( 110027 2000 ) ( * 8200 )
      NEW M7 ( 110027 8200 ) VIA67
      NEW M6 ( 110027 8200 ) VIA56
      NEW M5 ( 110027 8200 ) VIA45
      NEW M4 ( 110027 8200 ) VIA34
      NEW M3 ( 110027 8200 ) VIA23
      NEW M2 ( 110027 8200 ) VIA12 ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( ingress_reg CLK ) + USE CLOCK
      + ROUTED M1 ( 110348 8200 ) VIA12
      NEW M2 ( 110348 8200 ) ( 111108 * )
      NEW M1 ( 111108 8200 ) VIA12 ;
    - tap_valid ( PIN tap_valid ) ( ingress_reg D ) + USE SIGNAL
      + ROUTED M4 ( 42 8216 ) ( 111405 * )
      NEW M3 ( 111405 8216 ) VIA34
      NEW M2 ( 111405 8216 ) VIA23
      NEW M1 ( 111405 8216 ) VIA12 ;
END NETS
END DESIGN
