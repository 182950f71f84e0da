# ============================================================================
# decap_unknown_master.def
# Two rows with a decap cell missing from the table
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
    - u_lane/sum_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - FILLER_0_10 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 2106 1080 ) N ;
    - FILLER_0_40 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 3726 1080 ) N ;
    - FILLER_0_52 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4374 1080 ) N ;
    - FILLER_1_0 DECAPx1_ASAP7_75t_R
      + SOURCE DIST
      + PLACED ( 1080 1350 ) FS ;
    - FILLER_1_3 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1242 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 11664 1350 ) FS ;
END COMPONENTS

END DESIGN
