# ============================================================================
# route.tcl : global route, antenna repair and detailed route
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

flow_open_stage 4_cts
set ::clock_tree_built 1
flow_read_constraints
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_signal

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# The floorplan laid the tracks on the cells' grid (0.48 um across, 0.42 um
# along the rows, Metal1 to Metal5); the platform's own pitches miss it and
# slow the detailed route down
set track_pitch_x 0.48
set track_pitch_y 0.42
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        continue
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set pitch_x [flow_um [expr {[lindex $xs 1] - [lindex $xs 0]}]]
    set pitch_y [flow_um [expr {[lindex $ys 1] - [lindex $ys 0]}]]
    if {abs($pitch_x - $track_pitch_x) > 1e-6 || abs($pitch_y - $track_pitch_y) > 1e-6} {
        error "flow: $layer tracks at $pitch_x by $pitch_y um, not $track_pitch_x by $track_pitch_y"
    }
}

# ----------------------------------------------------------------------------
# Memory antennas
# ----------------------------------------------------------------------------
set antenna_cell sg13g2_antennanp
puts "flow: [flow_protect_macro_nets] diodes at the memories' signal nets"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The vertical wires between the butterfly channel and the centre band all
# pass the two gaps in bank row B (50 um each, Metal2 and Metal4 only), and
# need every track there: any share kept back on those two layers left 45
# to 190 gcell edges over capacity in the gaps, while detailed routing
# cleared the full-capacity route in eight passes. The horizontal layers
# keep a tenth in hand, unless a level's settings give other shares.
set layer_adjustments {Metal2 0.0 Metal3 0.10 Metal4 0.0 Metal5 0.10}
if {[info exists route_layer_adjustments]} {
    set layer_adjustments [dict merge $layer_adjustments $route_layer_adjustments]
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router writes the congestion report only where edges stay over
# capacity, so an old one is removed first
set congestion_report [flow_build_path 5_route.congestion.rpt]
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set shift_hold_margin 0.05
global_route -start_incremental
if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup
}
if {[worst_slack -min -corner fast] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# A level's settings may ask for slew and capacitance repair on the global
# routes, which see the detours round the macros that placement estimates
# do not, while the cells can still move to make room
if {[info exists route_repair_design] && $route_repair_design} {
    repair_design -slew_margin 20 -cap_margin 20
}
flow_repair_shift_hold $shift_hold_margin
flow_retie_constants
detailed_placement
global_connect
file delete $congestion_report
global_route -end_incremental
estimate_parasitics -global_routing

set summary [flow_report_timing [flow_build_path 5_1_global.timing.rpt] slow]
lappend summary [format "%-14s %9.3f ns" "hold (fast)" [worst_slack -min -corner fast]]
foreach line $summary {
    puts "flow: global route: $line"
}

# Detailed routing starts only from a global route without overflow and
# with timing met or nearly so, since the detailed router mends no setup miss
# An edge of no capacity that one wire crosses is a net that must pass the
# edge of a macro there (the compact derivative's gap between bank row A and
# the overlap row); the detailed router takes such a wire off the tracks,
# and the stage fails on any marker it leaves. Only edges with tracks over
# their capacity stop the stage here.
set route_setup_floor -0.05
set overflow_edges 0
set forced_edges 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
        if {$capacity == 0 && $usage == 1} {
            incr forced_edges
        } else {
            incr overflow_edges
        }
    }
    close $file
}
puts "flow: global route: $overflow_edges gcell edges over capacity, $forced_edges of no capacity crossed once"
if {$overflow_edges > 0 || [worst_slack -max -corner slow] < $route_setup_floor} {
    flow_save_stage 5_1_global
    error "flow: global route leaves $overflow_edges edges over capacity and setup at\
        [worst_slack -max -corner slow] ns; detailed routing not started"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin 10
check_antennas -report_file [flow_build_path 5_1_global.antenna.rpt]
flow_save_stage 5_1_global

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $routing_layers_signal -] route_bottom_layer route_top_layer
detailed_route -output_drc [file normalize [flow_build_path 5_route.drc.rpt]] \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1

set antenna_count [check_antennas -report_file [flow_build_path 5_route.antenna.rpt]]
set drc_count [flow_count_markers [flow_build_path 5_route.drc.rpt]]
global_connect
flow_save_stage 5_route
write_verilog [flow_build_path 5_route.v]

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the saved database
flow_extract 5_route
set summary [flow_report_timing [flow_build_path 5_route.timing.rpt] slow]
lappend summary [format "%-14s %9.3f ns" "hold (fast)" [worst_slack -min -corner fast]]
lappend summary [format "%-14s %9d" "GR overflow" $overflow_edges]
lappend summary [format "%-14s %9d" "antenna nets" $antenna_count]
lappend summary [format "%-14s %9d" "router DRC" $drc_count]
set summary [concat $summary [flow_report_clock_arrivals [flow_build_path 5_route.clock.rpt]]]
set report [open [flow_build_path 5_route.summary.rpt] w]
puts $report "Setup at the slow corner and hold at the fast corner, functional mode, after detailed routing"
foreach line $summary {
    puts $report $line
    puts "flow: $line"
}
close $report

# The stage fails on any marker left, after saving the database for a look
if {$drc_count > 0 || $antenna_count > 0} {
    error "flow: $drc_count router violations and $antenna_count antenna nets left"
}
