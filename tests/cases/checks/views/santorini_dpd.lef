VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO santorini_dpd
  FOREIGN santorini_dpd 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 150 ;
  PIN adapt_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  100.9 0 101.1 0.72 ;
    END
  END adapt_clk
  PIN coef_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.9 149.28 61.1 150 ;
    END
  END coef_valid
  PIN tx_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 80.24 0.72 80.44 ;
    END
  END tx_tdata[0]
  PIN tx_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 84.02 0.72 84.22 ;
    END
  END tx_tdata[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 0 24 150 ;
        RECT  120 0 124 150 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 150 ;
    LAYER Metal2 ;
     RECT  0 0 200 150 ;
    LAYER Metal3 ;
     RECT  0 0 200 150 ;
    LAYER Metal4 ;
     RECT  0 0 200 150 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 150 ;
    LAYER TopMetal2 ;
     RECT  0 0 200 150 ;
  END
END santorini_dpd

END LIBRARY
