# Floorplan whose cells and taps fill exactly 54% of the rows, the sheet's starting utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN on_target ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 7020 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 24 ;
    - scan_flop_0 SDFHx1_ASAP7_75t_L ;
    - scan_flop_1 SDFHx1_ASAP7_75t_L ;
    - scan_flop_2 SDFHx1_ASAP7_75t_L ;
    - scan_flop_3 SDFHx1_ASAP7_75t_L ;
    - scan_flop_4 SDFHx1_ASAP7_75t_L ;
    - scan_flop_5 SDFHx1_ASAP7_75t_L ;
    - inverter_0 INVx1_ASAP7_75t_L ;
    - inverter_1 INVx1_ASAP7_75t_L ;
    - inverter_2 INVx1_ASAP7_75t_L ;
    - inverter_3 INVx1_ASAP7_75t_L ;
    - inverter_4 INVx1_ASAP7_75t_L ;
    - inverter_5 INVx1_ASAP7_75t_L ;
    - adder_0 FAx1_ASAP7_75t_SL ;
    - adder_1 FAx1_ASAP7_75t_SL ;
    - tap_0 TAPCELL_ASAP7_75t_L ;
    - tap_1 TAPCELL_ASAP7_75t_L ;
    - tap_2 TAPCELL_ASAP7_75t_L ;
    - tap_3 TAPCELL_ASAP7_75t_L ;
    - tap_4 TAPCELL_ASAP7_75t_L ;
    - tap_5 TAPCELL_ASAP7_75t_L ;
    - tap_6 TAPCELL_ASAP7_75t_L ;
    - tap_7 TAPCELL_ASAP7_75t_L ;
    - tap_8 TAPCELL_ASAP7_75t_L ;
    - tap_9 TAPCELL_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
