VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 820000 820000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 805140 N DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0_sram0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 11340 ) N ;
    - u_bank0_sram1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 140000 ) N ;
    - u_bank0_sram2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 270000 ) N ;
    - u_bank1_sram0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 400000 ) N ;
    - u_bank1_sram1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 530000 ) N ;
    - u_bank1_sram2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 660000 ) N ;
END COMPONENTS
END DESIGN
