# flow/abstract_1_3.lef cut to clk_core by hand, with the pin's rectangle written as a polygon
# expect: POLYGON in pin clk_core is not read by this check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dsfec
  ORIGIN 0 0 ;
  SIZE 145.314 BY 92.34 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON 76.992 0 77.016 0 77.016 0.084 76.992 0.084 ;
    END
  END clk_core
  OBS
    LAYER M7 ;
      RECT 0 0 1.4 92.34 ;
  END
END dsfec

END LIBRARY
