VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ulfh_lane
  FOREIGN ulfh_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 92.016 BY 123.12 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  20.000 117.996 20.300 118.284 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.080 120.696 90.936 120.984 ;
    END
  END VSS
END ulfh_lane

END LIBRARY
