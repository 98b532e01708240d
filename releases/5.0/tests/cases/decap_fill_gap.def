# Two rows of 40 sites, filled, with one run of two plain fillers (four sites) where a DECAPx1 fits
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_fill_gap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - FILL_0 DECAPx1_ASAP7_75t_L + PLACED ( 1350 1080 ) FS ;
    - FILL_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1566 1080 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_L + PLACED ( 1620 1080 ) FS ;
    - FILL_2 FILLER_ASAP7_75t_L + PLACED ( 1944 1080 ) FS ;
    - FILL_3 FILLER_ASAP7_75t_L + PLACED ( 2052 1080 ) FS ;
    - FILL_4 DECAPx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - FILL_5 FILLER_ASAP7_75t_L + PLACED ( 2700 1080 ) FS ;
    - FILL_6 FILLERxp5_ASAP7_75t_L + PLACED ( 2808 1080 ) FS ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2862 1080 ) FS ;
    - FILL_7 FILLER_ASAP7_75t_L + PLACED ( 3132 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
    - FILL_8 DECAPx10_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - FILL_9 FILLERxp5_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
    - FILL_10 DECAPx2_ASAP7_75t_L + PLACED ( 2592 1350 ) N ;
    - FILL_11 DECAPx1_ASAP7_75t_SL + PLACED ( 2916 1350 ) N ;
    - FILL_12 FILLER_ASAP7_75t_L + PLACED ( 3132 1350 ) N ;
END COMPONENTS
END DESIGN
