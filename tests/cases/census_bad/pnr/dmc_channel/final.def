# hand-written test input for the cell census: two masters that no LEF holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_queue_payload.u_macro fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - u_queue_payload.u_spare fakeregfile_16x16 + FIXED ( 12000 0 ) N ;
    - u_arbiter.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_arbiter.next_reg SDFHx9_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_arbiter.grant_inv INVx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
END COMPONENTS
END DESIGN
