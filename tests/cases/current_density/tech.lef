# ----------------------------------------------------------------------
# tech.lef
# Three-metal stack with the kit's current limits
# ----------------------------------------------------------------------

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER routingPitch REAL ;
END PROPERTYDEFINITIONS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

# Metal2 takes a width table, to exercise the table form
LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  DCCURRENTDENSITY AVERAGE
    WIDTH 0.2 1.0 ;
    TABLEENTRIES 2.0 1.8 ;
  ;
END Metal2

LAYER TopVia1
  TYPE CUT ;
  WIDTH 0.42 ;
  DCCURRENTDENSITY AVERAGE 1.4 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 2.28 ;
  WIDTH 1.64 ;
  DCCURRENTDENSITY AVERAGE 15 ;
END TopMetal1

Via Via1_XX DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via1_XX

ViaRULE via1Array GENERATE
  LAYER Metal1 ;
    ENCLOSURE 0.05 0.005 ;
  LAYER Metal2 ;
    ENCLOSURE 0.005 0.05 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
    SPACING 0.41 BY 0.41 ;
END via1Array

END LIBRARY
