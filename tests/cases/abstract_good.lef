VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rule_case
  FOREIGN rule_case 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 10.8 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.0 0.129 2.07 0.161 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  1.0 0.193 3.0 0.225 ;
     RECT  4.973 0.453 5.027 0.507 ;
    LAYER M7 ;
     RECT  0.128 1.0 0.16 3.0 ;
  END
END rule_case

END LIBRARY
