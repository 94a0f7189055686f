VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rx_phy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 540 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1080 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1350 N DO 400 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- enable_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
- gate ICGx1_ASAP7_75t_SL + PLACED ( 3240 540 ) FS ;
- gated_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 810 ) N ;
- free_flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 810 ) N ;
- free_flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5400 810 ) N ;
- stray_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) FS ;
- clock_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 10800 2160 ) S ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 5400 2160 ) S ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 16200 2160 ) S ;
END PINS

NETS 7 ;
- core_clk ( PIN core_clk ) ( enable_flop CLK ) ( gate CLK ) ( free_flop_0 CLK ) ( free_flop_1 CLK ) ( clock_nand A ) + USE CLOCK ;
- gated_clk ( gate GCLK ) ( gated_flop CLK ) + USE CLOCK ;
- stray_clk ( clock_nand Y ) ( stray_flop CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( enable_flop D ) ( gated_flop D ) ( free_flop_0 D ) ( free_flop_1 D ) ( stray_flop D ) ( clock_nand B ) ;
- enable ( enable_flop QN ) ( gate ENA ) ;
- data_out ( PIN data_out ) ( gated_flop QN ) ;
- test_low ( gate SE ) ;
END NETS

END DESIGN
