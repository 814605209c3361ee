VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 14 ;
    - chain_0 BUFx2_ASAP7_75t_L + PLACED ( 2000 10800 ) N ;
    - chain_1 BUFx2_ASAP7_75t_L + PLACED ( 4000 10800 ) N ;
    - chain_2 BUFx2_ASAP7_75t_L + PLACED ( 6000 10800 ) N ;
    - chain_3 BUFx2_ASAP7_75t_L + PLACED ( 8000 10800 ) N ;
    - chain_4 BUFx2_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - chain_5 BUFx2_ASAP7_75t_L + PLACED ( 12000 10800 ) N ;
    - chain_6 BUFx2_ASAP7_75t_L + PLACED ( 14000 10800 ) N ;
    - chain_7 BUFx2_ASAP7_75t_L + PLACED ( 16000 10800 ) N ;
    - chain_8 BUFx2_ASAP7_75t_L + PLACED ( 18000 10800 ) N ;
    - chain_9 BUFx2_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
    - chain_10 BUFx2_ASAP7_75t_L + PLACED ( 22000 10800 ) N ;
    - chain_11 BUFx2_ASAP7_75t_L + PLACED ( 24000 10800 ) N ;
    - early_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 20520 ) N ;
    - late_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 20520 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - clk_mem + NET clk_mem + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( chain_0 A ) ( early_flop CLK ) + USE CLOCK ;
    - chain_net_0 ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
    - chain_net_1 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
    - chain_net_2 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
    - chain_net_3 ( chain_3 Y ) ( chain_4 A ) + USE CLOCK ;
    - chain_net_4 ( chain_4 Y ) ( chain_5 A ) + USE CLOCK ;
    - chain_net_5 ( chain_5 Y ) ( chain_6 A ) + USE CLOCK ;
    - chain_net_6 ( chain_6 Y ) ( chain_7 A ) + USE CLOCK ;
    - chain_net_7 ( chain_7 Y ) ( chain_8 A ) + USE CLOCK ;
    - chain_net_8 ( chain_8 Y ) ( chain_9 A ) + USE CLOCK ;
    - chain_net_9 ( chain_9 Y ) ( chain_10 A ) + USE CLOCK ;
    - chain_net_10 ( chain_10 Y ) ( chain_11 A ) + USE CLOCK ;
    - chain_net_11 ( chain_11 Y ) ( late_flop CLK ) + USE CLOCK ;
    - d ( PIN d ) ( early_flop D ) ( late_flop D ) ;
    - clk_mem ( PIN clk_mem ) ;
END NETS
END DESIGN
