VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.0 BY 1.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M2 ;
        RECT 0.0 0.49 1.0 0.51 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.0 0.0 1.0 1.0 ;
  END
END blk

END LIBRARY
