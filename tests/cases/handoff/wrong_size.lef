VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 6 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.2 2.8 5.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 0.2 6.8 5.2 ;
    END
  END VSS
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.688 0.048 2.712 ;
    END
  END a
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 5.352 5.012 5.4 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.952 2.688 10 2.712 ;
    END
  END y
  OBS
    LAYER M1 ;
     RECT  0 0 10 5.4 ;
    LAYER M2 ;
     RECT  0 0 10 5.4 ;
    LAYER M3 ;
     RECT  0 0 10 5.4 ;
    LAYER M4 ;
     RECT  0 0 10 5.4 ;
    LAYER M5 ;
     RECT  0 0 10 5.4 ;
    LAYER M6 ;
     RECT  0 0 10 5.4 ;
    LAYER M7 ;
     RECT  0 0 10 5.4 ;
    LAYER M8 ;
     RECT  0 0 10 5.4 ;
    LAYER M9 ;
     RECT  0 0 2 5.4 ;
     RECT  2 0 2.8 0.2 ;
     RECT  2 5.2 2.8 5.4 ;
     RECT  2.8 0 6 5.4 ;
     RECT  6 0 6.8 0.2 ;
     RECT  6 5.2 6.8 5.4 ;
     RECT  6.8 0 10 5.4 ;
  END
END tiny
END LIBRARY
