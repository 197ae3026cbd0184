VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 4 STEP 54 270 ;
COMPONENTS 12 ;
    - flop_0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 270 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - flop_9 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
END COMPONENTS
END DESIGN
