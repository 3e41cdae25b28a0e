VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 35 ;
    - a_in[0] + NET a_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 500 20000 ) N ;
    - a_out[0] + NET a_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 500 0 ) N ;
    - a_in[4] + NET a_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 2500 20000 ) N ;
    - a_out[4] + NET a_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 2500 0 ) N ;
    - n[0] + NET n[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 1500 20000 ) N ;
    - s[0] + NET s[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 1500 0 ) N ;
    - s[4] + NET s[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 3500 0 ) N ;
    - a_in[1] + NET a_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 4500 20000 ) N ;
    - a_out[1] + NET a_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 4500 0 ) N ;
    - a_in[5] + NET a_in[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 6500 20000 ) N ;
    - a_out[5] + NET a_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 6600 0 ) N ;
    - n[1] + NET n[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 5500 20000 ) N ;
    - s[1] + NET s[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 144 ) + PLACED ( 5500 0 ) N ;
    - s[5] + NET s[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 7500 0 ) N ;
    - v_in[0] + NET v_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 8500 20000 ) N ;
    - v_out[0] + NET v_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 8500 0 ) N ;
    - v_in[1] + NET v_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 10500 20000 ) N ;
    - v_out[1] + NET v_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 10500 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 11500 20000 ) N ;
    - stall + NET stall + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 9500 20000 ) N ;
    - done + NET done + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 9800 20000 ) N ;
    - a_in[2] + NET a_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 12500 20000 ) N ;
    - a_out[2] + NET a_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 12500 0 ) N ;
    - a_in[6] + NET a_in[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 14500 20000 ) N ;
    - a_out[6] + NET a_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 14500 0 ) N ;
    - n[2] + NET n[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 2000 20000 ) N ;
    - s[2] + NET s[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 13500 0 ) N ;
    - a_in[3] + NET a_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 16500 20000 ) N ;
    - a_out[3] + NET a_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 16500 0 ) N ;
    - a_in[7] + NET a_in[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -144 ) ( 12 0 ) + PLACED ( 18500 20000 ) N ;
    - a_out[7] + NET a_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 18500 0 ) N ;
    - n[3] + NET n[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -144 ) ( 9 0 ) + PLACED ( 17500 20000 ) N ;
    - s[3] + NET s[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 17500 0 ) N ;
    - s[7] + NET s[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 19500 0 ) N ;
    - spare + NET spare + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 11000 0 ) N ;
END PINS
NETS 35 ;
    - a_in[0] ( PIN a_in[0] ) + USE SIGNAL ;
    - a_out[0] ( PIN a_out[0] ) + USE SIGNAL ;
    - a_in[4] ( PIN a_in[4] ) + USE SIGNAL ;
    - a_out[4] ( PIN a_out[4] ) + USE SIGNAL ;
    - n[0] ( PIN n[0] ) + USE SIGNAL ;
    - s[0] ( PIN s[0] ) + USE SIGNAL ;
    - s[4] ( PIN s[4] ) + USE SIGNAL ;
    - a_in[1] ( PIN a_in[1] ) + USE SIGNAL ;
    - a_out[1] ( PIN a_out[1] ) + USE SIGNAL ;
    - a_in[5] ( PIN a_in[5] ) + USE SIGNAL ;
    - a_out[5] ( PIN a_out[5] ) + USE SIGNAL ;
    - n[1] ( PIN n[1] ) + USE SIGNAL ;
    - s[1] ( PIN s[1] ) + USE SIGNAL ;
    - s[5] ( PIN s[5] ) + USE SIGNAL ;
    - v_in[0] ( PIN v_in[0] ) + USE SIGNAL ;
    - v_out[0] ( PIN v_out[0] ) + USE SIGNAL ;
    - v_in[1] ( PIN v_in[1] ) + USE SIGNAL ;
    - v_out[1] ( PIN v_out[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - stall ( PIN stall ) + USE SIGNAL ;
    - done ( PIN done ) + USE SIGNAL ;
    - a_in[2] ( PIN a_in[2] ) + USE SIGNAL ;
    - a_out[2] ( PIN a_out[2] ) + USE SIGNAL ;
    - a_in[6] ( PIN a_in[6] ) + USE SIGNAL ;
    - a_out[6] ( PIN a_out[6] ) + USE SIGNAL ;
    - n[2] ( PIN n[2] ) + USE SIGNAL ;
    - s[2] ( PIN s[2] ) + USE SIGNAL ;
    - a_in[3] ( PIN a_in[3] ) + USE SIGNAL ;
    - a_out[3] ( PIN a_out[3] ) + USE SIGNAL ;
    - a_in[7] ( PIN a_in[7] ) + USE SIGNAL ;
    - a_out[7] ( PIN a_out[7] ) + USE SIGNAL ;
    - n[3] ( PIN n[3] ) + USE SIGNAL ;
    - s[3] ( PIN s[3] ) + USE SIGNAL ;
    - s[7] ( PIN s[7] ) + USE SIGNAL ;
    - spare ( PIN spare ) + USE SIGNAL ;
END NETS
END DESIGN
