VERSION 5.8 ;
DESIGN eco_moves ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - u_kept BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 5400 4320 ) FS ;
    - u_added\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8100 4320 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 2160 ) N ;
END COMPONENTS
END DESIGN
