# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of one level with the synthesis tool
# ----------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef {*}$env(SYNTH_LEFS)

# Latch clock gates and the spare flop size stay out, as in the layout.
# Scan flops are kept for the scan swap, so no enable register takes one.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}

# The sky130 reference names its own cells
if {[info exists env(SYNTH_DONT_USE)]} {
    set dont_use $env(SYNTH_DONT_USE)
    set tie_high $env(SYNTH_TIE_HIGH)
    set tie_low  $env(SYNTH_TIE_LOW)
}

set_dont_use $dont_use
set_tie_cells -high $tie_high -low $tie_low -per_port

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# A hardened block without views yet is read for its ports alone
set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    foreach module $env(SYNTH_BLACKBOX) {
        lappend boxes -blackbox $module
    }
}
# Build defines, such as the partition's cell count
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
    foreach define $env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$defines {*}$env(SYNTH_FILES)

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Registers pair one to one with the RTL, also constant and equal ones,
# because the sign-off rtl check and the scan chains count on every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------

synthesize -stages $env(SYNTH_STAGES)

write_netlist $env(SYNTH_NETLIST)
report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.txt
report_check_types > $env(SYNTH_REPORTS)/electrical.txt
