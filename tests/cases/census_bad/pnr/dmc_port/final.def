# hand-written test input for the cell census: the COMPONENTS section ends two entries short of its count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ingress.head_reg SDFHx1_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_ingress.hold_0 HB1xp67_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_ingress.gate ICGx1_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_ingress.drive BUFx2_ASAP7_75t_L + PLACED ( 6480 270 ) N ;
END COMPONENTS
END DESIGN
