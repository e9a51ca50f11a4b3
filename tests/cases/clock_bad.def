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
- flop_a DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
- delay_0 BUFx2_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
- delay_1 BUFx2_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
- delay_2 BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) N ;
- delay_3 BUFx2_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
- delay_4 BUFx2_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
- delay_5 BUFx2_ASAP7_75t_L + PLACED ( 4860 1350 ) N ;
- delay_6 BUFx2_ASAP7_75t_L + PLACED ( 5400 1350 ) N ;
- delay_7 BUFx2_ASAP7_75t_L + PLACED ( 5940 1350 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 1080 0 ) N ;
END PINS
NETS 12 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- clock_1 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
- clock_2 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
- clock_3 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
- clock_4 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
- clock_5 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
- clock_6 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
- clock_7 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
- clock_b ( delay_7 Y ) ( flop_b CLK ) + USE CLOCK ;
- clock_a ( root Y ) ( flop_a CLK ) ( delay_0 A ) + USE CLOCK ;
- data ( flop_a QN ) ( flop_b D ) ;
- back ( flop_b QN ) ( flop_a D ) ;
END NETS
END DESIGN
