VERSION 5.8 ;
DESIGN eco_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1100000 100000 ) ;
COMPONENTS 4 ;
    - s sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - out_y sg13g2_buf_1 + PLACED ( 10000 0 ) N ;
    - out_z sg13g2_buf_1 + PLACED ( 20000 0 ) N ;
    - r sg13g2_dfrbpq_1 + PLACED ( 1000000 0 ) N ;
END COMPONENTS
END DESIGN
