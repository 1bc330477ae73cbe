# ============================================================================
# clock.tcl : clock trees, then setup and hold repair
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

flow_open_stage 3_place
set_routing_layers -signal $routing_layers_signal

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer first, scan ports included, which
# functional mode holds constant
set port_buffer sg13g2_buf_2
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "flow: [flow_buffer_remaining_inputs $port_buffer] inputs held constant got buffers"

# Constants: one tie cell beside each load, kept from the repairs below
flow_retie_constants

# A level's settings may move each clock gate to the middle of its
# registers before the trees are built (flow/lib/clocks.tcl)
if {[info exists cts_centre_gates] && $cts_centre_gates} {
    lassign [flow_centre_clock_gates $cts_gate_cells] gates_moved gates_distance
    puts [format "flow: %d clock gates moved to the middle of their registers, %.1f um on average" \
        $gates_moved $gates_distance]
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Both clocks reach their registers through the clock gates, whose GCLK nets
# get trees of their own. The SRAM clock pins are sinks of the clk_dsp tree
# like the registers that read and write them. Unbounded, the tree builder
# spent 1.2 ns of skew on data paths at clk_dsp; the bound keeps every
# register near the mean arrival that the port budgets count from. A set
# distance between buffers only deepened the tree (3.3 ns of latency at
# 100 um), so the builder chooses it.
set cts_max_skew 0.15

# Every pin of the trees is held to the constraints' clock slew limit at the
# slow corner. The builder aims at a share of it, which leaves room for the
# sign-off's maximum RC (about a tenth more capacitance) and the margin that
# the later stages keep on every slew limit.
if {![info exists ::clock_slew_limit]} {
    error "flow: the constraints set no clock_slew_limit"
}
set cts_max_slew [expr {$cts_slew_share * $::clock_slew_limit}]
set cts_options  {}
flow_hook clock_options
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}$cts_options

# A level's settings may move each clock gate beside the tree buffer that
# it drives (flow/lib/clocks.tcl)
if {[info exists cts_gates_beside_roots] && $cts_gates_beside_roots} {
    puts "flow: [flow_gates_beside_roots $cts_gate_cells $cts_buffers] clock gates moved beside their tree's first buffer"
    detailed_placement
}

# A level's settings may put each macro's test-port clock pin on the leaf
# net of its functional clock pin (flow/lib/clocks.tcl)
if {[info exists cts_macro_clock_pairs]} {
    puts "flow: [flow_join_macro_clock_pins $cts_macro_clock_pairs $cts_cluster_size] macro test clock pins\
        moved to their functional clock's net"
}

# The constraints are read again with the tree in place, so that clocks are
# propagated and the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
flow_read_constraints

# ----------------------------------------------------------------------------
# Tree edges
# ----------------------------------------------------------------------------
# The builder aims the register clock pins at cts_max_slew, but can leave
# inner nets of a tree near the limit itself (0.114 ns in a trial of r10 at
# a share of 0.70), and behind a clock gate, which has one size, a buffer that
# drives its loads too slowly. Each tree buffer whose loads see more than
# cts_max_slew takes the next larger size, unless its larger input would
# push the net before it over that aim; where it cannot grow, the tree
# buffers that it drives take the next smaller size, each only where its
# own loads stay within the aim. Rounds go on until nothing changes.

# Buffers of the trees, each with its output pin
proc flow_clock_tree_buffers {} {
    set found {}
    foreach cell [get_cells -quiet *] {
        if {[get_property $cell ref_name] ni $::cts_buffers} {
            continue
        }
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[llength $output] == 1 && [llength [get_property $output clocks]]} {
            lappend found [list $cell $output]
        }
    }
    return $found
}

# Smaller loads for a net whose driver cannot grow; returns their number
proc flow_lighten_clock_net {output target} {
    set lightened 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set size [lsearch -exact $::cts_buffers $master]
        if {$size < 1} {
            continue
        }
        replace_cell $cell [lindex $::cts_buffers [expr {$size - 1}]]
        set worst 0.0
        set cell_output [get_pins -of_objects $cell -filter "direction == output"]
        foreach next [get_pins -quiet -of_objects [get_nets -of_objects $cell_output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $next slew_max])}]
        }
        if {$worst > $target} {
            replace_cell $cell $master
            continue
        }
        incr lightened
    }
    return $lightened
}

# Whether every load of a tree buffer's output is another tree buffer or a
# clock gate: an inner net of the tree, which drives no register or macro
proc flow_clock_net_inner {output} {
    set cells [concat $::cts_buffers [expr {[info exists ::cts_gate_cells] ? $::cts_gate_cells : {}}]]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] ni $cells} {
            return 0
        }
    }
    return 1
}

