# Hand-written bad layout for the target check: 13 of the 50 logic cells
# are SLVT (26%), and the cells and two SRAMs fill only about 29% of the L
# core. The 20 taps, fill and decap cells are LVT and RVT, so a count that
# took them in would find the SLVT share under the limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 120150 ) ( 100008 120150 ) ( 100008 36180 ) ( 65016 36180 ) ( 65016 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 60210 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 60480 FS DO 1830 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 60750 N DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 72 ;
    - u_lut_store.g_store\[0\].u_sram.u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) N ;
    - g_lane\[0\].u_lane.u_codes.u_sram.u_ram fakeram_256x128 + FIXED ( 40014 36720 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 60210 ) N ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 60210 ) N ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 60210 ) N ;
    - slvt_3 NAND2x1_ASAP7_75t_SL + PLACED ( 4320 60210 ) N ;
    - slvt_4 NAND2x1_ASAP7_75t_SL + PLACED ( 5400 60210 ) N ;
    - slvt_5 NAND2x1_ASAP7_75t_SL + PLACED ( 6480 60210 ) N ;
    - slvt_6 BUFx2_ASAP7_75t_SL + PLACED ( 7560 60210 ) N ;
    - slvt_7 BUFx2_ASAP7_75t_SL + PLACED ( 8640 60210 ) N ;
    - slvt_8 BUFx2_ASAP7_75t_SL + PLACED ( 9720 60210 ) N ;
    - slvt_9 BUFx2_ASAP7_75t_SL + PLACED ( 10800 60210 ) N ;
    - slvt_10 SDFHx1_ASAP7_75t_SL + PLACED ( 11880 60210 ) N ;
    - slvt_11 SDFHx1_ASAP7_75t_SL + PLACED ( 14040 60210 ) N ;
    - slvt_12 SDFHx1_ASAP7_75t_SL + PLACED ( 16200 60210 ) N ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 1080 60480 ) FS ;
    - lvt_1 INVx1_ASAP7_75t_L + PLACED ( 2160 60480 ) FS ;
    - lvt_2 INVx1_ASAP7_75t_L + PLACED ( 3240 60480 ) FS ;
    - lvt_3 INVx1_ASAP7_75t_L + PLACED ( 4320 60480 ) FS ;
    - lvt_4 INVx1_ASAP7_75t_L + PLACED ( 5400 60480 ) FS ;
    - lvt_5 NAND2x1_ASAP7_75t_L + PLACED ( 6480 60480 ) FS ;
    - lvt_6 NAND2x1_ASAP7_75t_L + PLACED ( 7560 60480 ) FS ;
    - lvt_7 NAND2x1_ASAP7_75t_L + PLACED ( 8640 60480 ) FS ;
    - lvt_8 NAND2x1_ASAP7_75t_L + PLACED ( 9720 60480 ) FS ;
    - lvt_9 NAND2x1_ASAP7_75t_L + PLACED ( 10800 60480 ) FS ;
    - lvt_10 BUFx2_ASAP7_75t_L + PLACED ( 11880 60480 ) FS ;
    - lvt_11 BUFx2_ASAP7_75t_L + PLACED ( 12960 60480 ) FS ;
    - lvt_12 BUFx2_ASAP7_75t_L + PLACED ( 14040 60480 ) FS ;
    - lvt_13 BUFx2_ASAP7_75t_L + PLACED ( 15120 60480 ) FS ;
    - lvt_14 BUFx2_ASAP7_75t_L + PLACED ( 16200 60480 ) FS ;
    - lvt_15 SDFHx1_ASAP7_75t_L + PLACED ( 17280 60480 ) FS ;
    - lvt_16 SDFHx1_ASAP7_75t_L + PLACED ( 19440 60480 ) FS ;
    - lvt_17 SDFHx1_ASAP7_75t_L + PLACED ( 21600 60480 ) FS ;
    - rvt_0 INVx1_ASAP7_75t_R + PLACED ( 1080 60750 ) N ;
    - rvt_1 INVx1_ASAP7_75t_R + PLACED ( 2160 60750 ) N ;
    - rvt_2 INVx1_ASAP7_75t_R + PLACED ( 3240 60750 ) N ;
    - rvt_3 INVx1_ASAP7_75t_R + PLACED ( 4320 60750 ) N ;
    - rvt_4 INVx1_ASAP7_75t_R + PLACED ( 5400 60750 ) N ;
    - rvt_5 NAND2x1_ASAP7_75t_R + PLACED ( 6480 60750 ) N ;
    - rvt_6 NAND2x1_ASAP7_75t_R + PLACED ( 7560 60750 ) N ;
    - rvt_7 NAND2x1_ASAP7_75t_R + PLACED ( 8640 60750 ) N ;
    - rvt_8 NAND2x1_ASAP7_75t_R + PLACED ( 9720 60750 ) N ;
    - rvt_9 NAND2x1_ASAP7_75t_R + PLACED ( 10800 60750 ) N ;
    - rvt_10 BUFx2_ASAP7_75t_R + PLACED ( 11880 60750 ) N ;
    - rvt_11 BUFx2_ASAP7_75t_R + PLACED ( 12960 60750 ) N ;
    - rvt_12 BUFx2_ASAP7_75t_R + PLACED ( 14040 60750 ) N ;
    - rvt_13 BUFx2_ASAP7_75t_R + PLACED ( 15120 60750 ) N ;
    - rvt_14 SDFHx1_ASAP7_75t_R + PLACED ( 16200 60750 ) N ;
    - rvt_15 SDFHx1_ASAP7_75t_R + PLACED ( 18360 60750 ) N ;
    - rvt_16 SDFHx1_ASAP7_75t_R + PLACED ( 20520 60750 ) N ;
    - rvt_17 SDFHx1_ASAP7_75t_R + PLACED ( 22680 60750 ) N ;
    - rvt_18 TIELOx1_ASAP7_75t_R + PLACED ( 24840 60750 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 30240 60210 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 30240 60480 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 30240 60750 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 55080 60210 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 55080 60480 ) FS ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 55080 60750 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 79920 60210 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 79920 60480 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 79920 60750 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 98820 60210 ) N ;
    - TAP_10 TAPCELL_ASAP7_75t_L + FIXED ( 98820 60480 ) FS ;
    - TAP_11 TAPCELL_ASAP7_75t_L + FIXED ( 98820 60750 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 31320 60210 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 31320 60480 ) FS ;
    - FILLER_2 FILLERxp5_ASAP7_75t_L + PLACED ( 31320 60750 ) N ;
    - FILLER_3 FILLERxp5_ASAP7_75t_R + PLACED ( 32400 60210 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 33480 60210 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_R + PLACED ( 33480 60480 ) FS ;
    - DECAP_2 DECAPx4_ASAP7_75t_L + PLACED ( 33480 60750 ) N ;
    - DECAP_3 DECAPx4_ASAP7_75t_R + PLACED ( 36720 60210 ) N ;
END COMPONENTS
END DESIGN
