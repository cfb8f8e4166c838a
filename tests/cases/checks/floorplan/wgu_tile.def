VERSION 5.8 ;
DESIGN wgu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 156000 150000 ) ;
COMPONENTS 2 ;
    - u_a NAND2xp5_ASAP7_75t_L + PLACED ( 10000 10800 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
END COMPONENTS
NETS 2 ;
    - via_only ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 10500 11000 ) ( 20300 * )
      NEW M1 ( 10500 11000 ) VIA12
      NEW M1 TAPER ( 20300 11000 ) VIA12 ;
    - wire_on_m1 ( u_b Y ) ( u_a A ) + USE SIGNAL
      + ROUTED M1 ( 10300 11200 ) ( 20500 * ) ;
END NETS
END DESIGN
