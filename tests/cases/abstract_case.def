VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 3200 ) ;
TRACKS Y 16 DO 50 STEP 64 LAYER M6 ;
TRACKS X 16 DO 62 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via8_9_400_200 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 23 39 20  + ROWCOL 1 2  ;
END VIAS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -200 -1500 ) ( 200 1500 )
        + FIXED ( 2800 1600 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -200 -1500 ) ( 200 1500 )
        + FIXED ( 800 1600 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 84 )
      + PLACED ( 2016 0 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 )
      + PLACED ( 1008 0 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -84 ) ( 12 0 )
      + PLACED ( 3024 3200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 400 + SHAPE STRIPE ( 2800 100 ) ( 2800 3100 )
      NEW M8 200 + SHAPE STRIPE ( 100 2256 ) ( 3900 2256 )
      NEW M8 0 + SHAPE STRIPE ( 2800 2256 ) via8_9_400_200
      NEW M6 32 + SHAPE DRCFILL ( 1200 1168 ) ( 1270 1168 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 400 + SHAPE STRIPE ( 800 100 ) ( 800 3100 )
      NEW M8 200 + SHAPE STRIPE ( 100 1616 ) ( 3900 1616 )
      NEW M8 0 + SHAPE STRIPE ( 800 1616 ) via8_9_400_200 ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) + USE CLOCK
      + ROUTED M5 ( 2016 42 ) ( * 588 )
      NEW M4 ( 2016 588 ) ( 2500 * )
      NEW M4 ( 2016 588 ) VIA45 ;
    - in_data ( PIN in_data ) + USE SIGNAL
      + ROUTED M5 ( 1008 42 ) ( * 1040 )
      NEW M6 ( 1008 1040 ) ( 2000 * )
      NEW M7 ( 2000 1040 ) ( * 2000 )
      NEW M6 ( 2000 2000 ) ( 3024 * )
      NEW M2 ( 1008 500 ) RECT ( -20 -9 20 9 )
      NEW M5 ( 1008 1040 ) VIA56
      NEW M6 ( 2000 1040 ) VIA67
      NEW M6 ( 2000 2000 ) VIA67 ;
    - out_data ( PIN out_data ) + USE SIGNAL
      + ROUTED M5 ( 3024 2000 ) ( * 3158 )
      NEW M3 ( 2520 1500 0 ) ( * 1800 )
      NEW M5 ( 3024 2000 ) VIA56 ;
END NETS
END DESIGN
