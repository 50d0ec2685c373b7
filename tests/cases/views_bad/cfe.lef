VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cfe
  FOREIGN cfe 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40 0 40.2 1 ;
    END
  END ack
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50 0 50.2 1 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  54.32 0 54.52 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  58.64 0 58.84 1 ;
    END
  END scan_en
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  62.96 0 63.16 1 ;
    END
  END spare
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20 1 20.2 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
      LAYER Metal3 ;
        RECT  0 24.2 1 24.4 ;
  END din[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99 20 100 20.2 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99 24.2 100 24.4 ;
    END
  END dout[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 30 10 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 45 10 55 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
    LAYER Metal3 ;
     RECT  0 0 100 60 ;
  END
END cfe
END LIBRARY
