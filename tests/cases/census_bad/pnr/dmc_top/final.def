# hand-written test input for the cell census: a component without a placement
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_port dmc_port + FIXED ( 0 10800 ) N ;
    - u_ch0 dmc_channel + FIXED ( 40000 10800 ) N ;
    - u_reset.u_core_sync.rst DFFASRHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_spine.tie_lo TIELOx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
