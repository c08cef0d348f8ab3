VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 18 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 12000 10800 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 21080 10800 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 22160 10800 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 23240 10800 ) N ;
    - delay_0 BUFx2_ASAP7_75t_L + PLACED ( 20000 21600 ) N ;
    - delay_1 BUFx2_ASAP7_75t_L + PLACED ( 25400 21600 ) N ;
    - delay_2 BUFx2_ASAP7_75t_L + PLACED ( 30800 21600 ) N ;
    - delay_3 BUFx2_ASAP7_75t_L + PLACED ( 36200 21600 ) N ;
    - delay_4 BUFx2_ASAP7_75t_L + PLACED ( 41600 21600 ) N ;
    - delay_5 BUFx2_ASAP7_75t_L + PLACED ( 47000 21600 ) N ;
    - delay_6 BUFx2_ASAP7_75t_L + PLACED ( 52400 21600 ) N ;
    - delay_7 BUFx2_ASAP7_75t_L + PLACED ( 57800 21600 ) N ;
    - delay_8 BUFx2_ASAP7_75t_L + PLACED ( 63200 21600 ) N ;
    - delay_9 BUFx2_ASAP7_75t_L + PLACED ( 68600 21600 ) N ;
    - delay_10 BUFx2_ASAP7_75t_L + PLACED ( 74000 21600 ) N ;
    - delay_11 BUFx2_ASAP7_75t_L + PLACED ( 79400 21600 ) N ;
    - sram fakeram_256x128 + PLACED ( 90000 8000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -18 0 ) ( 18 72 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( root A ) + USE CLOCK ;
    - clk_root ( root Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( delay_0 A ) + USE CLOCK ;
    - clk_delay_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - clk_delay_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - clk_delay_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - clk_delay_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - clk_delay_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - clk_delay_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - clk_delay_6 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
    - clk_delay_7 ( delay_7 Y ) ( delay_8 A ) + USE CLOCK ;
    - clk_delay_8 ( delay_8 Y ) ( delay_9 A ) + USE CLOCK ;
    - clk_delay_9 ( delay_9 Y ) ( delay_10 A ) + USE CLOCK ;
    - clk_delay_10 ( delay_10 Y ) ( delay_11 A ) + USE CLOCK ;
    - clk_sram ( delay_11 Y ) ( sram clk ) + USE CLOCK ;
END NETS
END DESIGN
