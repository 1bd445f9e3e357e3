VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NONDEFAULTRULES 1 ;
    - rsd_trunk
      + LAYER Metal1 WIDTH 160
      + LAYER Metal2 WIDTH 200
      + LAYER Metal3 WIDTH 200
      + LAYER Metal4 WIDTH 200
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 3280
      + LAYER TopMetal2 WIDTH 2000 ;
END NONDEFAULTRULES
NETS 1 ;
    - clk_root ( clk_root X ) ( clk_branch_0 A ) + USE CLOCK + NONDEFAULTRULE rsd_trunk
      + ROUTED Metal5 ( 20000 20000 ) ( 60000 * )
      NEW Metal3 ( 60000 20000 ) ( 90000 * ) ;
END NETS
END DESIGN
