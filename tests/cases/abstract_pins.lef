VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  CLASS BLOCK ;
  FOREIGN abstract_case 0 0 ;
  ORIGIN 0 0 ;
  SIZE 4 BY 3.2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.6 0.1 3 3.1 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.6 0.1 1 3.1 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 2.004 0 2.028 0.084 ;
    END
  END clk
  PIN in_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.044 0 1.068 0.084 ;
    END
  END in_data
  PIN out_data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.012 3.116 3.036 3.2 ;
    END
  END out_data
  OBS
    LAYER M1 ;
      RECT 0 0 4 3.2 ;
    LAYER M2 ;
      RECT 0 0 4 3.2 ;
    LAYER M3 ;
      RECT 0 0 4 3.2 ;
    LAYER M4 ;
      RECT 0 0 4 3.2 ;
    LAYER M5 ;
      RECT 0 0 4 3.2 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
      RECT 0 0.064 4 0.288 ;
      RECT 0 0.384 4 0.608 ;
      RECT 0 0.704 4 0.928 ;
      RECT 0 1.024 4 1.248 ;
      RECT 0 1.344 4 1.568 ;
      RECT 0 1.664 4 1.888 ;
      RECT 0 1.984 4 2.208 ;
      RECT 0 2.304 4 2.528 ;
      RECT 0 2.624 4 2.848 ;
      RECT 0 2.944 4 3.168 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT 0.064 0 0.288 3.2 ;
      RECT 0.384 0 0.608 3.2 ;
      RECT 0.704 0 0.928 3.2 ;
      RECT 1.024 0 1.248 3.2 ;
      RECT 1.344 0 1.568 3.2 ;
      RECT 1.664 0 1.888 3.2 ;
      RECT 1.984 0 2.208 3.2 ;
      RECT 2.304 0 2.528 3.2 ;
      RECT 2.624 0 2.848 3.2 ;
      RECT 2.944 0 3.168 3.2 ;
      RECT 3.264 0 3.488 3.2 ;
      RECT 3.584 0 3.808 3.2 ;
      RECT 3.904 0 4 3.2 ;
    LAYER M8 ;
      RECT 0 0 4 3.2 ;
    LAYER M9 ;
      RECT 0 0 0.56 3.2 ;
      RECT 0.56 0 1.04 0.06 ;
      RECT 0.56 3.14 1.04 3.2 ;
      RECT 1.04 0 2.56 3.2 ;
      RECT 2.56 0 3.04 0.06 ;
      RECT 2.56 3.14 3.04 3.2 ;
      RECT 3.04 0 4 3.2 ;
  END
END abstract_case

END LIBRARY
