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

# A tree input that no size brings within the stage's slew guard lies at
# the end of a long wire, such as one of the spectrum accumulator's gated
# trees that runs round u_acc_cross (0.111 ns against 0.110 ns with the
# memory test). Each such input takes a repeater of the tree's sg13g2_buf_8
# before the balance sees the tree: halfway along the wire, out of any
# macro and its keep-out, where a tree buffer drives it, and beside the
# driver where a clock gate, which has one size, does. Halfway from a gate,
# the gate's own output read up to 0.146 ns in a trial. A gate that drives
# a single tree buffer moves beside that buffer instead: on the rectangle a
# repeater beside the bank_b0 collar's gate found room only 100 um away.
proc eco_clock_repeaters {threshold} {
    set macro_boxes {}
    dict for {wrapper orient} $::macro_orientation {
        lassign [flow_macro_box $wrapper] x0 y0 x1 y1
        lappend macro_boxes [list [expr {$x0 - $::macro_pin_halo}] [expr {$y0 - $::macro_pin_halo}] \
            [expr {$x1 + $::macro_pin_halo}] [expr {$y1 + $::macro_pin_halo}]]
    }

    # Tree inputs over the threshold, by the net that drives them
    set loads_of {}
    foreach cell [get_cells -quiet *] {
        if {[get_property $cell ref_name] ni $::cts_buffers} {
            continue
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $input] != 1 || ![llength [get_property $input clocks]]
            || [get_property $input slew_max] <= $threshold} {
            continue
        }
        dict lappend loads_of [get_full_name [get_nets -of_objects $input]] $input
    }

    # One repeater a net, for all of its late inputs
    set made 0
    dict for {net inputs} $loads_of {
        set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [flow_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]] dx dy
        set dx [flow_um $dx]
        set dy [flow_um $dy]
        set lx 0.0
        set ly 0.0
        foreach input $inputs {
            lassign [flow_centre [sta::sta_to_db_inst [get_cells -of_objects $input]]] x y
            set lx [expr {$lx + [flow_um $x] / [llength $inputs]}]
            set ly [expr {$ly + [flow_um $y] / [llength $inputs]}]
        }
        if {[get_property [get_cells -of_objects $driver] ref_name] ni $::cts_buffers} {
            # A gate that drives one tree buffer moves beside it instead
            set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
            if {[llength $loads] == 1} {
                set gate [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                lassign [[sta::sta_to_db_inst [get_cells -of_objects $loads]] getLocation] bx by
                $gate setLocation [expr {$bx - [[$gate getMaster] getWidth]}] $by
                $gate setPlacementStatus PLACED
                lappend ::eco_moved_gates [$gate getName]
                puts [format "flow: clock gate %s moved beside %s (%.3f ns)" [$gate getName] \
                    [get_full_name [get_cells -of_objects $loads]] [get_property $loads slew_max]]
                continue
            }
            set x $dx
            set y $dy
        } else {
            set x [expr {($dx + $lx) / 2.0}]
            set y [expr {($dy + $ly) / 2.0}]
        }
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            # A macro between the two ends in y is passed at its nearer
            # side in x, and one between them in x at its nearer side in y
            set sides_x [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
            set sides_y [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            set halo $::macro_pin_halo
            if {min($dy, $ly) <= $y0 + $halo && max($dy, $ly) >= $y1 - $halo} {
                set moves $sides_x
            } elseif {min($dx, $lx) <= $x0 + $halo && max($dx, $lx) >= $x1 - $halo} {
                set moves $sides_y
            } else {
                set moves [concat $sides_x $sides_y]
            }
            lassign [lindex [lsort -real -index 0 $moves] 0] - x y
        }
        puts [format "flow: clock repeater on %s for %d inputs up to %.3f ns, at (%.1f, %.1f)" $net \
            [llength $inputs] [tcl::mathfunc::max {*}[lmap input $inputs {get_property $input slew_max}]] $x $y]
        insert_buffer -load_pins $inputs -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name eco_clock_repeater -net_name eco_clock_repeater_net
        incr made
    }
    return $made
}

eco_clock_edges "before the balance"

set eco_repeater_threshold [expr {(1.0 - $slew_guard / 100.0) * $::clock_slew_limit}]
set pins_before [eco_net_pins]
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set eco_moved_gates {}
set repeaters [eco_clock_repeaters $eco_repeater_threshold]
puts [format "flow: %d clock repeaters for tree inputs over %.3f ns, %d clock gates moved" $repeaters \
    $eco_repeater_threshold [llength $eco_moved_gates]]
# A moved gate is legalized with the new cells, and the cells within 15 um
# of its place may give way to it: on the rectangle, with them held, the
# bank_b0 collar's gate found room only where it still drove 0.137 ns
foreach name $eco_moved_gates {
    dict unset masters_before $name
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set reach [flow_dbu 15.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set other [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"
            && [$other xMax] > [$box xMin] - $reach && [$other xMin] < [$box xMax] + $reach
            && [$other yMax] > [$box yMin] - $reach && [$other yMin] < [$box yMax] + $reach} {
            dict unset masters_before [$inst getName]
        }
    }
}
if {$repeaters > 0 || [llength $eco_moved_gates] > 0} {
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
} else {
    global_route -end_incremental
}

if {[info exists eco_skew_script]} {
    source $eco_skew_script
    eco_clock_edges "after the balance"
}
