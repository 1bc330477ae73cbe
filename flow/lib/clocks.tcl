# ============================================================================
# clocks.tcl : clock arrival reports at registers and memories
# ============================================================================

# Register and macro clock pins of one clock, as STA pins
proc flow_clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        lappend sinks $pin
    }
    return $sinks
}

# Rising arrival at a pin (ns), latest over the corners by default, or ""
# where the clock does not reach it
proc flow_clock_arrival {pin {min_max max}} {
    set value [get_property $pin arrival_${min_max}_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Mean, least and largest late arrival of each clock at its registers, and
# the arrival at each SRAM clock pin, into a report file and as summary lines
proc flow_report_clock_arrivals {path} {
    set summary {}
    set report [open $path w]
    foreach clock [lmap item [all_clocks] {get_name $item}] {
        set arrivals {}
        set macro_pins {}
        foreach pin [flow_clock_sinks $clock] {
            set arrival [flow_clock_arrival $pin]
            if {$arrival eq ""} {
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match RM_IHPSG13_* $cell]} {
                lappend macro_pins [list [get_full_name $pin] $arrival]
            } else {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        set least [tcl::mathfunc::min {*}$arrivals]
        set largest [tcl::mathfunc::max {*}$arrivals]
        set line [format "%-14s %9.3f ns mean, %.3f to %.3f at %d registers" \
            $clock $mean $least $largest [llength $arrivals]]
        lappend summary $line
        puts $report $line
        foreach item $macro_pins {
            lassign $item pin arrival
            puts $report [format "    %-60s %9.3f ns (%+.3f from the mean)" $pin $arrival [expr {$arrival - $mean}]]
        }
    }
    close $report
    return $summary
}
