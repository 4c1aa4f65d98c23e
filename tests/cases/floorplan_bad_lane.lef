# Stand-in lane abstract for the floorplan check input floorplan_bad.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO mud_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 880 BY 1175 ;
  PIN win_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 99.9 0 100.1 1 ;
    END
  END win_valid
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 399.9 0 400.1 1 ;
    END
  END rpt_valid
  OBS
    LAYER Metal1 ;
      RECT 0 1 880 1175 ;
  END
END mud_lane
END LIBRARY
