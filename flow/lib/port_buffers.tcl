# ============================================================================
# port_buffers.tcl : a buffer between every input port and its logic
# ============================================================================

# Clock source ports, which the tree builder buffers
proc flow_clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

# buffer_ports leaves out inputs that the mode holds constant (scan_in,
# test_mode), which switch in scan shift. Each input whose loads are not all
# buffers gets one at its pin here. After hold repair the delay cells that it
# put on an input count as buffers too (with_delay_cells). Returns the number
# added.
proc flow_buffer_remaining_inputs {master {with_delay_cells 0}} {
    set block [ord::get_db_block]
    set clocks [flow_clock_ports]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || $name in $clocks} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set delay_cell [expr {$with_delay_cells && [string match "*_dlygate*" [[$inst getMaster] getName]]}]
            if {[$iterm isInputSignal] && ![flow_is_buffer $inst] && !$delay_cell} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [$bterm getBBox]
        set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set label [string map {[ _ ] ""} $name]
        insert_buffer -net [$net getName] -buffer_cell $master -location [list $x $y] \
            -buffer_name "port_buffer_$label" -net_name "port_net_$label"
        incr added
    }
    return $added
}
