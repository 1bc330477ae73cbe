# ============================================================================
# eco_procs.tcl : procedures of the functional ECO stages
# ============================================================================
# Sourced by eco_edit.tcl, eco_route.tcl, eco_repair.tcl and eco_finish.tcl
# after the settings and the flow library.

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The start is the release layout's database, given by path
proc eco_open {path} {
    flow_read_libraries
    read_db $path
    flow_read_constraints
    set ::clock_tree_built 1
}

proc eco_read_list {path} {
    set file [open $path r]
    set items [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $items ""]
}

proc eco_write_list {path items} {
    set file [open $path w]
    foreach item $items {
        puts $file $item
    }
    close $file
}

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------
# Written by eco_patch.py; each fails on a name that is missing or taken
set ::eco_new_insts {}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc eco_inst {name master} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    lappend ::eco_new_insts $name
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [eco_find_net $net]
}

# Loads that serve only the scan chain: scan data pins, and buffers,
# inverters and hold cells whose own loads serve only the chain, or the
# scan-out port
proc eco_scan_only {iterm depth} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [scan_is_flop $inst]} {
        return 1
    }
    if {$depth > 8 || [scan_pass_input $inst] ne $pin} {
        return 0
    }
    set net [flow_output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {![string match "$::scan_out_port*" [$bterm getName]]} {
            return 0
        }
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![eco_scan_only $load [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

# A register whose stored polarity flips: its output takes a new net, which
# keeps the scan chain; an inverter restores the old net's value for its
# functional loads
proc eco_flip {flop net_name inverter} {
    set inst [eco_find_inst $flop]
    set q [$inst findITerm Q]
    set old [$q getNet]
    set net [eco_net $net_name]
    $q disconnect
    $q connect $net
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal] && [eco_scan_only $iterm 0]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    eco_inst $inverter sg13g2_inv_1
    eco_connect $inverter A $net_name
    [[eco_find_inst $inverter] findITerm Y] connect $old
}

# A new register: the scan flip-flop with its output net; clock, reset and
# scan pins follow once it is placed (eco_attach_flops)
set ::eco_new_flops {}

proc eco_flop {name master net clock args} {
    eco_inst $name $master
    [[eco_find_inst $name] findITerm Q] connect [eco_find_net $net]
    lappend ::eco_new_flops [list $name $clock $args]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
proc eco_is_antenna {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}]
}

# Loads of a net other than antenna diodes, and its ports
proc eco_net_used {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_antenna [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# A cell whose outputs drive nothing, of a kind that may go
proc eco_is_dead {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [scan_is_flop $inst] || [$master findMTerm GCLK] ne "NULL"
        || [$master findMTerm CLK] ne "NULL" || [string match "clkbuf*" [$inst getName]]
        || [string match "clkload*" [$inst getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([string match "clknet*" [$net getName]] || [eco_net_used $net])} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

# Combinational cells, tie cells among them, whose outputs drive nothing,
# with their nets and antenna diodes, until none is left; never registers,
# clock gates, macros, clock-tree cells or ports. Returns the names removed.
proc eco_sweep {} {
    set block [ord::get_db_block]
    set removed {}
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            if {[eco_is_dead $inst]} {
                lappend dead [$inst getName]
            }
        }
        if {[llength $dead] == 0} {
            return $removed
        }
        foreach name $dead {
            set inst [$block findInst $name]
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                }
            }
            lappend removed $name
            odb::dbInst_destroy $inst
            foreach net $outputs {
                set diodes {}
                foreach iterm [$net getITerms] {
                    lappend diodes [$iterm getInst]
                }
                foreach diode $diodes {
                    lappend removed [$diode getName]
                    odb::dbInst_destroy $diode
                }
                odb::dbNet_destroy $net
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Placement of new cells
# ----------------------------------------------------------------------------
proc eco_is_placed {inst} {
    return [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM FIXED COVER}}]
}

# Centre of the placed pins on an instance's nets, or {} if none
proc eco_pin_centroid {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![eco_is_placed $peer] || [eco_is_antenna $peer]} {
                continue
            }
            set box [$peer getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set count [llength $xs]
    return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}

# Each new cell at the centre of its connected pins, in passes, so that
# cells joined only to new cells follow those
proc eco_place_new {names} {
    set waiting $names
    for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
        set next {}
        foreach name $waiting {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set centre [eco_pin_centroid $inst]
            if {$centre eq ""} {
                lappend next $name
                continue
            }
            set master [$inst getMaster]
            lassign $centre x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        set waiting $next
    }
    if {[llength $waiting]} {
        error "eco: no place found for [join $waiting {, }]"
    }
}

proc eco_distance {inst_a inst_b} {
    lassign [scan_centre $inst_a] xa ya
    lassign [scan_centre $inst_b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Flip-flops of chain INDEX, from scan_in to scan_out, across buffers,
# inverters and hold cells
proc eco_trace_chain {index} {
    set block [ord::get_db_block]
    set port_in [$block findBTerm "$::scan_in_port\[$index\]"]
    set port_out "$::scan_out_port\[$index\]"
    set nets [list [$port_in getNet]]
    set chain {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        set found {}
        set next {}
        set ends 0
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port_out} {
                    set ends 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [scan_is_flop $inst]} {
                    lappend found $inst
                } elseif {[scan_pass_input $inst] eq $pin && [flow_output_net $inst] ne "NULL"} {
                    lappend next [flow_output_net $inst]
                }
            }
        }
        if {[llength $found] > 1} {
            error "eco: chain $index branches after [llength $chain] flip-flops"
        }
        if {[llength $found] == 1} {
            set flop [lindex $found 0]
            lappend chain $flop
            set nets [list [[$flop findITerm Q] getNet]]
            continue
        }
        if {$ends} {
            return $chain
        }
        if {[llength $next] == 0} {
            error "eco: chain $index stops after [llength $chain] flip-flops"
        }
        set nets $next
    }
    error "eco: chain $index does not end"
}

proc eco_report_chains {} {
    dict for {port chains} $::scan_chains {
        foreach index $chains {
            set chain [eco_trace_chain $index]
            puts [format "flow: chain %d on %-10s %5d flip-flops, ends on %s" \
                $index $port [llength $chain] [[lindex $chain end] getName]]
        }
    }
}

# Nearest net of a port's buffer tree with a free load, by its driver, or
# {} if every one is full
proc eco_nearest_tree_net {flop port} {
    set nets [list [$port getNet]]
    set best ""
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[eco_load_count $net] < $::scan_tree_fanout} {
                set driver [flow_net_driver $net]
                if {$driver ne ""} {
                    set distance [eco_distance $flop [$driver getInst]]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [flow_is_buffer $inst]
                    && [scan_pass_input $inst] eq [[$iterm getMTerm] getName]} {
                    lappend next [flow_output_net $inst]
                }
            }
        }
        set nets $next
    }
    return $best
}

