VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rf_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95040 95040 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1720 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 93690 FS DO 1720 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_main_slice.u_copy_a fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - u_main_slice.u_copy_b fakeregfile_64x64 + FIXED ( 85600 65952 ) FN ;
    - stall_req_q DFFHQx4_ASAP7_75t_L + PLACED ( 10000 1350 ) N ;
    - idle_q DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - res_valid[0] + NET res_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 40005 95040 ) N ;
    - sel_valid[0] + NET sel_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 50004 95040 ) N ;
    - sel_valid[1] + NET sel_valid[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 45012 95040 ) N ;
    - bcast_in_valid[0] + NET bcast_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 60021 95040 ) N ;
    - bcast_out_valid[0] + NET bcast_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 60093 0 ) N ;
    - opnd_valid[0] + NET opnd_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 144 ) + PLACED ( 70020 0 ) N ;
END PINS
NETS 6 ;
    - res_valid[0] ( PIN res_valid[0] ) + USE SIGNAL ;
    - sel_valid[0] ( PIN sel_valid[0] ) + USE SIGNAL ;
    - sel_valid[1] ( PIN sel_valid[1] ) + USE SIGNAL ;
    - bcast_in_valid[0] ( PIN bcast_in_valid[0] ) + USE SIGNAL ;
    - bcast_out_valid[0] ( PIN bcast_out_valid[0] ) + USE SIGNAL ;
    - opnd_valid[0] ( PIN opnd_valid[0] ) + USE SIGNAL ;
END NETS
END DESIGN
