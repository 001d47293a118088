# Hand-written bad layout for the floorplan check: a row and a cell in the
# notch, blockages on M1 to M3 only, a turned SRAM, a chain bit whose north
# and south pins stand apart, a code pin on the west edge and a plain flop.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 120150 ) ( 100008 120150 ) ( 100008 36180 ) ( 65016 36180 ) ( 65016 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60000 FS DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lut_store.g_store\[0\].u_sram.u_ram fakeram7_64x256 + FIXED ( 1080 70000 ) E ;
    - u_chain.stage1_data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
    - u_code_in.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - chain_in_data[0] + NET chain_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 10020 119950 ) N ;
    - chain_out_data[0] + NET chain_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 10500 200 ) N ;
    - code_valid + NET code_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 52000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 54000 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M1 RECT ( 65016 0 ) ( 100008 36180 ) ;
    - LAYER M2 RECT ( 65016 0 ) ( 100008 36180 ) ;
    - LAYER M3 RECT ( 65016 0 ) ( 100008 36180 ) ;
END BLOCKAGES
NETS 3 ;
    - chain_in_data[0] ( PIN chain_in_data[0] ) ( u_chain.stage1_data\[0\]$_DFF_P_ D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_code_in.beat\[0\]$_DFF_P_ SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_code_in.beat\[0\]$_DFF_P_ QN ) ;
END NETS
END DESIGN
