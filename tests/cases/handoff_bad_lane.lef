VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mud_lane
  FOREIGN mud_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 878.4 BY 1209.6 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT  340.1 0 340.3 1 ;
    END
  END clk
  PIN win_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  100.06 0 100.26 1 ;
    END
  END win_valid
  PIN win_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  420.06 604.2 420.26 605.2 ;
    END
  END win_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 20 1209.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 0 40 1209.6 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 878.4 1209.6 ;
    LAYER Metal2 ;
      RECT 0 0 878.4 1209.6 ;
    LAYER Metal3 ;
      RECT 0 0 878.4 1209.6 ;
    LAYER Metal4 ;
      RECT 0 0 878.4 1209.6 ;
    LAYER Metal5 ;
      RECT 0 0 878.4 1209.6 ;
  END
END mud_lane

END LIBRARY
