VERSION 5.8 ;
DESIGN render_engine ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - _1_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _2_ NAND2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - _3_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_bank fakeregfile_128x64 + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
