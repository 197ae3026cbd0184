VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 35100 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 130 STEP 54 270 ;
COMPONENTS 8 ;
    - u_queue_payload.u_macro fakeregfile_64x64 + FIXED ( 10000 0 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 20000 30240 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 20162 30240 ) N ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 20324 30240 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 21000 30240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 30240 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 22080 30240 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_SL + PLACED ( 22188 30240 ) N ;
END COMPONENTS
END DESIGN
