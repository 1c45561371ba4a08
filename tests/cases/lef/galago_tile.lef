# -----------------------------------------------------------------------------
# galago_tile.lef : small tile abstract for the LEF comparison
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO galago_tile
  FOREIGN galago_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 97.2 BY 145.8 ;
  PIN act_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.176 0 34.2 0.084 ;
    END
  END act_credit
  PIN act_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.152 0 37.176 0.084 ;
    END
  END act_data[0]
  PIN act_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  44.568 0 44.586 0.037 ;
    END
  END act_data[10]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.084 72.936 ;
    END
  END clk
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  55.008 0 55.026 0.037 ;
    END
  END drain_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 142.233 96.12 142.521 ;
        RECT  1.08 136.833 96.12 137.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 6.849 96.12 7.137 ;
        RECT  1.08 1.449 96.12 1.737 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 97.2 145.8 ;
    LAYER M2 ;
     RECT  0 0 97.2 145.8 ;
    LAYER M3 ;
     RECT  0 0 97.2 145.8 ;
    LAYER M4 ;
     RECT  0 0 97.2 145.8 ;
    LAYER M5 ;
     RECT  0 0 97.2 145.8 ;
    LAYER M6 ;
     RECT  0 0 97.2 145.8 ;
  END
END galago_tile

END LIBRARY
