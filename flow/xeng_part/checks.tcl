# ----------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load_stage.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name faults detail} {
    global failed
    if {$faults > 0} {
        puts "check $name: FAIL, $faults $detail"
        set failed 1
    } else {
        puts "check $name: pass"
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set endpoints [llength [regexp -all -inline -line {^\s+\S+.*$} $unconstrained]]
puts $unconstrained
verdict unconstrained $endpoints "lines of unconstrained endpoints"

with_output_to_variable clocks {check_setup -verbose -no_clock -multiple_clock -generated_clocks -loops}
set clock_faults [llength [regexp -all -inline -line {^\s+\S+.*$} $clocks]]
puts $clocks
verdict clocks $clock_faults "lines of unclocked registers, clock conflicts or loops"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set boxes {}
set macro_faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![$inst isPlaced]} {
        puts "macro $name is not placed"
        incr macro_faults
    }
    if {$orient ni {R0 MX MY R180}} {
        puts "macro $name is turned ($orient)"
        incr macro_faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro $name leaves the core"
        incr macro_faults
    }
    # Manufacturing grid of 5 nm
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        puts "macro $name is off the manufacturing grid"
        incr macro_faults
    }
    foreach {other_name other} $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            puts "macros $name and $other_name overlap"
            incr macro_faults
        }
    }
    lappend boxes $name $box
}
verdict macros $macro_faults "macro faults in [expr {[llength $boxes] / 2}] macros"

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

set supply_faults 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr supply_faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "grid $net: $message"
        incr supply_faults
    }
}
verdict supply $supply_faults "unconnected supply pins or grid faults"

# ----------------------------------------------------------------------
# Netlist for equivalence, layout for the floorplan and early checks
# ----------------------------------------------------------------------

write_verilog $::env(PART_BUILD)/global_place.v
write_def $::env(PART_BUILD)/global_place.def
exit $failed
