# Spare check case: two clusters at the west end of a 960 um row, a spare NAND that drives a
# register and a spare flop clocked from a clock net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 60000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - spare_01_inv_2_a sg13g2_inv_2 + PLACED ( 80160 11340 ) N ;
    - spare_01_inv_2_b sg13g2_inv_2 + PLACED ( 82080 11340 ) N ;
    - spare_01_buf_2_a sg13g2_buf_2 + PLACED ( 84000 11340 ) N ;
    - spare_01_nand2_1_a sg13g2_nand2_1 + PLACED ( 86400 11340 ) N ;
    - spare_01_nand2_1_b sg13g2_nand2_1 + PLACED ( 88320 11340 ) N ;
    - spare_01_nor2_1_a sg13g2_nor2_1 + PLACED ( 90240 11340 ) N ;
    - spare_01_nor2_1_b sg13g2_nor2_1 + PLACED ( 92160 11340 ) N ;
    - spare_01_xor2_1_a sg13g2_xor2_1 + PLACED ( 94080 11340 ) N ;
    - spare_01_mux2_1_a sg13g2_mux2_1 + PLACED ( 97920 11340 ) N ;
    - spare_01_dfrbpq_1_a sg13g2_dfrbpq_1 + PLACED ( 102720 11340 ) N ;
    - spare_02_inv_2_a sg13g2_inv_2 + PLACED ( 280320 11340 ) N ;
    - spare_02_inv_2_b sg13g2_inv_2 + PLACED ( 282240 11340 ) N ;
    - spare_02_buf_2_a sg13g2_buf_2 + PLACED ( 284160 11340 ) N ;
    - spare_02_nand2_1_a sg13g2_nand2_1 + PLACED ( 286560 11340 ) N ;
    - spare_02_nand2_1_b sg13g2_nand2_1 + PLACED ( 288480 11340 ) N ;
    - spare_02_nor2_1_a sg13g2_nor2_1 + PLACED ( 290400 11340 ) N ;
    - spare_02_nor2_1_b sg13g2_nor2_1 + PLACED ( 292320 11340 ) N ;
    - spare_02_xor2_1_a sg13g2_xor2_1 + PLACED ( 294240 11340 ) N ;
    - spare_02_mux2_1_a sg13g2_mux2_1 + PLACED ( 298080 11340 ) N ;
    - spare_02_dfrbpq_1_a sg13g2_dfrbpq_1 + PLACED ( 302880 11340 ) N ;
    - tie_low_1 sg13g2_tielo + PLACED ( 60000 11340 ) N ;
    - u_reg0 sg13g2_dfrbpq_1 + PLACED ( 150240 15120 ) FS ;
    - clk_leaf_0_buf sg13g2_buf_8 + PLACED ( 350400 15120 ) FS ;
END COMPONENTS
NETS 3 ;
    - tie_low_1_net ( tie_low_1 L_LO ) ( spare_01_inv_2_a A ) ( spare_01_inv_2_b A ) ( spare_01_buf_2_a A ) ( spare_01_nand2_1_a A ) ( spare_01_nand2_1_a B ) ( spare_01_nand2_1_b A ) ( spare_01_nand2_1_b B ) ( spare_01_nor2_1_a A ) ( spare_01_nor2_1_a B ) ( spare_01_nor2_1_b A ) ( spare_01_nor2_1_b B ) ( spare_01_xor2_1_a A ) ( spare_01_xor2_1_a B ) ( spare_01_mux2_1_a A0 ) ( spare_01_mux2_1_a A1 ) ( spare_01_mux2_1_a S ) ( spare_01_dfrbpq_1_a D ) ( spare_01_dfrbpq_1_a RESET_B ) ( spare_01_dfrbpq_1_a CLK ) ( spare_02_inv_2_a A ) ( spare_02_inv_2_b A ) ( spare_02_buf_2_a A ) ( spare_02_nand2_1_a A ) ( spare_02_nand2_1_a B ) ( spare_02_nand2_1_b A ) ( spare_02_nand2_1_b B ) ( spare_02_nor2_1_a A ) ( spare_02_nor2_1_a B ) ( spare_02_nor2_1_b A ) ( spare_02_nor2_1_b B ) ( spare_02_xor2_1_a A ) ( spare_02_xor2_1_a B ) ( spare_02_mux2_1_a A0 ) ( spare_02_mux2_1_a A1 ) ( spare_02_mux2_1_a S ) ( spare_02_dfrbpq_1_a D ) ( spare_02_dfrbpq_1_a RESET_B ) + USE SIGNAL ;
    - clk_leaf_0 ( clk_leaf_0_buf X ) ( u_reg0 CLK ) ( spare_02_dfrbpq_1_a CLK ) + USE CLOCK ;
    - spare_used ( spare_01_nand2_1_a Y ) ( u_reg0 D ) + USE SIGNAL ;
END NETS
END DESIGN
