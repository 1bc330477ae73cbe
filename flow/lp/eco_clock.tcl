# ============================================================================
# eco_clock.tcl : clock tree edges and register balance on the routed wires
# ============================================================================
# Sourced by the last repair stage after its rounds, where the settings name
# it as eco_balance_script. The clock stage sizes the tree on placement
# estimates, and routed inner nets of the gated trees read up to a tenth
# more slew there than the estimate (0.116 ns at maximum RC against the
# limit of 0.110 ns in a trial). Tree buffers whose loads see more than the
# aim on the router's extraction take the next larger size, the changed
# nets are routed anew and extracted, and the repair rounds run again; then
# the register arrivals are balanced as for the fast grade, and the edges
# are repaired once more where that balance moved them.

set eco_clock_target [expr {$eco_clock_slew_share * $::clock_slew_limit}]

proc eco_clock_edges {title} {
    global eco_clock_target rounds changed_nets eco_rounds_max after
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins_before [eco_net_pins]
        set masters_before {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set masters_before [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        set resized [flow_sharpen_routed_clock_tree $::cts_buffers $eco_clock_target]
        puts [format "flow: clock tree edges on the routed wires %s, pass %d: %d buffers resized (aim %.3f ns)" \
            $title $pass $resized $eco_clock_target]
        if {$resized == 0} {
            global_route -end_incremental
            break
        }
        incr changed_nets [eco_route_changes $pins_before $masters_before]
        set after [eco_save]
        set repair_rounds 0
        while {[eco_needed $after] && $repair_rounds < $eco_rounds_max} {
            incr repair_rounds
            incr rounds
            incr changed_nets [eco_round $after]
            set after [eco_save]
            puts "flow: after round $rounds: $after"
        }
    }
}

eco_clock_edges "before the balance"
if {[info exists eco_skew_script]} {
    source $eco_skew_script
    eco_clock_edges "after the balance"
}
