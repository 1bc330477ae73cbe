# ============================================================================
# clock_skew.tcl : SRAM read clocks on earlier tree branches
# ============================================================================
# Sourced by the clock stage once the balanced trees are built and the
# constraints read again. Each pin of a group leaves its leaf net for a
# buffer of its own, fed from the net of the same tree, up the chain of tree
# buffers above the pin, whose arrival at the pin comes closest to the mean
# register arrival less the group's skew. The buffer stands beside the
# driver of that net, so that the long wire to the macro loads the new
# buffer and not the branch. Every candidate is tried and timed with the
# wire that it gives.

# Nets of the tree above a net, nearest first, through tree buffers only, so
# that no clock gate is passed
proc flow_skew_branches {net} {
    set found {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::cts_buffers} {
            break
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend found $net
    }
    return $found
}

proc flow_skew_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc flow_skew_arrival {name} {
    estimate_parasitics -placement
    return [get_property [get_pins $name] arrival_max_rise]
}

# A tree buffer left without loads goes, and so on up the tree
proc flow_skew_prune {net} {
    set pruned 0
    while {[flow_skew_loads $net] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::cts_buffers} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr pruned
        set net $input
    }
    return $pruned
}

# Placement of a new buffer at the driver of a net
proc flow_skew_place {inst net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set location [[$iterm getInst] getLocation]
            $inst setLocation [lindex $location 0] [lindex $location 1]
            $inst setPlacementStatus PLACED
            return
        }
    }
}

# Spread of the register arrivals, for the report
proc flow_skew_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set skew_block [ord::get_db_block]
set skew_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set skew_max_loads [expr {8 - 1}]
estimate_parasitics -placement
set skew_mean [mean_clock_arrival $clock_skew_clock slow]
set skew_lines {}
lappend skew_lines [format "Mean register arrival of %s at the slow corner before the moves: %.3f ns, %.3f to %.3f" \
    $clock_skew_clock $skew_mean {*}[flow_skew_spread $clock_skew_clock]]
lappend skew_lines [format "%-18s %-28s %8s %8s %8s %8s  %s" group pin before after target skew branch]

foreach {group plan} $clock_skew_groups {
    set early [dict get $plan early]
    set target [expr {$skew_mean - $early}]
    foreach wrapper [dict get $plan macros] {
        set inst [flow_find_macro $wrapper]
        set pin_name "[$inst getName]/[dict get $plan pin]"
        set iterm [$inst findITerm [dict get $plan pin]]
        set leaf [$iterm getNet]
        set before [flow_skew_arrival $pin_name]
        set branches [flow_skew_branches $leaf]

        set name skew_${group}_${wrapper}
        set buffer [odb::dbInst_create $skew_block $skew_buffer $name]
        set output [odb::dbNet_create $skew_block ${name}_net]
        $output setSigType CLOCK
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm X] connect $output
        set input [$buffer findITerm A]

        set best ""
        set best_error ""
        foreach net $branches {
            if {[flow_skew_loads $net] > $skew_max_loads} {
                continue
            }
            $input connect $net
            flow_skew_place $buffer $net
            set arrival [flow_skew_arrival $pin_name]
            if {$best eq "" || abs($arrival - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($arrival - $target)}]
            }
            $input disconnect
        }
        if {$best eq ""} {
            error "flow: no branch above $pin_name can take another load"
        }
        $input connect $best
        flow_skew_place $buffer $best
        set pruned [flow_skew_prune $leaf]
        set after [flow_skew_arrival $pin_name]
        lappend skew_lines [format "%-18s %-28s %8.3f %8.3f %8.3f %8.3f  %s (%d buffers pruned)" $group $pin_name \
            $before $after $target [expr {$skew_mean - $after}] [$best getName] $pruned]
        if {$best_error > $clock_skew_tolerance} {
            error "flow: $pin_name reaches [format %.3f $after] ns, [format %.3f $best_error] ns from the planned\
                [format %.3f $target] ns"
        }
    }
}

detailed_placement
estimate_parasitics -placement
lappend skew_lines [format "Mean register arrival after the moves: %.3f ns, %.3f to %.3f" \
    [mean_clock_arrival $clock_skew_clock slow] {*}[flow_skew_spread $clock_skew_clock]]
set skew_report [open [flow_build_path 4_cts.skew.rpt] w]
foreach line $skew_lines {
    puts $skew_report $line
    puts "flow: $line"
}
close $skew_report
