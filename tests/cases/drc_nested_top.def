VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN genil_cmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 210000 ) ;
COMPONENTS 1 ;
    - u_part0 cmu_partition + FIXED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
