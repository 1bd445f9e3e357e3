VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - hold1 sg13g2_buf_1 + PLACED ( 10080 11340 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 14400 11340 ) N ;
    - hold3 sg13g2_buf_1 + PLACED ( 18720 11340 ) N ;
    - u_count0 sg13g2_dfrbpq_1 + PLACED ( 23040 11340 ) N ;
    - u_count1 sg13g2_dfrbpq_1 + PLACED ( 47040 11340 ) N ;
    - u_next0 sg13g2_nand2_1 + PLACED ( 71040 11340 ) N ;
END COMPONENTS
END DESIGN
