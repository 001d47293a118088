# Hand-written bad layout for the derivative's floorplan check: the LUT
# store turned and standing in the lane row's height instead of against the
# north edge, a codebook in the chain corridor, the lane row below the
# notch's top, a cell in a lane buffer's halo and a chain bit beyond the
# west 39% of the width.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 246780 ) ( 205470 246780 ) ( 205470 74250 ) ( 133542 74250 ) ( 133542 0 ) ;
COMPONENTS 9 ;
    - u_lut_store.u_sram.u_ram fakeram7_256x256 + FIXED ( 96000 100000 ) E ;
    - g_lane\[0\].u_lane.u_buffer.u_ram fakeram_256x128 + FIXED ( 21060 60000 ) FN ;
    - g_lane\[1\].u_lane.u_buffer.u_ram fakeram_256x128 + FIXED ( 77814 60000 ) N ;
    - g_lane\[2\].u_lane.u_buffer.u_ram fakeram_256x128 + FIXED ( 130680 60000 ) FN ;
    - g_lane\[3\].u_lane.u_buffer.u_ram fakeram_256x128 + FIXED ( 187434 60000 ) N ;
    - u_codebook.g_bank\[0\].u_sram.u_ram fakeram_256x64 + FIXED ( 5022 1104 ) FN ;
    - u_codebook.g_bank\[1\].u_sram.u_ram fakeram_256x64 + FIXED ( 48600 1104 ) N ;
    - u_topk.u_store.u_ram fakeram_256x64 + FIXED ( 115722 1104 ) N ;
    - u_lane_sum_buffer BUFx2_ASAP7_75t_R + PLACED ( 38178 70000 ) N ;
END COMPONENTS
PINS 2 ;
    - chain_in_data[0] + NET chain_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 100020 246580 ) N ;
    - chain_out_data[0] + NET chain_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 100020 200 ) N ;
END PINS
END DESIGN
