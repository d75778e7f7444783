# ----------------------------------------------------------------------------
# frame.lef : released abstract of the five-pin frame
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO corridor_tm
  FOREIGN corridor_tm 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.992 0 20.016 0.084 ;
    END
  END clk_core
  PIN pdcp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.992 0.084 8.016 ;
    END
  END pdcp_valid
  PIN rlc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 7.992 40 8.016 ;
    END
  END rlc_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 29 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  13.2 1 14.8 29 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  1.5 1 6.5 2 ;
    LAYER M2 ;
     RECT  4 16 12 28 ;
  END
END corridor_tm

END LIBRARY
