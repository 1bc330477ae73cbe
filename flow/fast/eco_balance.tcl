# ============================================================================
# eco_balance.tcl : register clock arrivals balanced on the routed wires
# ============================================================================
# Sourced by the last repair stage after its rounds. Routing moves register
# arrivals by up to 0.05 ns against the clock stage's estimates, and the
# router's extraction reads the spread narrower than the sign-off's, so the
# spread is measured on the sign-off's kind of extraction at maximum RC
# (extract_max.tcl, in OpenROAD). Where it is wider than the window, the
# balancing changes are chosen on placement estimates, each pin corrected by
# what that extraction read more or less there; the changed nets are then
# routed anew and extracted, and the repair rounds run again.

set eco_balance_dir [file dirname [file normalize [info script]]]
source [file join $eco_balance_dir balance.tcl]

flow_balance_start eco_balance_

# Arrivals at the slow corner on the maximum-RC extraction of the layout as
# it stands; the router's extraction is read back afterwards for the repairs
proc eco_balance_extracted {} {
    set def [flow_build_path 5_eco.balance.def]
    set spef [flow_build_path 5_eco.balance_max.spef]
    write_def $def
    exec env BALANCE_DEF=$def BALANCE_SPEF=$spef $::env(FLOW_EXTRACTOR) -exit -no_init -no_splash \
        [file join $::eco_balance_dir extract_max.tcl] \
        > [flow_build_path 5_eco.balance_extract.log] 2>@1
    read_spef -corner slow $spef
    return [flow_balance_read_arrivals]
}
# Buffers in front keep within the clock stage's slew aim, or within the
# share that a level's settings give for the routed wires
set cts_max_slew [expr {([info exists eco_balance_slew_share] ? $eco_balance_slew_share : $cts_slew_share) \
                        * $::clock_slew_limit}]

# The tree above the SRAM read clocks of the planned skew is left as it is
set skew_pins {}
foreach {group plan} $clock_skew_groups {
    foreach wrapper [dict get $plan macros] {
        lappend skew_pins [list $group "[[flow_find_macro $wrapper] getName]/[dict get $plan pin]"]
    }
}
set balance_round 0
while {1} {
    flow_balance_tree $clock_balance_clock
    lassign [eco_balance_extracted] least latest
    set extracted $balance_arrival
    foreach corner $corner_names {
        read_spef -corner $corner [flow_build_path 5_eco.spef]
    }
    lappend balance_lines [format "Registers of %s at maximum RC, round %d: %d, %.3f to %.3f ns, spread %.3f ns" \
        $clock_balance_clock $balance_round [llength $balance_pins] $least $latest [expr {$latest - $least}]]
    if {$latest - $least <= $eco_balance_limit || $balance_round >= $eco_balance_rounds} {
        break
    }
    incr balance_round

    # Corrections from the placement estimates to the extraction
    set balance_correction [dict create]
    flow_balance_arrivals
    dict for {pin_name arrival} $balance_arrival {
        dict set balance_correction $pin_name [expr {[dict get $extracted $pin_name] - $arrival}]
    }

    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    lassign [flow_balance_changes $eco_balance_window] grown inserted
    lappend balance_lines [format "Changes: %d grown, %d inserted" $grown $inserted]
    incr changed_nets [eco_route_changes $pins_before $masters_before]
    set after [eco_save]
    puts "flow: after balancing round $balance_round: $after"

    # The new clock buffers move hold and slew; the repair rounds take them up
    set repair_rounds 0
    while {[eco_needed $after] && $repair_rounds < $eco_rounds_max} {
        incr repair_rounds
        incr rounds
        incr changed_nets [eco_round $after]
        set after [eco_save]
        puts "flow: after round $rounds: $after"
    }
}
flow_balance_report [flow_build_path 5_eco.balance.rpt]
