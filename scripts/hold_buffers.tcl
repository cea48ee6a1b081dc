# ----------------------------------------------------------------------
# hold_buffers.tcl
# Where hold repair put its buffers
# ----------------------------------------------------------------------

# Each hold buffer is traced back through buffers to the pin or port
# that drives its string, and forward through buffers to the pins that
# it delays. A string that reaches an asynchronous reset or set pin, or
# a partition's reset port, is a hold string on a reset net and fails.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set reset_pins [split $::env(HOLD_RESET_PINS) " "]

# Cells that only pass their input on
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {_(buf|dlygate4sd[123]|inv)_[0-9]+$} $master]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Driver of a string, named by instance pin or port
proc string_source {inst} {
    for {set step 0} {$step < 500} {incr step} {
        set net [input_net $inst]
        if {$net eq ""} {
            return "unconnected"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] == 0} {
                return "undriven"
            }
            return "port [[lindex $bterms 0] getName]"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "loop"
}

# Pins at the far end of a string
proc string_loads {inst} {
    set loads {}
    set frontier [list $inst]
    while {[llength $frontier] > 0} {
        set next {}
        foreach cell $frontier {
            set net [output_net $cell]
            if {$net eq ""} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[is_buffer $load]} {
                    lappend next $load
                } else {
                    lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads "port [$bterm getName]"
            }
        }
        set frontier $next
    }
    return $loads
}

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

set count 0
set sources [dict create]
set on_reset {}
foreach inst [$block getInsts] {
    if {![string match $::env(HOLD_PATTERN) [$inst getName]]} {
        continue
    }
    incr count
    set source [string_source $inst]
    set group [regsub -all {\\?\[[0-9]+\\?\]} $source {[*]}]
    set group [regsub -all {_[0-9]+_} $group {_N_}]
    dict incr sources $group
    foreach load [string_loads $inst] {
        foreach pattern $reset_pins {
            if {[string match $pattern $load]} {
                lappend on_reset "[$inst getName] from $source to $load"
            }
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(HOLD_REPORT) w]
puts $report "hold buffers: $count"
puts $report "sources, with the number of buffers behind each:"
foreach group [lsort [dict keys $sources]] {
    puts $report [format "  %6d  %s" [dict get $sources $group] $group]
}
puts $report "strings that reach a reset pin: [llength $on_reset]"
foreach line [lrange $on_reset 0 49] {
    puts $report "  $line"
}
if {$count == 0} {
    puts $report "hold buffers: FAIL, no instance matches $::env(HOLD_PATTERN)"
} elseif {[llength $on_reset] > 0} {
    puts $report "hold buffers: FAIL, [llength $on_reset] on reset nets"
} else {
    puts $report "hold buffers: PASS, none on a reset net"
}
close $report
