VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN llr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360000 200000 ) ;
COMPONENTS 4 ;
    - u_port0 llr_port + FIXED ( 10000 2000 ) N ;
    - u_port1 llr_port + FIXED ( 98000 2000 ) N ;
    - u_port2 llr_port + FIXED ( 188000 2000 ) N ;
    - u_port3 llr_port + FIXED ( 276000 2000 ) N ;
END COMPONENTS
END DESIGN
