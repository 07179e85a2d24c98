VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l_block
  FOREIGN l_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2.6 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3 0 4.6 10 ;
    END
  END VSS
  OBS
    LAYER OVERLAP ;
     RECT  0 0 10 10 ;
    LAYER M4 ;
     RECT  0 0 10 10 ;
  END
END l_block
END LIBRARY
