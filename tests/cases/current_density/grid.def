# ----------------------------------------------------------------------
# grid.def
# Two supply nets over a three-metal stack
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
VIAS 2 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via2_6_2000_2000_2_2_840_840 + VIARULE viagen26 + CUTSIZE 420 420  + LAYERS Metal2 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 420 420  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 50000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2_2000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 40000 ) via2_6_2000_2000_2_2_840_840
      NEW Metal1 0 ( 80000 10000 ) Via1_XX ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( * 20000 ) ( 100000 * )
      NEW Metal2 2000 + SHAPE STRIPE ( 40000 0 ) ( 40000 50000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 50000 )
      NEW Metal1 0 + SHAPE STRIPE ( 40000 20000 ) via1_2_2000_440_1_4_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 40000 45000 ) via2_6_2000_2000_2_2_840_840 ;
END SPECIALNETS
END DESIGN
