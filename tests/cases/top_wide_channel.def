VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3184200 2851200 ) ;
COMPONENTS 4 ;
    - u_part0 rsd_part + FIXED ( 24960 30240 ) N ;
    - u_part1 rsd_part + FIXED ( 810720 30240 ) N ;
    - u_part2 rsd_part + FIXED ( 1606640 30240 ) N ;
    - u_part3 rsd_part + FIXED ( 2392400 30240 ) N ;
END COMPONENTS
END DESIGN