# Returns the number of buffers resized. With lighten 0, a buffer at the
# largest size keeps its loads as they are; with scope inner, only the
# buffers that drive inner nets of the trees are looked at.
proc flow_sharpen_clock_tree {target rounds {lighten 1} {scope all}} {
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set resized 0
        foreach item [flow_clock_tree_buffers] {
            lassign $item cell output
            if {$scope eq "inner" && ![flow_clock_net_inner $output]} {
                continue
            }
            set worst 0.0
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            set master [get_property $cell ref_name]
            set size [lsearch -exact $::cts_buffers $master]
            if {$worst <= $target} {
                continue
            }
            if {$size == [llength $::cts_buffers] - 1} {
                if {$lighten} {
                    incr resized [flow_lighten_clock_net $output $target]
                }
                continue
            }
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set before [get_property $input slew_max]
            replace_cell $cell [lindex $::cts_buffers [expr {$size + 1}]]
            if {[get_property $input slew_max] <= max($target, $before)} {
                incr resized
                continue
            }
            replace_cell $cell $master
            incr resized [flow_lighten_clock_net $output $target]
        }
        puts "flow: clock tree edges, round $round: $resized buffers resized"
        incr swaps $resized
        if {$resized == 0} {
            break
        }
        detailed_placement
    }
    return $swaps
}

set cts_swaps [flow_sharpen_clock_tree $cts_max_slew 4]

# A level's settings may hold the inner nets of the trees to a tighter aim
# than the nets at the registers (cts_inner_slew_share): these are few, and
# some run round macros, where routing lengthens them most
if {[info exists cts_inner_slew_share]} {
    set cts_inner_slew [expr {$cts_inner_slew_share * $::clock_slew_limit}]
    incr cts_swaps [flow_sharpen_clock_tree $cts_inner_slew 4 1 inner]
}

# ----------------------------------------------------------------------------
# Balancing and planned skew
# ----------------------------------------------------------------------------
# A grade's settings may name a script that brings the register arrivals
# back within the skew bound after the edge repair, which moves them by up
# to 0.13 ns (r23), and one that moves groups of clock pins to earlier
# branches of the finished trees and repairs the edges of its own buffers.
if {[info exists clock_balance_script]} {
    source $clock_balance_script
}
if {[info exists clock_skew_script]} {
    source $clock_skew_script
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Slews keep a fifth of the limit in hand for sign-off's maximum RC
set slew_margin 20
set cap_margin  20
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# A level's settings may ask for the same repair on the scan enable's nets,
# which the functional constraints hold at 0; a gate copy far from its
# original can leave one of them long
if {[info exists cts_repair_test_enables]} {
    flow_repair_test_enables $cts_repair_test_enables $slew_margin $cap_margin
}

# Both corners are loaded: setup is repaired at the slow one, hold at the
# fast one with a margin for the SRAM inputs
repair_timing -setup

# A level's settings may ask for power recovery: cells on paths with slack
# in hand are sized down, while every path keeps the setup margin given for
# the wires to come. Hold repair follows, which the slower cells only ease.
if {[info exists power_recovery_percent]} {
    repair_timing -recover_power $power_recovery_percent -setup_margin $power_recovery_setup_margin
    puts [format "flow: power recovery on %s%% of the paths, setup %.3f ns after it" \
        $power_recovery_percent [worst_slack -max -corner slow]]
}
repair_timing -hold -hold_margin $hold_margin

# Scan shift has hold paths of its own from the scan_in ports and along the
# chains; their margin is smaller, since each would take a buffer
set shift_hold_margin 0.05
flow_repair_shift_hold $shift_hold_margin

# Setup repair can hang a register straight on an input port's net to save
# a buffer delay (the fast grade's rst_fabric_n, r22), so every input that
# switches meets a buffer again
puts "flow: [flow_buffer_remaining_inputs $port_buffer 1] inputs got their buffer again after the repairs"

# Constants that the repairs reached all the same
flow_retie_constants
detailed_placement
check_placement -verbose

# Supply pins of the new tree and repair cells
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set summary [flow_report_timing [flow_build_path 4_cts.timing.rpt] slow]
lappend summary [format "%-14s %9.3f ns" "hold (fast)" [worst_slack -min -corner fast]]
lappend summary [format "%-22s %5d" "tree buffers resized" $cts_swaps]
set summary [concat $summary [flow_report_clock_arrivals [flow_build_path 4_cts.clock.rpt]]]
report_clock_skew >> [flow_build_path 4_cts.clock.rpt]
report_clock_latency >> [flow_build_path 4_cts.clock.rpt]
set report [open [flow_build_path 4_cts.summary.rpt] w]
puts $report "Setup at the slow corner and hold at the fast corner, functional mode, after the clock tree"
foreach line $summary {
    puts $report $line
    puts "flow: $line"
}
close $report

flow_save_stage 4_cts
write_verilog [flow_build_path 4_cts.v]
