VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pcie_rx_tile
  FOREIGN pcie_rx_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 29.73 ;
  PIN core_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.192 ;
    END
  END core_clk
  PIN rec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  11.988 29.538 12.012 29.73 ;
    END
  END rec_valid
  PIN rec_spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.988 29.538 14.012 29.73 ;
    END
  END rec_spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0 2 40 3.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 4 40 5.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 29.73 ;
    LAYER M2 ;
     RECT  0 0 40 29.73 ;
    LAYER M3 ;
     RECT  0 0 40 29.73 ;
    LAYER M4 ;
     RECT  0 0 40 29.73 ;
    LAYER M5 ;
     RECT  0 0 40 29.73 ;
    LAYER M6 ;
     RECT  0 0 40 29.73 ;
    LAYER M9 ;
     RECT  0 0 40 29.73 ;
  END
END pcie_rx_tile

END LIBRARY
