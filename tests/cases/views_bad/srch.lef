VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO srch
  FOREIGN srch 0 0 ;
  CLASS BLOCK ;
  SIZE 100.8 BY 60.48 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.06 0 20.26 0.72 ;
    END
  END clk_core
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.46 0 10.66 0.72 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30.2 11.12 32.4 49.36 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  68.4 11.12 70.6 49.36 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100.8 60.48 ;
    LAYER Metal2 ;
     RECT  0 0 100.8 60.48 ;
    LAYER Metal3 ;
     RECT  0 0 100.8 60.48 ;
    LAYER Metal4 ;
     RECT  0 0 100.8 60.48 ;
    LAYER Metal5 ;
     RECT  0 0 100.8 60.48 ;
  END
END srch
END LIBRARY
