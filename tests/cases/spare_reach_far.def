# Hand-written bad layout for the spare reach check: one spare group (two
# NAND2, a NOR2, an inverter, an AOI22, an OAI21 and a tie) at the west end
# of the rows, a logic cell beside it, and far_logic 40 um east of it. The
# tap, decap and filler lie farther still and are no logic cells, so the
# check must name far_logic. The NAND2 gates stand 2.16 um north of the
# others, so that the NAND2 reach differs from the rest.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 10800 ) ( 100008 10800 ) ( 100008 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - spare_0_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - spare_0_1 NAND2x1_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - spare_0_2 NOR2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - spare_0_3 INVx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - spare_0_4 AOI22x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - spare_0_5 OAI21x1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - spare_0_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - near_logic BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5400 1350 ) FS ;
    - far_logic INVx1_ASAP7_75t_L + PLACED ( 45360 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 70200 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 90720 1080 ) N ;
    - FILLER_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 80000 1350 ) FS ;
END COMPONENTS
END DESIGN
