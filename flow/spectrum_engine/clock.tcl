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
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

# The constraints are read again with the tree in place, so that clocks are
# propagated and the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Supply pins of the new scan, tree and repair cells
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set summary [flow_report_timing [flow_build_path 4_cts.timing.rpt] slow]
lappend summary [format "%-14s %9.3f ns" "hold (fast)" [worst_slack -min -corner fast]]
set report [open [flow_build_path 4_cts.summary.rpt] w]
puts $report "Setup at the slow corner and hold at the fast corner, functional mode, after the clock tree"
foreach line $summary {
    puts $report $line
    puts "flow: $line"
}
close $report

flow_save_stage 4_cts
write_verilog [flow_build_path 4_cts.v]