proc eco_load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_antenna [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

# New flip-flops: scan enable from the nearest net of its buffer tree with
# a free load (the libraries' fanout limit, as the tree keeps it); reset,
# and scan enable where the tree is full, from the nearest register of the
# same clock and reset (the patch lists them) whose net has a free load,
# else from the nearest, which the repair then buffers; clock from
# the nearest leaf net of that clock with a free load, and a place in the
# chain of that clock just before its nearest member
proc eco_attach_flops {} {
    set block [ord::get_db_block]
    foreach item $::eco_new_flops {
        lassign $item name clock peers
        set flop [eco_find_inst $name]
        set taken {}
        set enable [eco_nearest_tree_net $flop [[ord::get_db_block] findBTerm $::scan_enable_port]]
        if {$enable ne ""} {
            [$flop findITerm SCE] connect $enable
            lappend taken "SCE on [$enable getName]"
        }
        foreach pin {RESET_B SCE} {
            if {[[$flop findITerm $pin] getNet] ne "NULL"} {
                continue
            }
            set best ""
            foreach spare {1 0} {
                foreach peer_name $peers {
                    set peer [eco_find_inst $peer_name]
                    set net [[$peer findITerm $pin] getNet]
                    if {$spare && [eco_load_count $net] >= $::scan_tree_fanout} {
                        continue
                    }
                    set distance [eco_distance $flop $peer]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $peer
                        set best_distance $distance
                    }
                }
                if {$best ne ""} {
                    break
                }
            }
            [$flop findITerm $pin] connect [[$best findITerm $pin] getNet]
            lappend taken "$pin as [$best getName]"
        }

        # Clock leaf
        set leaf ""
        foreach peer_name $peers {
            set net [[[eco_find_inst $peer_name] findITerm CLK] getNet]
            if {[eco_load_count $net] >= $::cts_cluster_size} {
                continue
            }
            set driver [flow_net_driver $net]
            if {$driver eq ""} {
                continue
            }
            set distance [eco_distance $flop [$driver getInst]]
            if {$leaf eq "" || $distance < $leaf_distance} {
                set leaf $net
                set leaf_distance $distance
            }
        }
        if {$leaf eq ""} {
            error "eco: no leaf net of $clock with a free load for $name"
        }
        [$flop findITerm CLK] connect $leaf
        puts "flow: new flip-flop $name on [$leaf getName], [join $taken {, }]"

        # Chain
        set index [lindex [dict get $::scan_chains $clock] 0]
        set chain [eco_trace_chain $index]
        set next ""
        foreach member $chain {
            set distance [eco_distance $flop $member]
            if {$next eq "" || $distance < $next_distance} {
                set next $member
                set next_distance $distance
            }
        }
        set scan_data [$next findITerm SCD]
        set previous [$scan_data getNet]
        $scan_data disconnect
        [$flop findITerm SCD] connect $previous
        $scan_data connect [[$flop findITerm Q] getNet]
        puts "flow: new flip-flop $name stitched into chain $index before [$next getName]"
    }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
# Pins of every signal net, with the place of each cell
proc eco_net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

proc eco_changed_nets {before} {
    set changed {}
    dict for {name terms} [eco_net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
            lappend changed $name
        }
    }
    return $changed
}

