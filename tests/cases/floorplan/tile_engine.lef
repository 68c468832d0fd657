# Hand-made test input for the tile floorplan check: an engine abstract with
# three ports on the east edge, south end, and a supply strap across it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bru_engine
  FOREIGN bru_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 117.342 BY 100.0 ;
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  117.258 10.0 117.342 10.024 ;
    END
  END busy
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  117.258 20.0 117.342 20.024 ;
    END
  END start
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  117.258 30.0 117.342 30.024 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 50.0 117.342 50.288 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 117.342 100.0 ;
  END
END bru_engine

END LIBRARY
