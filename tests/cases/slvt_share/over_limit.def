# ---------------------------------------------------------------------
# over_limit.def  One SLVT cell in three, over the limit
# ---------------------------------------------------------------------

VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
- g1 INVx1_ASAP7_75t_SL ;
- g2 INVx1_ASAP7_75t_R ;
- g3 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- fill0 FILLER_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
END COMPONENTS
END DESIGN
