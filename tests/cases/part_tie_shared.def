# Tie check case: a tie-high cell on ten reset pins across 0.9 mm, and a buffer hung on a tie-low net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - tie_high_1 sg13g2_tiehi + PLACED ( 10080 11340 ) N ;
    - tie_low_1 sg13g2_tielo + PLACED ( 14400 11340 ) N ;
    - load_slew1 sg13g2_buf_1 + PLACED ( 18720 11340 ) N ;
    - u_reg0 sg13g2_dfrbpq_1 + PLACED ( 23040 11340 ) N ;
    - u_reg1 sg13g2_dfrbpq_1 + PLACED ( 119040 11340 ) N ;
    - u_reg2 sg13g2_dfrbpq_1 + PLACED ( 215040 11340 ) N ;
    - u_reg3 sg13g2_dfrbpq_1 + PLACED ( 311040 11340 ) N ;
    - u_reg4 sg13g2_dfrbpq_1 + PLACED ( 407040 11340 ) N ;
    - u_reg5 sg13g2_dfrbpq_1 + PLACED ( 503040 11340 ) N ;
    - u_reg6 sg13g2_dfrbpq_1 + PLACED ( 599040 11340 ) N ;
    - u_reg7 sg13g2_dfrbpq_1 + PLACED ( 695040 11340 ) N ;
    - u_reg8 sg13g2_dfrbpq_1 + PLACED ( 791040 11340 ) N ;
    - u_reg9 sg13g2_dfrbpq_1 + PLACED ( 887040 11340 ) N ;
    - u_reg10 sg13g2_dfrbpq_1 + PLACED ( 28800 11340 ) N ;
END COMPONENTS
NETS 3 ;
    - tie_high_1_net ( tie_high_1 L_HI ) ( u_reg0 RESET_B ) ( u_reg1 RESET_B ) ( u_reg2 RESET_B ) ( u_reg3 RESET_B ) ( u_reg4 RESET_B ) ( u_reg5 RESET_B ) ( u_reg6 RESET_B ) ( u_reg7 RESET_B ) ( u_reg8 RESET_B ) ( u_reg9 RESET_B ) + USE SIGNAL ;
    - tie_low_1_net ( tie_low_1 L_LO ) ( load_slew1 A ) + USE SIGNAL ;
    - tie_low_1_buffered ( load_slew1 X ) ( u_reg10 D ) + USE SIGNAL ;
END NETS
END DESIGN
