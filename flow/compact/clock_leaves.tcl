# ============================================================================
# clock_leaves.tcl : leaf buffers down to the slew aim, then the balance
# ============================================================================
# Sourced by the clock stage after the tree edge repair, as the level's
# balance script; the fast grade's balance follows. On this outline the
# tree builder drives more than half of the sink clusters with sg13g2_buf_8
# at edges far sharper than its aim, so each leaf buffer takes the next
# smaller size while every register that it drives stays within the aim.
# Rounds go on until nothing changes.

# Tree buffers that drive registers and macros only
proc compact_clock_leaves {} {
    set leaves {}
    foreach item [flow_clock_tree_buffers] {
        lassign $item cell output
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set leaf [expr {[llength $loads] > 0}]
        foreach load $loads {
            set master [get_property [get_cells -of_objects $load] ref_name]
            if {$master in $::cts_buffers || $master in $::cts_gate_cells} {
                set leaf 0
                break
            }
        }
        if {$leaf} {
            lappend leaves $item
        }
    }
    return $leaves
}

# Returns the number of buffers made smaller
proc compact_relax_clock_leaves {target rounds} {
    set relaxed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach item [compact_clock_leaves] {
            lassign $item cell output
            set master [get_property $cell ref_name]
            set size [lsearch -exact $::cts_buffers $master]
            if {$size < 1} {
                continue
            }
            replace_cell $cell [lindex $::cts_buffers [expr {$size - 1}]]
            set worst 0.0
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            if {$worst > $target} {
                replace_cell $cell $master
                continue
            }
            incr changed
        }
        puts "flow: clock tree leaves, round $round: $changed buffers made smaller"
        incr relaxed $changed
        if {$changed == 0} {
            break
        }
    }
    return $relaxed
}

set leaves_relaxed [compact_relax_clock_leaves $cts_max_slew 4]
puts "flow: $leaves_relaxed leaf buffers of the clock trees made smaller"
detailed_placement

source $compact_balance_script
