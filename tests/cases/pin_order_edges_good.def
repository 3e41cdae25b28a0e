VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edge_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 389718 338040 ) ;
PINS 13 ;
    - q[0] + NET q[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -400 -12 ) ( 0 12 ) + PLACED ( 294678 334000 ) N ;
    - q[1] + NET q[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -400 -16 ) ( 0 16 ) + PLACED ( 294678 330000 ) N ;
    - q[2] + NET q[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -400 -12 ) ( 0 12 ) + PLACED ( 294678 320000 ) N ;
    - q[3] + NET q[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -400 -16 ) ( 0 16 ) + PLACED ( 294678 312000 ) N ;
    - stall + NET stall + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 300000 308070 ) N ;
    - r[0] + NET r[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 320000 308070 ) N ;
    - r[1] + NET r[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 350000 308070 ) N ;
    - r[2] + NET r[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 380000 308070 ) N ;
    - cfg_in + NET cfg_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 325000 ) N ;
    - cfg_out + NET cfg_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 400 16 ) + PLACED ( 0 318000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 400 12 ) + PLACED ( 0 280000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 400 16 ) + PLACED ( 0 230000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 -400 ) ( 16 0 ) + PLACED ( 147339 338040 ) N ;
END PINS
NETS 13 ;
    - q[0] ( PIN q[0] ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) + USE SIGNAL ;
    - q[2] ( PIN q[2] ) + USE SIGNAL ;
    - q[3] ( PIN q[3] ) + USE SIGNAL ;
    - stall ( PIN stall ) + USE SIGNAL ;
    - r[0] ( PIN r[0] ) + USE SIGNAL ;
    - r[1] ( PIN r[1] ) + USE SIGNAL ;
    - r[2] ( PIN r[2] ) + USE SIGNAL ;
    - cfg_in ( PIN cfg_in ) + USE SIGNAL ;
    - cfg_out ( PIN cfg_out ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
