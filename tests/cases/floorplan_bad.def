VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2265600 1519560 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4678 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1504440 FS DO 4678 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_capture.u_ring0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10500 1315440 ) FS ;
    - u_accum.u_energy0.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1471140 1315440 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 400000 300 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 60000 1519260 ) S ;
END PINS
NETS 2 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
