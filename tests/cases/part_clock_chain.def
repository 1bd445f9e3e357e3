VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 300 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_early sg13g2_dfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_late sg13g2_dfrbpq_1 + PLACED ( 180000 11340 ) N ;
    - u_delay0 sg13g2_buf_1 + PLACED ( 40000 11340 ) N ;
    - u_delay1 sg13g2_buf_1 + PLACED ( 50080 11340 ) N ;
    - u_delay2 sg13g2_buf_1 + PLACED ( 60160 11340 ) N ;
    - u_delay3 sg13g2_buf_1 + PLACED ( 70240 11340 ) N ;
    - u_delay4 sg13g2_buf_1 + PLACED ( 80320 11340 ) N ;
    - u_delay5 sg13g2_buf_1 + PLACED ( 90400 11340 ) N ;
    - u_delay6 sg13g2_buf_1 + PLACED ( 100480 11340 ) N ;
    - u_delay7 sg13g2_buf_1 + PLACED ( 110560 11340 ) N ;
    - u_delay8 sg13g2_buf_1 + PLACED ( 120640 11340 ) N ;
    - u_delay9 sg13g2_buf_1 + PLACED ( 130720 11340 ) N ;
    - u_delay10 sg13g2_buf_1 + PLACED ( 140800 11340 ) N ;
    - u_delay11 sg13g2_buf_1 + PLACED ( 150880 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -500 ) ( 150 500 )
        + FIXED ( 100000 500 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_early CLK ) ( u_delay0 A ) + USE CLOCK ;
    - delay0 ( u_delay0 X ) ( u_delay1 A ) + USE CLOCK ;
    - delay1 ( u_delay1 X ) ( u_delay2 A ) + USE CLOCK ;
    - delay2 ( u_delay2 X ) ( u_delay3 A ) + USE CLOCK ;
    - delay3 ( u_delay3 X ) ( u_delay4 A ) + USE CLOCK ;
    - delay4 ( u_delay4 X ) ( u_delay5 A ) + USE CLOCK ;
    - delay5 ( u_delay5 X ) ( u_delay6 A ) + USE CLOCK ;
    - delay6 ( u_delay6 X ) ( u_delay7 A ) + USE CLOCK ;
    - delay7 ( u_delay7 X ) ( u_delay8 A ) + USE CLOCK ;
    - delay8 ( u_delay8 X ) ( u_delay9 A ) + USE CLOCK ;
    - delay9 ( u_delay9 X ) ( u_delay10 A ) + USE CLOCK ;
    - delay10 ( u_delay10 X ) ( u_delay11 A ) + USE CLOCK ;
    - delay11 ( u_delay11 X ) ( u_late CLK ) + USE CLOCK ;
END NETS
END DESIGN
