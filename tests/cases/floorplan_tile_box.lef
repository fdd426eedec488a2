VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dsl_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dsl_tile 0 0 ;
  SIZE 10.800 BY 10.800 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 10.600 4.308 10.800 4.332 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.600 5.268 10.800 5.292 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.600 6.228 10.800 6.252 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 10.800 10.800 ;
    LAYER M4 ;
      RECT 0.000 0.000 10.500 10.800 ;
  END
END dsl_tile

END LIBRARY
