VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- root BUFx4_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- gate ICGx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- flop_g0 DFFHQNx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
- flop_g1 DFFHQNx1_ASAP7_75t_L + PLACED ( 9450 1080 ) N ;
- flop_g2 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
- flop_g3 DFFHQNx1_ASAP7_75t_L + PLACED ( 12150 1080 ) N ;
- flop_g4 DFFHQNx1_ASAP7_75t_L + PLACED ( 13500 1080 ) N ;
- flop_g5 DFFHQNx1_ASAP7_75t_L + PLACED ( 14850 1080 ) N ;
- flop_g6 DFFHQNx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
- flop_g7 DFFHQNx1_ASAP7_75t_L + PLACED ( 17550 1080 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 1080 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 2160 0 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- clock_a ( root Y ) ( gate CLK ) + USE CLOCK ;
- clock_g ( gate GCLK ) ( flop_a CLK ) ( flop_g0 CLK ) ( flop_g1 CLK ) ( flop_g2 CLK ) ( flop_g3 CLK ) ( flop_g4 CLK ) ( flop_g5 CLK ) ( flop_g6 CLK ) ( flop_g7 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( gate SE ) ;
- enable ( flop_a QN ) ( flop_a D ) ( gate ENA ) ;
END NETS
END DESIGN
