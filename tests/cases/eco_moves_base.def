VERSION 5.8 ;
DESIGN eco_moves ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_kept BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 5400 4320 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
