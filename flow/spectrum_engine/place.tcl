# ============================================================================
# place.tcl : global placement, scan chains, legal placement
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

flow_open_stage 2_pdn
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers_signal
flow_hook place_setup

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------
set placement_options [list -density $place_density]
if {$place_timing_driven} {
    lappend placement_options -timing_driven
}
if {[info exists place_routability_driven] && $place_routability_driven} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options

# A level's settings may split clock gates whose registers lie in two
# groups far apart (flow/lib/clocks.tcl); the copies join the scan enable
# tree and the placement below
if {[info exists place_split_gates_distance]} {
    puts "flow: [flow_split_clock_gates $place_gate_cells $place_split_gates_distance $place_split_gates_except]\
        clock gates split"
}

# A level with the memory test reports where its fenced units landed
if {[info exists memory_test_collars]} {
    foreach line [flow_report_fences $memory_test_controller] {
        puts "flow: first placement: $line"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each flop's domain is the clock port behind its clock pin
set flops_of {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
        continue
    }
    set source [scan_clock_source $inst]
    if {[llength $source] == 0} {
        error "flow: the clock of [$inst getName] reaches no clock port"
    }
    lassign $source port inversions
    if {$inversions % 2} {
        error "flow: [$inst getName] takes the falling edge of $port; its chain would need a lockup latch"
    }
    if {![dict exists $scan_chains $port]} {
        error "flow: [$inst getName] is clocked by $port, which has no scan chain"
    }
    dict lappend flops_of $port $inst
    dict set domain_of $inst $port
}

# First stages of synchronizers and held fields, which end no chain
set captures {}
dict for {inst port} $domain_of {
    if {[scan_is_capture $inst $domain_of]} {
        dict set captures $inst 1
    }
}
puts "flow: [dict size $captures] flip-flops capture another domain or a reset port"

set enable_net [[$block findBTerm $scan_enable_port] getNet]
dict for {port chains} $scan_chains {
    set ordered [scan_order_chains [dict get $flops_of $port] [llength $chains]]
    foreach index $chains chain $ordered {
        set chain [scan_fix_chain_end $chain $captures]
        scan_stitch $index $chain $enable_net
        puts [format "flow: chain %d on %-10s %5d flip-flops, ends on %s" \
            $index $port [llength $chain] [[lindex $chain end] getName]]
    }
}
puts "flow: [scan_remove_idle_ties] idle tie cells removed"
scan_buffer_tree [$enable_net getName] $scan_tree_buffer $scan_tree_fanout

# ----------------------------------------------------------------------------
# Placement with the chains
# ----------------------------------------------------------------------------
global_placement -incremental {*}$placement_options

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supply pins of the new scan, tree and repair cells
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set summary [flow_report_timing [flow_build_path 3_place.timing.rpt] slow]
set report [open [flow_build_path 3_place.summary.rpt] w]
puts $report "Setup at the slow corner, functional mode, after placement"
foreach line $summary {
    puts $report $line
    puts "flow: $line"
}
close $report

if {[info exists memory_test_collars]} {
    set report [open [flow_build_path 3_place.memory_test.rpt] w]
    puts $report "Fenced units of the memory test after placement"
    foreach line [flow_report_fences $memory_test_controller] {
        puts $report $line
        puts "flow: $line"
    }
    close $report
}

flow_save_stage 3_place
write_verilog [flow_build_path 3_place.v]