# Cells by name: master, place and orientation (fill cells left out)
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_fill_*" $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_write_cells {path} {
    set file [open $path w]
    dict for {name record} [eco_cells] {
        puts $file [list $name {*}$record]
    }
    close $file
}

proc eco_read_cells {path} {
    set cells {}
    foreach line [eco_read_list $path] {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    return $cells
}

# Cells added, removed, resized and moved against a list of eco_write_cells
proc eco_cell_changes {path} {
    set start [eco_read_cells $path]
    set now [eco_cells]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name record} $now {
        if {![dict exists $start $name]} {
            dict lappend changes added $name
            continue
        }
        set old [dict get $start $name]
        if {[lindex $old 0] ne [lindex $record 0]} {
            dict lappend changes resized $name
        }
        if {[lrange $old 1 end] ne [lrange $record 1 end]} {
            dict lappend changes moved $name
        }
    }
    dict for {name record} $start {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Legalizes the cells that are not in the start list; the others are locked
proc eco_legalize {start_path} {
    set start [eco_read_cells $start_path]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
            && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast corner, in functional and
# shift mode, on the parasitics read last
proc eco_timing {} {
    set figures [list \
        func_setup [worst_slack -max -corner slow] \
        func_hold  [worst_slack -min -corner fast] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count] \
        slew_share  [sta::max_slew_check_slack_limit]]
    flow_read_mode shift
    dict set figures shift_setup [worst_slack -max -corner slow]
    dict set figures shift_hold  [worst_slack -min -corner fast]
    flow_read_flow_mode
    return $figures
}

proc eco_write_dict {path figures} {
    set file [open $path w]
    puts $file $figures
    close $file
}

proc eco_read_dict {path} {
    set file [open $path r]
    set figures [string trim [read $file]]
    close $file
    return $figures
}

# Global routing settings of the route stage
proc eco_routing_settings {} {
    set_routing_layers -signal $::routing_layers_signal -clock $::routing_layers_signal
    set_global_routing_layer_adjustment Metal2 0.0
    set_global_routing_layer_adjustment Metal3 0.10
    set_global_routing_layer_adjustment Metal4 0.0
    set_global_routing_layer_adjustment Metal5 0.10
}

# Marks nets for the incremental global route (reconnecting a pin, with any
# dont-touch flag lifted for that moment, tells the router that the net
# changed) and removes their wires
proc eco_release_nets {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > 0} {
            set iterm [lindex $iterms 0]
            set inst [$iterm getInst]
            set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch [lindex $held 0]
            $net setDoNotTouch [lindex $held 1]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc eco_detailed_route {report} {
    lassign [split $::routing_layers_signal -] bottom top
    detailed_route -output_drc [file normalize $report] -bottom_routing_layer $bottom \
        -top_routing_layer $top -verbose 1
    return [flow_count_markers $report]
}
