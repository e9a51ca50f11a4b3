VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23760 20520 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 360 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 360 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 321 STEP 64 LAYER M6 ;
TRACKS X 16 DO 372 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - scan_head_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 3240 4860 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 4320 4860 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 5670 4860 ) N ;
    - scan_tail_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 8640 4860 ) N ;
    - gate_0 AND2x2_ASAP7_75t_L + PLACED ( 9720 4860 ) N ;
    - u_sram fakeram_256x128 + PLACED ( 12960 2160 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11880 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12880 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 13880 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 14880 42 ) N ;
    - s_pix_tvalid + NET s_pix_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11880 20478 ) N ;
END PINS
BLOCKAGES 139 ;
    - LAYER M6 RECT ( 0 0 ) ( 23760 32 ) ;
    - LAYER M6 RECT ( 0 320 ) ( 23760 352 ) ;
    - LAYER M6 RECT ( 0 640 ) ( 23760 672 ) ;
    - LAYER M6 RECT ( 0 1280 ) ( 23760 1312 ) ;
    - LAYER M6 RECT ( 0 1600 ) ( 23760 1632 ) ;
    - LAYER M6 RECT ( 0 1920 ) ( 23760 1952 ) ;
    - LAYER M6 RECT ( 0 2240 ) ( 23760 2272 ) ;
    - LAYER M6 RECT ( 0 2560 ) ( 23760 2592 ) ;
    - LAYER M6 RECT ( 0 2880 ) ( 23760 2912 ) ;
    - LAYER M6 RECT ( 0 3200 ) ( 23760 3232 ) ;
    - LAYER M6 RECT ( 0 3520 ) ( 23760 3552 ) ;
    - LAYER M6 RECT ( 0 3840 ) ( 23760 3872 ) ;
    - LAYER M6 RECT ( 0 4160 ) ( 23760 4192 ) ;
    - LAYER M6 RECT ( 0 4480 ) ( 23760 4512 ) ;
    - LAYER M6 RECT ( 0 4800 ) ( 23760 4832 ) ;
    - LAYER M6 RECT ( 0 5120 ) ( 23760 5152 ) ;
    - LAYER M6 RECT ( 0 5440 ) ( 23760 5472 ) ;
    - LAYER M6 RECT ( 0 5760 ) ( 23760 5792 ) ;
    - LAYER M6 RECT ( 0 6080 ) ( 23760 6112 ) ;
    - LAYER M6 RECT ( 0 6400 ) ( 23760 6432 ) ;
    - LAYER M6 RECT ( 0 6720 ) ( 23760 6752 ) ;
    - LAYER M6 RECT ( 0 7040 ) ( 23760 7072 ) ;
    - LAYER M6 RECT ( 0 7360 ) ( 23760 7392 ) ;
    - LAYER M6 RECT ( 0 7680 ) ( 23760 7712 ) ;
    - LAYER M6 RECT ( 0 8000 ) ( 23760 8032 ) ;
    - LAYER M6 RECT ( 0 8320 ) ( 23760 8352 ) ;
    - LAYER M6 RECT ( 0 8640 ) ( 23760 8672 ) ;
    - LAYER M6 RECT ( 0 8960 ) ( 23760 8992 ) ;
    - LAYER M6 RECT ( 0 9280 ) ( 23760 9312 ) ;
    - LAYER M6 RECT ( 0 9600 ) ( 23760 9632 ) ;
    - LAYER M6 RECT ( 0 9920 ) ( 23760 9952 ) ;
    - LAYER M6 RECT ( 0 10240 ) ( 23760 10272 ) ;
    - LAYER M6 RECT ( 0 10560 ) ( 23760 10592 ) ;
    - LAYER M6 RECT ( 0 10880 ) ( 23760 10912 ) ;
    - LAYER M6 RECT ( 0 11200 ) ( 23760 11232 ) ;
    - LAYER M6 RECT ( 0 11520 ) ( 23760 11552 ) ;
    - LAYER M6 RECT ( 0 11840 ) ( 23760 11872 ) ;
    - LAYER M6 RECT ( 0 12160 ) ( 23760 12192 ) ;
    - LAYER M6 RECT ( 0 12480 ) ( 23760 12512 ) ;
    - LAYER M6 RECT ( 0 12800 ) ( 23760 12832 ) ;
    - LAYER M6 RECT ( 0 13120 ) ( 23760 13152 ) ;
    - LAYER M6 RECT ( 0 13440 ) ( 23760 13472 ) ;
    - LAYER M6 RECT ( 0 13760 ) ( 23760 13792 ) ;
    - LAYER M6 RECT ( 0 14080 ) ( 23760 14112 ) ;
    - LAYER M6 RECT ( 0 14400 ) ( 23760 14432 ) ;
    - LAYER M6 RECT ( 0 14720 ) ( 23760 14752 ) ;
    - LAYER M6 RECT ( 0 15040 ) ( 23760 15072 ) ;
    - LAYER M6 RECT ( 0 15360 ) ( 23760 15392 ) ;
    - LAYER M6 RECT ( 0 15680 ) ( 23760 15712 ) ;
    - LAYER M6 RECT ( 0 16000 ) ( 23760 16032 ) ;
    - LAYER M6 RECT ( 0 16320 ) ( 23760 16352 ) ;
    - LAYER M6 RECT ( 0 16640 ) ( 23760 16672 ) ;
    - LAYER M6 RECT ( 0 16960 ) ( 23760 16992 ) ;
    - LAYER M6 RECT ( 0 17280 ) ( 23760 17312 ) ;
    - LAYER M6 RECT ( 0 17600 ) ( 23760 17632 ) ;
    - LAYER M6 RECT ( 0 17920 ) ( 23760 17952 ) ;
    - LAYER M6 RECT ( 0 18240 ) ( 23760 18272 ) ;
    - LAYER M6 RECT ( 0 18560 ) ( 23760 18592 ) ;
    - LAYER M6 RECT ( 0 18880 ) ( 23760 18912 ) ;
    - LAYER M6 RECT ( 0 19200 ) ( 23760 19232 ) ;
    - LAYER M6 RECT ( 0 19520 ) ( 23760 19552 ) ;
    - LAYER M6 RECT ( 0 19840 ) ( 23760 19872 ) ;
    - LAYER M6 RECT ( 0 20160 ) ( 23760 20192 ) ;
    - LAYER M6 RECT ( 0 20480 ) ( 23760 20512 ) ;
    - LAYER M7 RECT ( 0 0 ) ( 32 20520 ) ;
    - LAYER M7 RECT ( 320 0 ) ( 352 20520 ) ;
    - LAYER M7 RECT ( 640 0 ) ( 672 20520 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 20520 ) ;
    - LAYER M7 RECT ( 1280 0 ) ( 1312 20520 ) ;
    - LAYER M7 RECT ( 1600 0 ) ( 1632 20520 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 20520 ) ;
    - LAYER M7 RECT ( 2240 0 ) ( 2272 20520 ) ;
    - LAYER M7 RECT ( 2560 0 ) ( 2592 20520 ) ;
    - LAYER M7 RECT ( 2880 0 ) ( 2912 20520 ) ;
    - LAYER M7 RECT ( 3200 0 ) ( 3232 20520 ) ;
    - LAYER M7 RECT ( 3520 0 ) ( 3552 20520 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 20520 ) ;
    - LAYER M7 RECT ( 4160 0 ) ( 4192 20520 ) ;
    - LAYER M7 RECT ( 4480 0 ) ( 4512 20520 ) ;
    - LAYER M7 RECT ( 4800 0 ) ( 4832 20520 ) ;
    - LAYER M7 RECT ( 5120 0 ) ( 5152 20520 ) ;
    - LAYER M7 RECT ( 5440 0 ) ( 5472 20520 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 20520 ) ;
    - LAYER M7 RECT ( 6080 0 ) ( 6112 20520 ) ;
    - LAYER M7 RECT ( 6400 0 ) ( 6432 20520 ) ;
    - LAYER M7 RECT ( 6720 0 ) ( 6752 20520 ) ;
    - LAYER M7 RECT ( 7040 0 ) ( 7072 20520 ) ;
    - LAYER M7 RECT ( 7360 0 ) ( 7392 20520 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 20520 ) ;
    - LAYER M7 RECT ( 8000 0 ) ( 8032 20520 ) ;
    - LAYER M7 RECT ( 8320 0 ) ( 8352 20520 ) ;
    - LAYER M7 RECT ( 8640 0 ) ( 8672 20520 ) ;
    - LAYER M7 RECT ( 8960 0 ) ( 8992 20520 ) ;
    - LAYER M7 RECT ( 9280 0 ) ( 9312 20520 ) ;
    - LAYER M7 RECT ( 9600 0 ) ( 9632 20520 ) ;
    - LAYER M7 RECT ( 9920 0 ) ( 9952 20520 ) ;
    - LAYER M7 RECT ( 10240 0 ) ( 10272 20520 ) ;
    - LAYER M7 RECT ( 10560 0 ) ( 10592 20520 ) ;
    - LAYER M7 RECT ( 10880 0 ) ( 10912 20520 ) ;
    - LAYER M7 RECT ( 11200 0 ) ( 11232 20520 ) ;
    - LAYER M7 RECT ( 11520 0 ) ( 11552 20520 ) ;
    - LAYER M7 RECT ( 11840 0 ) ( 11872 20520 ) ;
    - LAYER M7 RECT ( 12160 0 ) ( 12192 20520 ) ;
    - LAYER M7 RECT ( 12480 0 ) ( 12512 20520 ) ;
    - LAYER M7 RECT ( 12800 0 ) ( 12832 20520 ) ;
    - LAYER M7 RECT ( 13120 0 ) ( 13152 20520 ) ;
    - LAYER M7 RECT ( 13440 0 ) ( 13472 20520 ) ;
    - LAYER M7 RECT ( 13760 0 ) ( 13792 20520 ) ;
    - LAYER M7 RECT ( 14080 0 ) ( 14112 20520 ) ;
    - LAYER M7 RECT ( 14400 0 ) ( 14432 20520 ) ;
    - LAYER M7 RECT ( 14720 0 ) ( 14752 20520 ) ;
    - LAYER M7 RECT ( 15040 0 ) ( 15072 20520 ) ;
    - LAYER M7 RECT ( 15360 0 ) ( 15392 20520 ) ;
    - LAYER M7 RECT ( 15680 0 ) ( 15712 20520 ) ;
    - LAYER M7 RECT ( 16000 0 ) ( 16032 20520 ) ;
    - LAYER M7 RECT ( 16320 0 ) ( 16352 20520 ) ;
    - LAYER M7 RECT ( 16640 0 ) ( 16672 20520 ) ;
    - LAYER M7 RECT ( 16960 0 ) ( 16992 20520 ) ;
    - LAYER M7 RECT ( 17280 0 ) ( 17312 20520 ) ;
    - LAYER M7 RECT ( 17600 0 ) ( 17632 20520 ) ;
    - LAYER M7 RECT ( 17920 0 ) ( 17952 20520 ) ;
    - LAYER M7 RECT ( 18240 0 ) ( 18272 20520 ) ;
    - LAYER M7 RECT ( 18560 0 ) ( 18592 20520 ) ;
    - LAYER M7 RECT ( 18880 0 ) ( 18912 20520 ) ;
    - LAYER M7 RECT ( 19200 0 ) ( 19232 20520 ) ;
    - LAYER M7 RECT ( 19520 0 ) ( 19552 20520 ) ;
    - LAYER M7 RECT ( 19840 0 ) ( 19872 20520 ) ;
    - LAYER M7 RECT ( 20160 0 ) ( 20192 20520 ) ;
    - LAYER M7 RECT ( 20480 0 ) ( 20512 20520 ) ;
    - LAYER M7 RECT ( 20800 0 ) ( 20832 20520 ) ;
    - LAYER M7 RECT ( 21120 0 ) ( 21152 20520 ) ;
    - LAYER M7 RECT ( 21440 0 ) ( 21472 20520 ) ;
    - LAYER M7 RECT ( 21760 0 ) ( 21792 20520 ) ;
    - LAYER M7 RECT ( 22080 0 ) ( 22112 20520 ) ;
    - LAYER M7 RECT ( 22400 0 ) ( 22432 20520 ) ;
    - LAYER M7 RECT ( 22720 0 ) ( 22752 20520 ) ;
    - LAYER M7 RECT ( 23040 0 ) ( 23072 20520 ) ;
    - LAYER M7 RECT ( 23360 0 ) ( 23392 20520 ) ;
    - LAYER M7 RECT ( 23680 0 ) ( 23712 20520 ) ;
END BLOCKAGES
NETS 9 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_head_gate_0 B ) ( scan_tail_gate_0 B ) ( flop_0 SE ) ( flop_1 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_head_gate_0 A ) ;
    - scan_head_0 ( scan_head_gate_0 Y ) ( flop_0 SI ) ( flop_1 SI ) ;
    - q_0 ( flop_0 QN ) ( flop_1 D ) ;
    - q_1 ( flop_1 QN ) ( gate_0 A ) ( scan_tail_gate_0 A ) ;
    - d ( gate_0 Y ) ( flop_0 D ) ;
    - s_pix_tvalid ( PIN s_pix_tvalid ) ( gate_0 B ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_tail_gate_0 Y ) ;
END NETS
END DESIGN
