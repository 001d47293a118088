# Chain pins with one south pin two tracks east of its north pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 120150 ) ( 100008 120150 ) ( 100008 36180 ) ( 65016 36180 ) ( 65016 0 ) ;
PINS 8 ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1116 119950 ) N ;
    - chain_in_data[0] + NET chain_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1164 119950 ) N ;
    - chain_in_data[1] + NET chain_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1212 119950 ) N ;
    - chain_in_credit + NET chain_in_credit + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1260 119950 ) N ;
    - chain_out_valid + NET chain_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1116 200 ) N ;
    - chain_out_data[0] + NET chain_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1164 200 ) N ;
    - chain_out_data[1] + NET chain_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1308 200 ) N ;
    - chain_out_credit + NET chain_out_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1260 200 ) N ;
END PINS
END DESIGN
