VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2400 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 300000 100000 ) N ;
    - u_reg0 sg13g2_dfrbpq_1 + PLACED ( 640320 11340 ) N ;
    - u_reg1 sg13g2_dfrbpq_1 + PLACED ( 650400 11340 ) N ;
    - u_reg2 sg13g2_dfrbpq_1 + PLACED ( 660480 11340 ) N ;
    - u_reg3 sg13g2_dfrbpq_1 + PLACED ( 670560 11340 ) N ;
    - u_delay0 sg13g2_buf_1 + PLACED ( 520320 11340 ) N ;
    - u_delay1 sg13g2_buf_1 + PLACED ( 530400 11340 ) N ;
    - u_delay2 sg13g2_buf_1 + PLACED ( 540480 11340 ) N ;
    - u_delay3 sg13g2_buf_1 + PLACED ( 550560 11340 ) N ;
    - u_delay4 sg13g2_buf_1 + PLACED ( 560640 11340 ) N ;
    - u_delay5 sg13g2_buf_1 + PLACED ( 570720 11340 ) N ;
    - u_delay6 sg13g2_buf_1 + PLACED ( 580800 11340 ) N ;
    - u_delay7 sg13g2_buf_1 + PLACED ( 590880 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 600000 500 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_reg2 CLK ) ( u_reg3 CLK ) ( u_delay0 A ) + USE CLOCK ;
    - delay0 ( u_delay0 X ) ( u_delay1 A ) + USE CLOCK ;
    - delay1 ( u_delay1 X ) ( u_delay2 A ) + USE CLOCK ;
    - delay2 ( u_delay2 X ) ( u_delay3 A ) + USE CLOCK ;
    - delay3 ( u_delay3 X ) ( u_delay4 A ) + USE CLOCK ;
    - delay4 ( u_delay4 X ) ( u_delay5 A ) + USE CLOCK ;
    - delay5 ( u_delay5 X ) ( u_delay6 A ) + USE CLOCK ;
    - delay6 ( u_delay6 X ) ( u_delay7 A ) + USE CLOCK ;
    - delay7 ( u_delay7 X ) ( u_sram A_CLK ) + USE CLOCK ;
END NETS
END DESIGN
