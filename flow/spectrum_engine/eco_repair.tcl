# ============================================================================
# eco_repair.tcl : repair of the misses that the patch made
# ============================================================================
# Rounds as in the release's repair stage, on extracted wires: each round
# repairs, legalizes only new and resized cells, and routes anew the nets
# whose pins changed. Writes eco_3_repair.odb.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source $flow_dir/spectrum_engine/eco_procs.tcl

eco_open [flow_build_path eco_2_route.odb]
eco_routing_settings
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Those of the release's repair stage: hold into the memories with the
# settings' margin, shift hold 0.05 ns, and a fifth of each slew and
# capacitance limit in hand; a round is needed below 15% of slew slack
set shift_hold_margin 0.05
set slew_margin 20
set slew_guard  15
set cap_margin  20

proc eco_needed {figures} {
    return [expr {[dict get $figures func_setup] < 0 || [dict get $figures shift_setup] < 0
                  || [dict get $figures func_hold] < $::hold_margin
                  || [dict get $figures shift_hold] < $::shift_hold_margin
                  || 100.0 * [dict get $figures slew_share] < $::slew_guard
                  || [dict get $figures slew] > 0 || [dict get $figures capacitance] > 0
                  || [dict get $figures fanout] > 0}]
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------
# Repairs act only where a limit or a margin is missed, and the release
# layout missed none, so they touch only what the patch broke
# Each repair runs only where its own figure is missed: hold repair also
# pads endpoints that meet their margin narrowly, which the release layout
# has and the patch did not make
proc eco_limits_missed {figures} {
    return [expr {[dict get $figures slew] > 0 || [dict get $figures capacitance] > 0
                  || [dict get $figures fanout] > 0 || 100.0 * [dict get $figures slew_share] < $::slew_guard}]
}

proc eco_round {figures index} {
    set pins_before [eco_net_pins]
    global_route -start_incremental
    if {[eco_limits_missed $figures]} {
        repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    }
    if {[dict get $figures func_setup] < 0} {
        repair_timing -setup
    }
    if {[worst_slack -min -corner fast] < $::hold_margin} {
        repair_timing -hold -hold_margin $::hold_margin
    }
    flow_read_mode shift
    set shift_hold [worst_slack -min -corner fast]
    flow_read_flow_mode
    if {$shift_hold < $::shift_hold_margin} {
        flow_repair_shift_hold $::shift_hold_margin
    }

    eco_legalize [flow_build_path eco_0_start.cells]
    global_connect
    set changed [eco_changed_nets $pins_before]
    eco_release_nets $changed
    global_route -end_incremental
    puts "flow: round $index: [llength $changed] nets changed by the repair are routed anew"
    set drc_count [eco_detailed_route [flow_build_path eco_3_repair.drc.rpt]]
    puts "flow: round $index: $drc_count router violations"
    return $changed
}

proc eco_measure {} {
    set ::antenna_count [check_antennas -report_file [flow_build_path eco_3_repair.antenna.rpt]]
    set ::drc_count [flow_count_markers [flow_build_path eco_3_repair.drc.rpt]]
    flow_save_stage eco_3_repair
    flow_extract eco_3_repair
    return [eco_timing]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
flow_extract eco_2_route
set before [eco_timing]
puts "flow: after the route: $before"
set after $before
set rounds 0
set rerouted {}
set rounds_max 3
while {[eco_needed $after] && $rounds < $rounds_max} {
    incr rounds
    set rerouted [concat $rerouted [eco_round $after $rounds]]
    set after [eco_measure]
    puts "flow: after round $rounds: $after"
}
if {$rounds == 0} {
    puts "flow: nothing to repair"
    flow_check_routes eco_3_repair
    set after [eco_measure]
}
eco_write_list [flow_build_path eco_3_repair.nets] [lsort -unique $rerouted]
eco_write_dict [flow_build_path eco_3_repair.timing] $after
puts "flow: after the repair: $after, $antenna_count antenna nets, $drc_count router violations"
if {$drc_count > 0 || $antenna_count > 0 || [eco_needed $after]} {
    error "flow: after $rounds rounds, $drc_count router violations, $antenna_count antenna nets\
        and misses $after left"
}
