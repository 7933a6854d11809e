VERSION 5.8 ;
DESIGN pit_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 260000 ) ;
COMPONENTS 1 ;
    - u_lane0 pit_lane + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
