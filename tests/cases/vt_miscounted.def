VERSION 5.8 ;
DESIGN vt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_in DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _1_ INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - _3_ BUFx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_out DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
