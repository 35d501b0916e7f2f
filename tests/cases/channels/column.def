# Partition column as the top's floorplan places it (TOP_PLAN)
VERSION 5.8 ;
DESIGN holme_lbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146340 743580 ) ;
COMPONENTS 4 ;
    - u_link0 link_checker + FIXED ( 10368 570240 ) N ;
    - u_link1 link_checker + FIXED ( 10368 397440 ) N ;
    - u_link2 link_checker + FIXED ( 10368 224640 ) N ;
    - u_link3 link_checker + FIXED ( 10368 51840 ) N ;
END COMPONENTS
END DESIGN
