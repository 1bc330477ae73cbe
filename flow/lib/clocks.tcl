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

# Moves each clock gate to the middle of the clock pins that it drives
# (the mean of their cells' centres), so that the tree of its gated clock
# stays short and balanced; the enable, which has the period less the
# gate's clock arrival, takes the longer wire. Placement puts a gate beside
# the logic of its enable, since the gated clock, a clock net, weighs
# nothing there. Legalization follows outside. Returns the number of gates
# moved and their mean distance before the move, in um.
proc flow_centre_clock_gates {masters} {
    set block [ord::get_db_block]
    set moved 0
    set distance 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set box [[$load getInst] getBBox]
                set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
                set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {round($xs / $count - [$box getDX] / 2.0)}]
        set y [expr {round($ys / $count - [$box getDY] / 2.0)}]
        lassign [$inst getLocation] x0 y0
        set distance [expr {$distance + abs($x - $x0) + abs($y - $y0)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {$moved == 0} {
        return [list 0 0.0]
    }
    return [list $moved [expr {[flow_um $distance] / $moved}]]
}

# Tree edge repair on the parasitics that timing holds now, such as a
# routed extraction: each tree buffer of the given masters whose loads see
# more than the target slew takes the next larger size, unless its larger
# input would push the net before it over the target. Returns the number of
# buffers resized; the caller routes the changed nets anew.
proc flow_sharpen_routed_clock_tree {buffers target} {
    set resized 0
    foreach cell [get_cells -quiet *] {
        set master [get_property $cell ref_name]
        set size [lsearch -exact $buffers $master]
        if {$size < 0 || $size == [llength $buffers] - 1} {
            continue
        }
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1 || ![llength [get_property $output clocks]]} {
            continue
        }
        set worst 0.0
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst <= $target} {
            continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set before [get_property $input slew_max]
        replace_cell $cell [lindex $buffers [expr {$size + 1}]]
        if {[get_property $input slew_max] <= max($target, $before)} {
            incr resized
            continue
        }
        replace_cell $cell $master
    }
    return $resized
}

# Splits the registers of a clock gate that lie in two groups further apart
# than the given distance, such as both sides of an SRAM: a copy of the
# gate on the same enable, test enable and clock takes the group further
# from the gate, so that no gated tree has to cross the macro on the one
# layer above it. The groups are found by two-means on the registers'
# centres. Gates whose names match a pattern of the exception list stay
# whole. Returns the number of copies made.
proc flow_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc flow_split_clock_gates {masters distance except} {
    set block [ord::get_db_block]
    set limit [flow_dbu $distance]
    set made 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set kept 0
        foreach pattern $except {
            if {[string match $pattern [$inst getName]]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [list $iterm {*}[flow_centre [$iterm getInst]]]
            }
        }
        if {[llength $loads] < 4} {
            continue
        }

        # Seeds: the load furthest from the first, then the one furthest from it
        set seeds {}
        set from [lrange [lindex $loads 0] 1 2]
        foreach round {1 2} {
            set best -1.0
            foreach load $loads {
                lassign $load iterm x y
                set distance_now [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
                if {$distance_now > $best} {
                    set best $distance_now
                    set found [list $x $y]
                }
            }
            lappend seeds $found
            set from $found
        }
        for {set step 0} {$step < 8} {incr step} {
            set groups {{} {}}
            foreach load $loads {
                lassign $load iterm x y
                set near 0
                set best {}
                foreach seed $seeds index {0 1} {
                    set distance_now [expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}]
                    if {$best eq "" || $distance_now < $best} {
                        set best $distance_now
                        set near $index
                    }
                }
                lset groups $near [concat [lindex $groups $near] [list $load]]
            }
            if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
                break
            }
            set seeds {}
            foreach group $groups {
                set xs 0.0
                set ys 0.0
                foreach load $group {
                    set xs [expr {$xs + [lindex $load 1]}]
                    set ys [expr {$ys + [lindex $load 2]}]
                }
                lappend seeds [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
            }
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            continue
        }
        lassign $seeds first second
        set apart [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
        if {$apart <= $limit} {
            continue
        }

        # The group further from the gate moves to the copy
        lassign [flow_centre $inst] gx gy
        set far 1
        if {abs([lindex $first 0] - $gx) + abs([lindex $first 1] - $gy) >
            abs([lindex $second 0] - $gx) + abs([lindex $second 1] - $gy)} {
            set far 0
        }
        set name [$inst getName]_copy
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $copy
        }
        foreach pin {GATE SCE CLK} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${name}_clock]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach load [lindex $groups $far] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set centre [lindex $seeds $far]
        $copy setLocation [expr {round([lindex $centre 0])}] [expr {round([lindex $centre 1])}]
        $copy setPlacementStatus PLACED
        puts [format "flow: clock gate %s split, %d of %d registers to %s, groups %.0f um apart" \
            [$inst getName] [llength [lindex $groups $far]] [llength $loads] $name [flow_um $apart]]
        incr made
    }
    return $made
}

# Moves each clock gate that drives a single tree buffer beside that
# buffer, so that the gate, which has one size, drives no wire. Returns the
# number of gates moved.
proc flow_gates_beside_roots {masters buffers} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ni $buffers} {
            continue
        }
        set root [lindex $loads 0]
        lassign [$root getLocation] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# Puts each macro's test-port clock pin on the net of its functional clock
# pin, such as A_BIST_CLK beside A_CLK, since the macro's clock multiplexer
# switches between the two. Where that net already drives the fanout limit,
# the register sink nearest to the test pin's former net moves there in
# exchange. Returns the number of pins moved.
proc flow_join_macro_clock_pins {pairs fanout} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach {functional test} $pairs {
            set clock_pin [$inst findITerm $functional]
            set test_pin [$inst findITerm $test]
            if {$clock_pin eq "NULL" || $test_pin eq "NULL"} {
                continue
            }
            set net [$clock_pin getNet]
            set old [$test_pin getNet]
            if {$net eq "NULL" || $old eq "NULL" || $net eq $old} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] >= $fanout} {
                set driver {}
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [flow_centre [$iterm getInst]]
                    }
                }
                set nearest {}
                foreach iterm $loads {
                    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                        continue
                    }
                    lassign [flow_centre [$iterm getInst]] x y
                    set distance [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $iterm]
                    }
                }
                if {$nearest eq ""} {
                    error "flow: [$net getName] drives $fanout macro pins and no register to exchange"
                }
                set exchanged [lindex $nearest 1]
                $exchanged disconnect
                $exchanged connect $old
            }
            $test_pin disconnect
            $test_pin connect $net
            puts [format "flow: %s/%s joins %s on %s" [$inst getName] $test $functional [$net getName]]
            incr moved
        }
    }
    return $moved
}
