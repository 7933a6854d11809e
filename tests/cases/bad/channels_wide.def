# =====================================================================
# channels_wide.def
# Row of partitions with one channel of 15 um
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 627000 268650 ) ;
COMPONENTS 6 ;
    - u_lane0 pit_lane + FIXED ( 1104 61632 ) N ;
    - u_lane1 pit_lane + FIXED ( 106512 61632 ) N ;
    - u_lane2 pit_lane + FIXED ( 211920 61632 ) N ;
    - u_lane3 pit_lane + FIXED ( 321528 61632 ) N ;
    - u_lane4 pit_lane + FIXED ( 426936 61632 ) N ;
    - u_lane5 pit_lane + FIXED ( 532344 61632 ) N ;
END COMPONENTS
END DESIGN
