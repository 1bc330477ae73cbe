# ============================================================================
# clock_skew.tcl : SRAM read clocks on earlier tree branches
# ============================================================================
# Sourced by the clock stage once the trees are built, their edges repaired
# and the constraints read again. Each pin of a group leaves its leaf net
# for a buffer of its own, fed from the net of the same tree, up the chain
# of tree buffers above the pin, whose arrival at the pin comes closest to
# the mean arrival of the pin's capture registers less the group's skew,
# within the stop rule's band where a branch allows. The buffer stands beside the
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

# Mean, least and greatest late arrival at the clock pins of the registers
proc flow_skew_spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [$::skew_block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Clock pins of the registers that a read port's data reaches through
# logic, found by walking the nets forward from its data pins
proc flow_skew_captures {inst port} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set front {}
    foreach iterm [$inst getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set seen {}
    set clocks {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set name [string map {\\ ""} [$cell getName]]
                if {[dict exists $seen $name] || [[$cell getMaster] isBlock]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $registers $name]} {
                    foreach pin [get_pins -of_objects [get_cells [$cell getName]]] {
                        if {[get_property $pin is_clock]} {
                            lappend clocks $pin
                        }
                    }
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $clocks
}

proc flow_skew_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each group's skew counts from the mean arrival of the registers that its
# read data reaches, since a capture register that sits early in the
# balanced tree eats into the skew that the path sees
set skew_block [ord::get_db_block]
set skew_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set skew_max_loads [expr {8 - 1}]
estimate_parasitics -placement
set skew_spread [flow_skew_spread $clock_skew_clock]
set skew_mean [lindex $skew_spread 0]
set skew_lines {}
lappend skew_lines [format "Late arrival of %s at the registers, slow corner, before the moves: mean %.3f ns, %.3f to %.3f" \
    $clock_skew_clock {*}$skew_spread]
lappend skew_lines [format "%-18s %-28s %7s %7s %7s %7s %7s %7s %7s  %s" group pin before after \
    captures target skew mean_skew slew branch]
set skew_pins {}

foreach {group plan} $clock_skew_groups {
    set early [dict get $plan early]
    foreach wrapper [dict get $plan macros] {
        set inst [flow_find_macro $wrapper]
        set pin [dict get $plan pin]
        set pin_name "[$inst getName]/$pin"
        set iterm [$inst findITerm $pin]
        set leaf [$iterm getNet]
        set before [flow_skew_arrival $pin_name]
        set captures [flow_skew_captures $inst [string index $pin 0]]
        if {[llength $captures] == 0} {
            error "flow: the read data of $pin_name reaches no register"
        }
        set target [expr {[flow_skew_mean $captures] - $early}]
        set branches [flow_skew_branches $leaf]

        set name skew_${group}_${wrapper}
        set buffer [odb::dbInst_create $skew_block $skew_buffer $name]
        set output [odb::dbNet_create $skew_block ${name}_net]
        $output setSigType CLOCK
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm X] connect $output
        set input [$buffer findITerm A]

        # A branch inside the stop rule's band, by a guard for the later
        # legalization and edge repair (up to 10 ps in r23), goes before a
        # closer one outside it
        set skew_guard 0.02
        set best ""
        set best_error ""
        set tried {}
        foreach net $branches {
            if {[flow_skew_loads $net] > $skew_max_loads} {
                continue
            }
            $input connect $net
            flow_skew_place $buffer $net
            set arrival [flow_skew_arrival $pin_name]
            set error [expr {abs($arrival - $target)}]
            if {$arrival > $target + $clock_skew_shortfall - $skew_guard
                    || $arrival < $target - $clock_skew_excess + $skew_guard} {
                set error [expr {$error + 1.0}]
            }
            lappend tried [format "%s %.3f" [$net getName] $arrival]
            if {$best eq "" || $error < $best_error} {
                set best $net
                set best_error $error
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
        set capture_mean [flow_skew_mean $captures]
        lappend skew_lines [format "%-18s %-28s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s, %d captures, %d pruned" \
            $group $pin_name $before $after $capture_mean [expr {$capture_mean - $early}] \
            [expr {$capture_mean - $after}] [expr {$skew_mean - $after}] [get_property [get_pins $pin_name] slew_max] \
            [$best getName] [llength $captures] $pruned]
        lappend skew_lines "    branches tried: [join $tried {, }]"
        lappend skew_pins [list $group $pin_name $early $captures]
    }
}

# ----------------------------------------------------------------------------
# Edges of the new buffers
# ----------------------------------------------------------------------------
# The new buffers drive long wires, so the edge repair runs again, and a
# grade that balances its registers does so once more
detailed_placement
set skew_swaps [flow_sharpen_clock_tree $cts_max_slew 4]
incr cts_swaps $skew_swaps
if {[llength [info procs flow_balance_pass]]} {
    flow_balance_pass "after the planned skew"
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# The skews are measured once more and held to the plan
estimate_parasitics -placement
set skew_spread_after [flow_skew_spread $clock_skew_clock]
lappend skew_lines [format "After the edge repair of the new buffers (%d resized):" $skew_swaps]
lappend skew_lines [format "%-18s %-28s %7s %7s %7s %7s" group pin arrival captures skew slew]
set skew_misses {}
foreach item $skew_pins {
    lassign $item group pin_name early captures
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set capture_mean [flow_skew_mean $captures]
    set skew [expr {$capture_mean - $arrival}]
    lappend skew_lines [format "%-18s %-28s %7.3f %7.3f %7.3f %7.3f" $group $pin_name $arrival $capture_mean $skew \
        [get_property [get_pins $pin_name] slew_max]]
    if {$skew < $early - $clock_skew_shortfall || $skew > $early + $clock_skew_excess} {
        lappend skew_misses "$pin_name arrives [format %.3f $skew] ns before its capture registers,\
            against [format %.3f $early] ns planned"
    }
}

lappend skew_lines [format "Registers after the moves: mean %.3f ns, %.3f to %.3f" {*}$skew_spread_after]
set skew_report [open [flow_build_path 4_cts.skew.rpt] w]
foreach line $skew_lines {
    puts $skew_report $line
    puts "flow: $line"
}
close $skew_report
if {[llength $skew_misses]} {
    error "flow: [join $skew_misses {; }]"
}
