# ============================================================================
# evf_tile_bad.def
# Tile outline that breaks every cell mix and floorplan target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evf_tile ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 5400 2700 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 16 ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 108 1080 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 108 1350 ) FS ;
    - fast0 INVx1_ASAP7_75t_SL + PLACED ( 108 1620 ) N ;
    - fast1 INVx1_ASAP7_75t_SL + PLACED ( 108 1890 ) FS ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 108 2160 ) N ;
    - fast3 INVx1_ASAP7_75t_SL + PLACED ( 108 2430 ) FS ;
    - fast4 INVx1_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - fast5 INVx1_ASAP7_75t_SL + PLACED ( 648 270 ) FS ;
    - plain0 INVx1_ASAP7_75t_L + PLACED ( 648 540 ) N ;
    - plain1 INVx1_ASAP7_75t_L + PLACED ( 648 810 ) FS ;
    - plain2 INVx1_ASAP7_75t_L + PLACED ( 648 1080 ) N ;
    - plain3 INVx1_ASAP7_75t_L + PLACED ( 648 1350 ) FS ;
END COMPONENTS

END DESIGN
