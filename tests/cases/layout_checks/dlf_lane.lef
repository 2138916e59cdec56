# Lane abstract for the layout check tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dlf_lane
  FOREIGN dlf_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 192 BY 185 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96 0 96.024 0.5 ;
    END
  END core_clk
  PIN vec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90 0 90.024 0.5 ;
    END
  END vec_valid
END dlf_lane

END LIBRARY
