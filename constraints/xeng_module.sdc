# ----------------------------------------------------------------------
# xeng_module.sdc
# Clock of one module synthesized alone for its equivalence check
# ----------------------------------------------------------------------

create_clock -name clk -period 9.615 [get_ports clk]
