VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO good
  FOREIGN good 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 22 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10 0.24 10.024 ;
    END
  END core_clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 21.76 5.024 22 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 21.76 6.024 22 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.24 ;
    END
  END data_out
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.24 12.024 ;
    END
  END fabric_clk
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14 0.24 14.024 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16 0.24 16.024 ;
    END
  END in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 21 ;
        RECT  12 1 13.6 21 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 7.6 21 ;
        RECT  16 1 17.6 21 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 22 ;
    LAYER M2 ;
     RECT  0 0 20 22 ;
    LAYER M3 ;
     RECT  0 0 20 22 ;
    LAYER M4 ;
     RECT  0 0 20 22 ;
    LAYER M5 ;
     RECT  0 0 20 22 ;
    LAYER M6 ;
     RECT  0 0 20 22 ;
    LAYER M7 ;
     RECT  0 0 20 22 ;
    LAYER M8 ;
     RECT  0 0 20 22 ;
    LAYER M9 ;
     RECT  0 0 20 22 ;
  END
END good
END LIBRARY
