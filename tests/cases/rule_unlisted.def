VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 4050 N DO 740 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 168 STEP 64 LAYER M6 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
- clock_root BUFx4_ASAP7_75t_L + PLACED ( 4968 4050 ) N ;
- clock_leaf BUFx4_ASAP7_75t_L + PLACED ( 19980 4050 ) N ;
- flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30024 4050 ) N ;
- neighbour INVx1_ASAP7_75t_L + PLACED ( 31428 4050 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 5004 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M6 32 + SHAPE STRIPE ( 1000 5264 ) ( 15000 5264 ) ;
END SPECIALNETS
NETS 4 ;
- clk ( PIN clk ) ( clock_root A ) + USE CLOCK
  + ROUTED M3 ( 5004 100 ) ( 5004 600 ) ;
- clock_trunk ( clock_root Y ) ( clock_leaf A ) + USE CLOCK
  + ROUTED M6 ( 5200 4944 ) ( 20100 4944 ) ;
- clock_leaf_net ( clock_leaf Y ) ( flop CLK ) + USE CLOCK
  + ROUTED M2 ( 20300 4140 ) ( 30100 4140 ) ;
- data ( flop QN ) ( neighbour A )
  + ROUTED M6 ( 25000 4880 ) ( 35000 4880 ) ;
END NETS
END DESIGN
