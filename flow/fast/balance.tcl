# ============================================================================
# balance.tcl : procedures that balance register clock arrivals
# ============================================================================
# The tree edge repair grows buffers whose loads see slow edges and shrinks
# those that unload a buffer at the largest size, and so moves whole
# branches early or late. The latest branches take a larger driver where
# their nets allow it, then every branch whose registers all arrive before
# the window takes a buffer in front of its root. Every change is timed with
# the wire that it gives and kept only where it narrows the spread and
# leaves every tree pin within the slew aim.

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------
proc flow_balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock input of a tree buffer or clock gate
proc flow_balance_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Register clock pins of the clock, each with the chain of tree cells above
# it, nearest first; a chain ends at a port or at a cell with no clock input
proc flow_balance_tree {clock} {
    set ::balance_pins {}
    set ::balance_below [dict create]
    set ::balance_held [dict create]
    if {[info exists ::skew_pins]} {
        foreach item $::skew_pins {
            set pin_name [lindex $item 1]
            set inst [$::balance_block findInst [file dirname $pin_name]]
            set net [[$inst findITerm [file tail $pin_name]] getNet]
            while {$net ne "NULL"} {
                set driver [flow_balance_driver $net]
                if {$driver eq ""} {
                    break
                }
                set cell [$driver getInst]
                dict set ::balance_held [$cell getName] 1
                set input [flow_balance_clock_input $cell]
                if {$input eq ""} {
                    break
                }
                set net [$input getNet]
            }
        }
    }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$::balance_block findInst $cell_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set pin_name [get_full_name $pin]
        set iterm [$inst findITerm [string range $pin_name [string length $cell_name]+1 end]]
        lappend ::balance_pins $pin_name
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [flow_balance_driver $net]
            if {$driver eq ""} {
                break
            }
            set cell [$driver getInst]
            dict lappend ::balance_below [$cell getName] $pin_name
            set input [flow_balance_clock_input $cell]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
    }
}

