VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;
COMPONENTS 1 ;
    - u_macro fakeregfile_128x64 + FIXED ( 10000 20000 ) N ;
END COMPONENTS
END DESIGN
