# ============================================================
# abstract.lef
# Abstract of the block as the router writes it
# ============================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_case
  FOREIGN handoff_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 2 10.8 28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  29.2 2 30.8 28 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.988 0.084 10.012 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END data_out
  OBS
    LAYER M1 ;
     RECT  0 0 40 30 ;
    LAYER M2 ;
     RECT  0 0 40 30 ;
    LAYER M3 ;
     RECT  0 0 40 30 ;
    LAYER M4 ;
     RECT  0 0 40 30 ;
    LAYER M5 ;
     RECT  0 0 40 30 ;
    LAYER M8 ;
     RECT  0 0 40 30 ;
    LAYER M9 ;
     RECT  0 0 40 30 ;
  END
END handoff_case
END LIBRARY
