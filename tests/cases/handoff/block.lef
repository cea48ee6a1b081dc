VERSION 5.8 ;
MACRO xeng_top
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20 0.72 20.2 ;
    END
  END in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 10 10 16 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  90 10 100 16 ;
    END
  END VDD
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  30 20 30.72 20.2 ;
    END
  END spare
  OBS
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
  END
END xeng_top
END LIBRARY
