# ----------------------------------------------------------------------
# setRC.tcl
# Platform wire values of the test case
# ----------------------------------------------------------------------

set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
