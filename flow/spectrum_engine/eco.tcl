# ============================================================================
# eco.tcl : last timing and slew repairs on the routed design
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

flow_open_stage 5_route
set ::clock_tree_built 1
flow_read_constraints
lassign [split $routing_layers_signal -] route_bottom_layer route_top_layer
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_signal

flow_extract 5_eco_before

# ----------------------------------------------------------------------------
# Misses on extracted wires
# ----------------------------------------------------------------------------
proc eco_misses {} {
    set misses [list \
        setup [worst_slack -max -corner slow] \
        hold  [worst_slack -min -corner fast] \
        slew  [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        slew_share [sta::max_slew_check_slack_limit]]
    flow_read_mode shift
    dict set misses shift_hold [worst_slack -min -corner fast]
    flow_read_flow_mode
    return $misses
}

set shift_hold_margin 0.05

# Sign-off extracts the slow corner with maximum RC, about a tenth above
# this extraction, so slews keep a fifth of the limit in hand. The stage
# asks for more rounds, and fails, only below 15%: the clock trees, which
# the repairs leave alone, read about 4% more slew at maximum RC (r10)
set slew_margin 20
set slew_guard  15
set cap_margin  20

proc eco_needed {misses} {
    return [expr {[dict get $misses setup] < 0 || [dict get $misses hold] < $::hold_margin ||
                  [dict get $misses shift_hold] < $::shift_hold_margin ||
                  100.0 * [dict get $misses slew_share] < $::slew_guard ||
                  [dict get $misses slew] > 0 || [dict get $misses capacitance] > 0 ||
                  [dict get $misses fanout] > 0}]
}

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# Every net whose pins change or whose cells move or change size loses its
# wire and is routed anew; the rest keep theirs. The pins of each net are
# noted before the repair and compared after it.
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

# Only new and resized cells are legalized; the others stay put, so that
# few wires change. Every net whose pins changed is routed anew. Returns the
# number of such nets.
proc eco_route_changes {pins_before masters_before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
            && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    set changed 0
    dict for {name terms} [eco_net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    global_route -end_incremental
    puts "flow: $changed nets changed by the repair are routed anew"

    detailed_route -output_drc [file normalize [flow_build_path 5_eco.drc.rpt]] \
        -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
    return $changed
}

# One round: repairs on the extracted wires, legalization of the new and
# resized cells alone, and the changed nets routed anew. Returns the number
# of nets rerouted.
proc eco_round {misses} {
    set block [ord::get_db_block]
    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    if {[dict get $misses setup] < 0} {
        repair_timing -setup
    }
    repair_timing -hold -hold_margin $::hold_margin
    flow_repair_shift_hold $::shift_hold_margin

    # Hold cells can drive long wires: their slews are mended, then hold is
    # checked once more
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    repair_timing -hold -hold_margin $::hold_margin
    flow_retie_constants

    return [eco_route_changes $pins_before $masters_before]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round is saved, then extracted, since extraction drops the router's
# patches; a repair can leave slews or hold misses that only the routed
# wires show, which the next round takes up
proc eco_save {} {
    set ::antenna_count [check_antennas -report_file [flow_build_path 5_eco.antenna.rpt]]
    set ::drc_count [flow_count_markers [flow_build_path 5_eco.drc.rpt]]
    flow_save_stage 5_eco
    write_verilog [flow_build_path 5_eco.v]
    flow_extract 5_eco
    return [eco_misses]
}

set eco_rounds_max 3
set before [eco_misses]
set after $before
set rounds 0
set changed_nets 0
puts "flow: before the change: $before"
while {[eco_needed $after] && $rounds < $eco_rounds_max} {
    incr rounds
    incr changed_nets [eco_round $after]
    set after [eco_save]
    puts "flow: after round $rounds: $after"
}
if {$rounds == 0} {
    puts "flow: nothing to repair"
    flow_check_routes 5_eco
    set after [eco_save]
}

# A level's settings may ask for power recovery on the routed wires: cells
# on paths with slack in hand are sized down while every path keeps the
# setup margin given, and the nets of the changed cells are routed anew
if {[info exists eco_power_recovery_percent]} {
    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -recover_power $eco_power_recovery_percent -setup_margin $eco_power_recovery_setup_margin
    incr changed_nets [eco_route_changes $pins_before $masters_before]
    set after [eco_save]
    puts "flow: after power recovery on the routed wires: $after"
    set repair_rounds 0
    while {[eco_needed $after] && $repair_rounds < $eco_rounds_max} {
        incr repair_rounds
        incr rounds
        incr changed_nets [eco_round $after]
        set after [eco_save]
        puts "flow: after round $rounds: $after"
    }
}

# A level's settings may ask for the slew repair of the test enables' nets,
# which the functional constraints hold at 0, on the routed design
if {[info exists eco_repair_test_enables]} {
    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {[info exists eco_repair_test_enables_max_rc] && $eco_repair_test_enables_max_rc} {
        # At the slow corner on the sign-off's kind of extraction at maximum
        # RC (flow/fast/extract_max.tcl), which reads the long nets of the
        # test enables' trees up to twice as slow as the router's extraction
        set def [flow_build_path 5_eco.enables.def]
        set spef [flow_build_path 5_eco.enables_max.spef]
        write_def $def
        exec env BALANCE_DEF=$def BALANCE_SPEF=$spef $::env(FLOW_EXTRACTOR) -exit -no_init -no_splash \
            [file join $fast_flow_dir extract_max.tcl] > [flow_build_path 5_eco.enables_extract.log] 2>@1
        read_spef -corner slow $spef
    }
    flow_repair_test_enables $eco_repair_test_enables $slew_margin $cap_margin extracted
    incr changed_nets [eco_route_changes $pins_before $masters_before]
    set after [eco_save]
    puts "flow: after the test enables' repair: $after"
}

# A grade's settings may name a script that balances the register clock
# arrivals on the extracted wires and repairs what that changes
if {[info exists eco_balance_script]} {
    source $eco_balance_script
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open [flow_build_path 5_eco.summary.rpt] w]
puts $report "Misses on extracted wires before and after the change (setup slow, hold fast, in ns; limit counts)"
puts $report "Functional mode, and hold in scan shift (shift_hold); slew_share is the least slew slack over its limit"
puts $report [format "%-12s %10s %10s" item before after]
foreach key {setup hold shift_hold slew_share} {
    puts $report [format "%-12s %10.3f %10.3f" $key [dict get $before $key] [dict get $after $key]]
}
foreach key {slew capacitance fanout} {
    puts $report [format "%-12s %10d %10d" $key [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-14s %8d" "rounds" $rounds]
puts $report [format "%-14s %8d" "nets rerouted" $changed_nets]
puts $report [format "%-14s %8d" "antenna nets" $antenna_count]
puts $report [format "%-14s %8d" "router DRC" $drc_count]
close $report
flow_report_timing [flow_build_path 5_eco.timing.rpt] slow
puts "flow: after the change: $after, $antenna_count antenna nets, $drc_count router violations"
if {$drc_count > 0 || $antenna_count > 0 || [eco_needed $after]} {
    error "flow: after $rounds rounds, $drc_count router violations, $antenna_count antenna nets\
        and misses $after left"
}
