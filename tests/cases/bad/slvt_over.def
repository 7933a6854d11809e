# =====================================================================
# slvt_over.def
# Placed cells with a third of them SLVT
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
