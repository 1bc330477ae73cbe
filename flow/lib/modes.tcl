# ============================================================================
# modes.tcl : switch the session between the constraint modes
# ============================================================================

# Reads the constraints of another mode (func, shift) from the folder of the
# flow's constraints. Case analysis is taken off every input first, since a
# mode file sets only the values that it needs and read_sdc adds to what is
# there.
proc flow_read_mode {mode} {
    set path [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    if {![file exists $path]} {
        error "flow: no constraints for mode $mode ($path)"
    }
    foreach port [all_inputs] {
        catch {unset_case_analysis $port}
    }
    read_sdc $path
}

# Back to the flow's own constraints
proc flow_read_flow_mode {} {
    flow_read_mode [file rootname [file tail $::env(FLOW_SDC)]]
}

# Hold repair in scan shift, whose chains start at the scan_in ports that
# functional mode holds constant, then back to the flow's own constraints
proc flow_repair_shift_hold {margin} {
    flow_read_mode shift
    set before [worst_slack -min -corner fast]
    repair_timing -hold -hold_margin $margin
    set after [worst_slack -min -corner fast]
    puts [format "flow: shift mode hold (fast) %.3f ns before, %.3f ns after repair" $before $after]
    flow_read_flow_mode
    return $after
}

# Slew, capacitance and fanout repair of the nets behind the test ports,
# which the functional constraints hold constant and so keep from the
# repairs, then back to the flow's own constraints. The estimate is
# made again after each switch, since a net held constant gets no wire.
# On a routed design the repair keeps the extraction that the stage has
# read (source extracted), as the last repair stage's own rounds do: from
# placement estimates the low-power level's scan enable nets read within
# their 1 ns limit, and the sign-off found two pins at up to 1.116 ns.
proc flow_repair_test_enables {ports slew_margin cap_margin {source placement}} {
    foreach port $ports {
        unset_case_analysis [get_ports $port]
    }
    if {$source ne "extracted"} {
        estimate_parasitics -$source
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    flow_read_flow_mode
    if {$source ne "extracted"} {
        estimate_parasitics -$source
    }
}
