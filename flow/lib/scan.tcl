# ============================================================================
# scan.tcl : scan flip-flop swap, chain stitching, enable tree
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Replaces each plain flip-flop by its scan twin under the same name and on
# the same nets. The masters differ in their pins, so the instance is made
# anew rather than given a new master.
proc scan_swap_flops {cell_map} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $cell_map $plain]} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename "${name}__plain"
        set scan [odb::dbInst_create $block [$db findMaster [dict get $cell_map $plain]] $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        incr swapped
    }
    puts "flow: $swapped flip-flops swapped for scan flip-flops"
    return $swapped
}

proc scan_is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
# Pin that drives a net: {port NAME} or {pin ITERM}, or {} if undriven
proc scan_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Input of a cell that passes its output on unchanged or inverted: the data
# input of a buffer or inverter, the clock input of a clock gate
proc scan_pass_input {inst} {
    return [scan_pass_input_of_master [$inst getMaster]]
}

proc scan_pass_input_of_master {master} {
    set inputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return CLK
    }
    if {[llength $inputs] == 1 && [$master getType] eq "CORE"} {
        return [lindex $inputs 0]
    }
    return ""
}

proc scan_inverts {inst} {
    return [string match "*_inv_*" [[$inst getMaster] getName]]
}

# Clock port that reaches a flip-flop's clock pin through buffers, inverters
# and clock gates, and the number of inversions on the way: {PORT INVERSIONS},
# or {} where the trace ends elsewhere
proc scan_clock_source {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lassign [scan_driver $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $inversions]
        }
        if {$kind ne "pin"} {
            return {}
        }
        set inst  [$driver getInst]
        set input [scan_pass_input $inst]
        if {$input eq ""} {
            return {}
        }
        if {[scan_inverts $inst]} {
            incr inversions
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

# A flop whose data comes from another domain's flip-flop or from a reset
# port, through buffers or a few gates: the first stage of a synchronizer or
# a held field of a handshake. No chain may end on one.
proc scan_is_capture {flop domain_of} {
    set nets [list [[$flop findITerm D] getNet]]
    set seen {}
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            lassign [scan_driver $net] kind driver
            if {$kind eq "port"} {
                if {$driver in $::scan_reset_ports} {
                    return 1
                }
                continue
            }
            if {$kind ne "pin"} {
                continue
            }
            set inst [$driver getInst]
            if {[dict exists $domain_of $inst]} {
                if {[dict get $domain_of $inst] ne [dict get $domain_of $flop]} {
                    return 1
                }
                continue
            }
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through columns: eastward with the columns in ascending x, or
# westward. Items are {inst x y}.
proc scan_serpentine {items heading} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    # Column width that balances the sweeps up and down a column against
    # the steps across it
    set column [expr {max(1000, sqrt(3.0 * $width * $height / [llength $items]))}]
    set x_min  [tcl::mathfunc::min {*}$xs]
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set index [expr {int(($x - $x_min) / $column)}]
        if {$heading eq "west"} {
            set index [expr {-$index}]
        }
        set along [expr {($index % 2 == 0) ? $y : -$y}]
        lappend keyed [list $index $along $item]
    }
    return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

# Orders one domain's flip-flops into chains. The flops are split into
# horizontal bands of equal count, south to north, one band a chain. Each
# chain runs east through the south half of its band and back west through
# the north half, so that both of its ends lie at the west edge by the scan
# ports.
proc scan_order_chains {flops count} {
    set items {}
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        lappend items [list $flop $x $y]
    }
    set items [lsort -index 2 -real $items]
    set total [llength $items]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $items [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set outward [scan_serpentine [lrange $band 0 [expr {$half - 1}]] east]
        set inward  [scan_serpentine [lrange $band $half end] west]
        lappend chains [lmap item [concat $outward $inward] {lindex $item 0}]
    }
    return $chains
}

# Moves the last flop that is no capture stage to the end of the chain
proc scan_fix_chain_end {chain captures} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $captures [lindex $chain $index]]} {
            set flop [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $flop]]
        }
    }
    error "flow: a scan chain holds only capture stages"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan_reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Joins a chain from scan_in[index] through every flop to scan_out[index].
# The scan output is tied low in the netlist, through a port buffer that
# may share its input with other constants; that buffer stays and takes the
# last flop's output instead.
proc scan_stitch {index chain enable_net} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "$::scan_in_port\[$index\]"] getNet]
    foreach flop $chain {
        scan_reconnect [$flop findITerm SCD] $previous
        scan_reconnect [$flop findITerm SCE] $enable_net
        set previous [scan_output_net $flop]
    }

    set port [$block findBTerm "$::scan_out_port\[$index\]"]
    lassign [scan_driver [$port getNet]] kind driver
    if {$kind ne "pin"} {
        error "flow: $::scan_out_port\[$index\] has no driver"
    }
    set inst [$driver getInst]
    set input [scan_pass_input $inst]
    if {[string match "*_buf_*" [[$inst getMaster] getName]]} {
        scan_reconnect [$inst findITerm $input] $previous
    } elseif {$input eq "" && [string match "*tielo*" [[$inst getMaster] getName]]} {
        $port disconnect
        $port connect $previous
    } else {
        error "flow: $::scan_out_port\[$index\] is driven by [[$inst getMaster] getName], not a tie or a buffer"
    }
}

# Removes tie cells that drive nothing any more
proc scan_remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "*tie*" [[$inst getMaster] getName]]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------
# Groups of at most fanout loads, split at the median along the longer side
proc scan_clusters {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set items [lsort -index $axis -integer $items]
    set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
    set split [expr {$fanout * (($groups + 1) / 2)}]
    return [concat [scan_clusters [lrange $items 0 [expr {$split - 1}]] $fanout] \
                   [scan_clusters [lrange $items $split end] $fanout]]
}

# Buffers a net level by level: each group of nearby loads gets a buffer at
# its centre, and the buffers are grouped in turn until the driver has at
# most fanout loads
proc scan_buffer_tree {net_name master_name fanout} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set root   [$block findNet $net_name]
    set input  [scan_pass_input_of_master $master]
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }

    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [scan_centre [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $fanout} {
        set next {}
        set index 0
        foreach group [scan_clusters $loads $fanout] {
            set name "${net_name}_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm $output] connect $net
            foreach item $group {
                scan_reconnect [lindex $item 0] $net
            }
            [$buffer findITerm $input] connect $root
            lappend next [list [$buffer findITerm $input] $x $y]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    puts "flow: $net_name buffered by $buffers cells in $level levels"
    return $buffers
}
