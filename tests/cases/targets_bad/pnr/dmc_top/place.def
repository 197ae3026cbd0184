VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 662688 118080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 12272 BY 437 STEP 54 270 ;
COMPONENTS 8 ;
    - u_port dmc_port + FIXED ( 5184 14400 ) N ;
    - u_ch0 dmc_channel + FIXED ( 174096 14400 ) N ;
    - u_ch1 dmc_channel + FIXED ( 297216 14400 ) N ;
    - u_ch2 dmc_channel + FIXED ( 423792 14400 ) N ;
    - u_ch3 dmc_channel + FIXED ( 546912 14400 ) N ;
    - station_0 INVx4_ASAP7_75t_SL + PLACED ( 165000 20000 ) N ;
    - station_1 INVx4_ASAP7_75t_SL + PLACED ( 290000 20000 ) N ;
    - reset_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 300000 5000 ) N ;
END COMPONENTS
END DESIGN
