VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 100 BY 1 STEP 480 0 ;
NONDEFAULTRULES 1 ;
    - clock_eol
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - clkbuf_0 sg13g2_buf_2 + PLACED ( 20160 11340 ) N ;
    - clkbuf_1 sg13g2_buf_2 + PLACED ( 40320 11340 ) N ;
    - u_reg sg13g2_dfrbpq_1 + PLACED ( 60480 11340 ) N ;
    - u_icg sg13g2_slgcp_1 + PLACED ( 60480 15120 ) FS ;
    - u_gated sg13g2_dfrbpq_1 + PLACED ( 80640 15120 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -130 0 ) ( 130 260 )
        + PLACED ( 20160 0 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE clock_eol
      + ROUTED Metal2 ( 20160 0 ) ( * 480 ) Via2_YX
      NEW Metal3 ( 20160 480 ) Via3_XY
      NEW Metal4 ( 20160 480 ) ( * 13020 ) Via4_YX
      NEW Metal5 ( 20160 13020 ) ( 22080 * ) Via4_YX
      NEW Metal4 ( 22080 13020 ) Via3_XY
      NEW Metal3 ( 22080 13020 ) Via2_YX
      NEW Metal2 ( 22080 13020 ) Via1_XY ;
    - clk_top ( clkbuf_0 X ) ( clkbuf_1 A ) + USE CLOCK + NONDEFAULTRULE clock_eol
      + ROUTED Metal1 ( 21120 12600 ) Via1_XY
      NEW Metal2 ( 21120 12600 ) Via2_YX
      NEW Metal3 ( 21120 12600 ) Via3_XY
      NEW Metal4 ( 21120 12600 ) ( * 20000 ) Via4_YX
      NEW Metal5 ( 21120 20000 ) ( 43680 * ) Via4_YX
      NEW Metal4 ( 43680 20000 ) ( * 13020 ) Via3_XY
      NEW Metal3 ( 43680 13020 ) ( 42240 * ) Via2_YX
      NEW Metal2 ( 42240 13020 ) Via1_XY ;
    - clk_leaf ( clkbuf_1 X ) ( u_reg CLK ) ( u_icg CLK ) + USE CLOCK
      + ROUTED Metal2 ( 41000 12000 ) ( 61000 12000 ) ( * 16000 ) ;
    - clk_gated ( u_icg GCLK ) ( u_gated CLK ) + USE CLOCK
      + ROUTED Metal2 ( 62000 16000 ) ( 81000 16000 ) ;
END NETS
END DESIGN
