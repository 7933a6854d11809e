VERSION 5.8 ;
DESIGN pit_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 210000 ) ;
COMPONENTS 2 ;
    - u_west fakeram_256x64 + FIXED ( 1000 1000 ) FN ;
    - u_east fakeram_256x64 + FIXED ( 60000 1000 ) N ;
END COMPONENTS
END DESIGN
