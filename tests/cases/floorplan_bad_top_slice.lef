VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lvc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 10.800 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.388 0.240 5.412 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 10.800 ;
  END
END lvc_slice

END LIBRARY
