VERSION 5.8 ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Via1
  TYPE CUT ;
  RESISTANCE 20 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.81E-05 ;
  EDGECAPACITANCE 4.47E-05 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  #RESISTANCE 0.68 ;
  RESISTANCE 20 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.20E-05 ;
  EDGECAPACITANCE 4.48E-05 ;
END Metal3

END LIBRARY
