VERSION 5.8 ;
DESIGN wgu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
