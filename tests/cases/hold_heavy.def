VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - hold_0 HB4xp67_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - hold_1 HB4xp67_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - hold_2 HB4xp67_ASAP7_75t_L + PLACED ( 9000 2160 ) N ;
    - hold_3 HB4xp67_ASAP7_75t_L + PLACED ( 13000 2160 ) N ;
    - gate_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1000 3240 ) N ;
    - gate_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 5000 3240 ) N ;
    - gate_2 NAND2xp33_ASAP7_75t_SL + PLACED ( 9000 3240 ) N ;
    - gate_3 NAND2xp33_ASAP7_75t_SL + PLACED ( 13000 3240 ) N ;
END COMPONENTS
END DESIGN