# Arrivals on placement estimates, each corrected by what extraction read
# more or less at that pin where a correction is set (routed layouts)
proc flow_balance_arrivals {} {
    estimate_parasitics -placement
    set ::balance_arrival [dict create]
    foreach pin_name $::balance_pins {
        set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        if {[dict exists $::balance_correction $pin_name]} {
            set arrival [expr {$arrival + [dict get $::balance_correction $pin_name]}]
        }
        dict set ::balance_arrival $pin_name $arrival
    }
    set values [dict values $::balance_arrival]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Arrivals on the parasitics that timing holds now, such as an extraction
proc flow_balance_read_arrivals {} {
    set ::balance_arrival [dict create]
    foreach pin_name $::balance_pins {
        dict set ::balance_arrival $pin_name [get_property [get_pins $pin_name] arrival_max_rise]
    }
    set values [dict values $::balance_arrival]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc flow_balance_range {cell_name} {
    set values {}
    foreach pin_name [dict get $::balance_below $cell_name] {
        lappend values [dict get $::balance_arrival $pin_name]
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Worst slew at the loads of the nets before and after a tree cell
proc flow_balance_slew {inst} {
    set worst 0.0
    set nets {}
    set input [flow_balance_clock_input $inst]
    if {$input ne ""} {
        lappend nets [$input getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Late branches: a larger driver
# ----------------------------------------------------------------------------
# The highest tree buffers whose registers all arrive within the band below
# the latest one are tried one size up, largest branch first. A change is
# kept where it brings its branch earlier by at least 5 ps without taking
# any register before the earliest, and rounds go on until none is kept.
proc flow_balance_late {band rounds} {
    set grown 0
    set start_least [lindex [flow_balance_arrivals] 0]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [flow_balance_arrivals] least latest
        set ceiling [expr {$latest - $band}]
        set late {}
        dict for {cell_name pins} $::balance_below {
            lassign [flow_balance_range $cell_name] branch_least branch_latest count
            set inst [$::balance_block findInst $cell_name]
            set size [lsearch -exact $::cts_buffers [[$inst getMaster] getName]]
            if {$branch_least > $ceiling && $size >= 0 && $size < [llength $::cts_buffers] - 1
                    && ![dict exists $::balance_held $cell_name]} {
                lappend late [list $cell_name $count]
            }
        }
        set changed 0
        foreach item [lsort -integer -decreasing -index 1 $late] {
            set cell_name [lindex $item 0]
            set inst [$::balance_block findInst $cell_name]
            set master [[$inst getMaster] getName]
            set larger [lindex $::cts_buffers [expr {[lsearch -exact $::cts_buffers $master] + 1}]]
            flow_balance_arrivals
            lassign [flow_balance_range $cell_name] before_least before_latest count
            replace_cell [get_cells $cell_name] $larger
            lassign [flow_balance_arrivals] trial_least trial_latest
            lassign [flow_balance_range $cell_name] after_least after_latest
            if {$after_latest < $before_latest - 0.005 && $trial_least >= $start_least - 0.002 \
                    && [flow_balance_slew $inst] <= $::cts_max_slew} {
                lappend ::balance_lines [format "  %-34s %3d registers %.3f to %.3f -> %.3f to %.3f ns, %s -> %s" \
                    $cell_name $count $before_least $before_latest $after_least $after_latest $master $larger]
                incr grown
                incr changed
                continue
            }
            replace_cell [get_cells $cell_name] $master
        }
        if {$changed == 0} {
            break
        }
    }
    return $grown
}

# ----------------------------------------------------------------------------
# Early branches: a buffer in front
# ----------------------------------------------------------------------------
# The highest tree cells whose registers all arrive before the window are
# delayed. Each size is tried in front of the cell, placed at its input, and
# the size whose earliest register comes closest to the aim just inside the
# window, without passing the latest register, is kept. Aiming low adds the
# least delay, so the early registers that launch the window and multiplier
# paths keep as much of their lead as the budget allows.
proc flow_balance_insert {cell_name master} {
    set inst [$::balance_block findInst $cell_name]
    set input [flow_balance_clock_input $inst]
    set parent [$input getNet]
    set name $::balance_prefix[incr ::balance_count]
    set buffer [odb::dbInst_create $::balance_block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::balance_block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $parent
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net $input $parent]
}

proc flow_balance_remove {item} {
    lassign $item buffer net input parent
    $input disconnect
    $input connect $parent
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc flow_balance_early {window inside rounds} {
    set inserted 0
    set refused [dict create]
    set ceiling [lindex [flow_balance_arrivals] 1]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [flow_balance_arrivals] least latest
        set latest $ceiling
        set floor [expr {$latest - $window}]
        set aim [expr {$floor + $inside}]
        if {$least >= $floor} {
            break
        }

        # Highest cells whose whole branch lies before the window
        set early {}
        dict for {cell_name pins} $::balance_below {
            lassign [flow_balance_range $cell_name] branch_least branch_latest count
            if {$branch_latest < $floor && ![dict exists $::balance_held $cell_name]} {
                dict set early $cell_name $count
            }
        }
        # A level may let the branches below a root that took no buffer be
        # tried on their own in the next round (clock_balance_descend)
        set descend [expr {[info exists ::clock_balance_descend] && $::clock_balance_descend}]
        set roots {}
        dict for {cell_name count} $early {
            if {$descend && [dict exists $refused $cell_name]} {
                continue
            }
            set inst [$::balance_block findInst $cell_name]
            set input [flow_balance_clock_input $inst]
            set covered 0
            if {$input ne ""} {
                set driver [flow_balance_driver [$input getNet]]
                if {$driver ne "" && [dict exists $early [[$driver getInst] getName]]
                        && !($descend && [dict exists $refused [[$driver getInst] getName]])} {
                    set covered 1
                }
            }
            if {!$covered} {
                lappend roots $cell_name
            }
        }
        if {[llength $roots] == 0} {
            break
        }

        set changed 0
        set newly_refused 0
        foreach cell_name $roots {
            lassign [flow_balance_range $cell_name] before_least before_latest count
            set candidates {}
            foreach master $::cts_buffers {
                set item [flow_balance_insert $cell_name $master]
                lassign [flow_balance_arrivals] trial_least trial_latest
                lassign [flow_balance_range $cell_name] after_least after_latest
                set error [expr {abs($after_least - $aim)}]
                if {$trial_latest <= $latest + 0.002 && $after_least > $before_least + 0.005 \
                        && [flow_balance_slew [lindex $item 0]] <= $::cts_max_slew} {
                    lappend candidates [list $master $error]
                }
                flow_balance_remove $item
            }
            # The smallest size whose earliest register lands within the
            # tolerance of the best size's (none by default: the best)
            set best ""
            if {[llength $candidates]} {
                set best_error [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
                set tolerance [expr {[info exists ::clock_balance_size_tolerance] ? $::clock_balance_size_tolerance : 0.0}]
                foreach candidate $candidates {
                    if {[lindex $candidate 1] <= $best_error + $tolerance} {
                        set best [lindex $candidate 0]
                        break
                    }
                }
            }
            if {$best eq ""} {
                dict set refused $cell_name 1
                incr newly_refused
                continue
            }
            flow_balance_insert $cell_name $best
            flow_balance_arrivals
            lassign [flow_balance_range $cell_name] after_least after_latest
            lappend ::balance_lines [format "  %-34s %3d registers %.3f to %.3f -> %.3f to %.3f ns, %s in front" \
                $cell_name $count $before_least $before_latest $after_least $after_latest $best]
            incr inserted
            incr changed
        }
        flow_balance_tree $::clock_balance_clock
        if {$changed == 0 && !($descend && $newly_refused)} {
            break
        }
    }
    return $inserted
}

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------
proc flow_balance_measure {title} {
    flow_balance_tree $::clock_balance_clock
    lassign [flow_balance_arrivals] least latest
    lappend ::balance_lines [format "Registers of %s %s: %d, %.3f to %.3f ns, spread %.3f ns" \
        $::clock_balance_clock $title [llength $::balance_pins] $least $latest [expr {$latest - $least}]]
    return [expr {$latest - $least}]
}

# Both kinds of change; returns their numbers
proc flow_balance_changes {window} {
    lappend ::balance_lines "Larger drivers on the latest branches:"
    set grown [flow_balance_late $::clock_balance_late_band $::clock_balance_rounds]
    lappend ::balance_lines "Buffers in front of early branches:"
    set inserted [flow_balance_early $window $::clock_balance_inside $::clock_balance_rounds]
    return [list $grown $inserted]
}

proc flow_balance_report {path} {
    set report [open $path w]
    foreach line $::balance_lines {
        puts $report $line
    }
    close $report
    foreach line [lrange $::balance_lines $::balance_printed end] {
        puts "flow: $line"
    }
    set ::balance_printed [llength $::balance_lines]
}

# A pass of the clock stage: the changes, legalization of the whole
# placement and the edge repair once more
proc flow_balance_pass {title} {
    global cts_max_slew cts_swaps
    set spread [flow_balance_measure $title]
    if {$spread > $::clock_balance_window + $::clock_balance_tolerance} {
        lassign [flow_balance_changes $::clock_balance_window] grown inserted
        detailed_placement
        # A level may keep the loads of the largest buffers as they are
        # here, since a smaller load moves its whole branch late
        set lighten [expr {![info exists ::clock_balance_keep_loads] || !$::clock_balance_keep_loads}]
        set swaps [flow_sharpen_clock_tree $cts_max_slew 4 $lighten]
        incr cts_swaps $swaps
        lappend ::balance_lines [format "Changes: %d grown, %d inserted, %d resized by the edge repair" \
            $grown $inserted $swaps]
        flow_balance_measure "after the pass"
    }
    flow_balance_report [flow_build_path 4_cts.balance.rpt]
}

# New buffers are named after the stage, so that a later stage's do not
# take an earlier one's names
proc flow_balance_start {prefix} {
    set ::balance_prefix $prefix
    set ::balance_count 0
    set ::balance_block [ord::get_db_block]
    set ::balance_lines {}
    set ::balance_printed 0
    set ::balance_correction [dict create]
}
