VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 5 ;
    - u_a DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b DFFHQNx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_gate AND2x2_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - u_r DFFHQNx1_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
