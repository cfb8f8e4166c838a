VERSION 5.8 ;
DESIGN wgu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560000 340000 ) ;
COMPONENTS 5 ;
    - u_tile0 wgu_tile + FIXED ( 30000 22000 ) N ;
    - u_tile1 wgu_tile + FIXED ( 30000 180000 ) FS ;
    - u_store wgu_store + FIXED ( 206000 22000 ) N ;
    - u_tile2 wgu_tile + FIXED ( 376000 180000 ) S ;
    - u_tile3 wgu_tile + FIXED ( 376000 22000 ) FN ;
END COMPONENTS
END DESIGN
