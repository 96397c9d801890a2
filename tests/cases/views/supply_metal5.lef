VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pimc
  FOREIGN pimc 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50 0 50.2 1 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 5 12.2 95 ;
      LAYER Metal5 ;
        RECT  5 10 95 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 5 22.2 95 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT  0 0 100 100 ;
  END
END pimc

END LIBRARY
