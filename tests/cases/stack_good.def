VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stack_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 2000 1000 ) ( 2000 9000 )
      NEW M5 120 + SHAPE STRIPE ( 6000 1000 ) ( 6000 9000 )
      NEW M8 200 + SHAPE STRIPE ( 1000 3000 ) ( 9000 3000 )
      NEW M8 200 + SHAPE STRIPE ( 1000 7000 ) ( 9000 7000 )
      NEW M5 0 + SHAPE STRIPE ( 2000 3000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 2000 3000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 2000 3000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 2000 7000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 2000 7000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 2000 7000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 6000 3000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 6000 3000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 6000 3000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 6000 7000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 6000 7000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 6000 7000 ) VIA78 ;
- VSS + USE GROUND
  + ROUTED M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 9000 )
      NEW M5 120 + SHAPE STRIPE ( 7000 1000 ) ( 7000 9000 )
      NEW M8 200 + SHAPE STRIPE ( 1000 4000 ) ( 9000 4000 )
      NEW M8 200 + SHAPE STRIPE ( 1000 8000 ) ( 9000 8000 )
      NEW M5 0 + SHAPE STRIPE ( 3000 4000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 3000 4000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 3000 4000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 3000 8000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 3000 8000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 3000 8000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 7000 4000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 7000 4000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 7000 4000 ) VIA78
      NEW M5 0 + SHAPE STRIPE ( 7000 8000 ) VIA56
      NEW M6 0 + SHAPE STRIPE ( 7000 8000 ) VIA67
      NEW M7 0 + SHAPE STRIPE ( 7000 8000 ) VIA78 ;
END SPECIALNETS
END DESIGN
