# Partition column as the top's floorplan places it (TOP_PLAN)
VERSION 5.8 ;
DESIGN holme_lbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 146340 750060 ) ;
COMPONENTS 4 ;
    - u_link0 link_checker + FIXED ( 10368 576720 ) N ;
    - u_link1 link_checker + FIXED ( 10368 401760 ) N ;
    - u_link2 link_checker + FIXED ( 10368 226800 ) N ;
    - u_link3 link_checker + FIXED ( 10368 51840 ) N ;
END COMPONENTS
END DESIGN
