# Test abstract of scripts/integration_tables.py: a 20 x 10 um block "tiny" with pins on every edge,
# scan pins that alternate in two places on the north edge, and supply straps inside the outline.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.48 1.024 ;
    END
  END clk
  PIN a_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.48 2.024 ;
    END
  END a_data[0]
  PIN a_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3 0.48 3.024 ;
    END
  END a_data[1]
  PIN b_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.48 ;
    END
  END b_out[0]
  PIN b_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 0 3.024 0.48 ;
    END
  END b_out[1]
  PIN b_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.48 ;
    END
  END b_valid
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.52 5 20 5.024 ;
    END
  END en
  PIN s_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 9.52 10.024 10 ;
    END
  END s_in[0]
  PIN s_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.5 9.52 10.524 10 ;
    END
  END s_out[0]
  PIN s_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11 9.52 11.024 10 ;
    END
  END s_in[1]
  PIN s_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.5 9.52 11.524 10 ;
    END
  END s_out[1]
  PIN s_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16 9.52 16.024 10 ;
    END
  END s_in[2]
  PIN s_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.5 9.52 16.524 10 ;
    END
  END s_out[2]
  PIN s_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17 9.52 17.024 10 ;
    END
  END s_in[3]
  PIN s_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.5 9.52 17.524 10 ;
    END
  END s_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  8 1 8.2 9 ;
        RECT  14 1 14.2 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  9 1 9.2 9 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0.6 0.6 19.4 9.4 ;
  END
END tiny
END LIBRARY
