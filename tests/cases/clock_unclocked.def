# Hand-written bad layout for the clock insertion check: the small clock
# case with one more flop, whose clock pin a tie cell holds low.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40014 50220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - clock_root BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - g_gate\[0\].u_icg ICGx2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - flop_free SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
    - flop_gated SDFHx1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - flop_loose SDFHx1_ASAP7_75t_R + PLACED ( 12960 1350 ) FS ;
    - sram fakeram_256x64 + FIXED ( 21600 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 10000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 12000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 14000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 16000 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 18000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( g_gate\[0\].u_icg CLK ) ( flop_free CLK ) ( sram clk ) + USE CLOCK ;
    - clock_gated ( g_gate\[0\].u_icg GCLK ) ( flop_gated CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( g_gate\[0\].u_icg SE ) ( flop_free SE ) ( flop_gated SE ) ( flop_loose SE ) ;
    - en ( PIN en ) ( g_gate\[0\].u_icg ENA ) ;
    - d ( PIN d ) ( flop_free D ) ( flop_free SI ) ( flop_gated D ) ( flop_gated SI ) ( flop_loose D ) ( flop_loose SI ) ;
    - clock_tied ( tie_low L ) ( flop_loose CLK ) ;
    - q ( flop_free QN ) ( PIN q ) ;
END NETS
END DESIGN
