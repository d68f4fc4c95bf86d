VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_grid + VIARULE Via1_GEN_HH + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 10 50 50 10 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 11340 ) ( 90000 11340 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_grid ;
END SPECIALNETS
END DESIGN
