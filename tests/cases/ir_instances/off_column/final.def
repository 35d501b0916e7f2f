VERSION 5.8 ;
DESIGN holme_lbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 80000 ) ;
COMPONENTS 5 ;
    - u_link0 link_checker + FIXED ( 10368 60480 ) N ;
    - u_link1 link_checker + FIXED ( 10368 40320 ) N ;
    - u_link2 link_checker + FIXED ( 13068 20160 ) N ;
    - u_link3 link_checker + FIXED ( 10368 0 ) N ;
    - u_regs.cell0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
