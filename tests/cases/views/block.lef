VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 40 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  19.9 39.28 20.1 40 ;
    END
  END a
  PIN b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  39.9 39.28 40.1 40 ;
    END
  END b[0]
  PIN b[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  59.9 39.28 60.1 40 ;
    END
  END b[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  49.9 0 50.1 0.72 ;
    END
  END y
  PIN w
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 19.9 0.72 20.1 ;
    END
  END w
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  27 0 33 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  67 0 73 40 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 40 ;
    LAYER Metal2 ;
     RECT  0 0 100 40 ;
    LAYER Metal3 ;
     RECT  0 0 100 40 ;
    LAYER Metal4 ;
     RECT  0 0 100 40 ;
    LAYER Metal5 ;
     RECT  0 0 100 40 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 40 ;
  END
END block
END LIBRARY
