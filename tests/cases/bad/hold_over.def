# =====================================================================
# hold_over.def
# Placed cells with hold buffers over 8% of their area
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - register_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - register_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - hold_spare BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
