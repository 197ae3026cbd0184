VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100656 105840 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1864 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t 0 105570 FS DO 1864 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_queue_payload.u_macro fakeregfile_64x64 + FIXED ( 19602 0 ) N ;
    - u_write_buffer.u_wbuf_lo.u_macro fakeregfile_128x64 + FIXED ( 27962 0 ) FN ;
    - u_write_buffer.u_wbuf_hi.u_macro fakeregfile_128x64 + FIXED ( 55924 0 ) E ;
    - u_read_buffer.u_rbuf_lo.u_macro fakeregfile_64x64 + FIXED ( 64284 5000 ) FN ;
    - u_read_buffer.u_rbuf_hi.u_macro fakeregfile_64x64 + FIXED ( 92296 0 ) FN ;
    - halo_cell INVx1_ASAP7_75t_L + PLACED ( 28000 33900 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 60000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 70000 ) N ;
END COMPONENTS
PINS 3 ;
    - phy_cke + NET phy_cke + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -48 -12 ) ( 48 12 )
      + PLACED ( 48 50000 ) N ;
    - xb_req_valid + NET xb_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -48 -16 ) ( 48 16 )
      + PLACED ( 48 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -48 ) ( 12 48 )
      + PLACED ( 5000 48 ) N ;
END PINS
NETS 3 ;
    - phy_cke ( PIN phy_cke ) ( plain_flop QN ) ;
    - xb_req_valid ( PIN xb_req_valid ) ( plain_flop D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) ;
END NETS
END DESIGN
