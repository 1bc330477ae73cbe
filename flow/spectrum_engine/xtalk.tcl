# ============================================================================
# xtalk.tcl : repairs of the crosstalk bounds on the routed design
# ============================================================================
# A level that sets FLOW_XTALK=1 runs this stage between the last repair
# stage and the fill. Each round writes the layout, has the crosstalk check
# (flow/check_crosstalk.py) extract it with its coupling kept and bound it,
# and mends what fails:
# - a quiet net whose coupled noise is over its receivers' margin gets a
#   stronger driver where its driver is a buffer or an inverter and a
#   larger size brings the bound under the margin, else double spacing on
#   its wires, routed anew;
# - setup with each coupling counted twice at the slow corner and hold
#   without coupling at the fast corner are repaired on the check's own
#   parasitics.
# Only new and resized cells move, and only changed nets are routed anew.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source $flow_dir/spectrum_engine/eco_procs.tcl

flow_open_stage 5_eco
set ::clock_tree_built 1
flow_read_constraints
lassign [split $routing_layers_signal -] route_bottom_layer route_top_layer
set_routing_layers -signal $routing_layers_signal -clock $routing_layers_signal

# Bound margins of the repairs
# Rounds: on the low-power level's layout of the release 1.7 netlist with
# the placement's own repair turned off, a scan_en tree net's glitch bound
# fell from 0.58 to 0.45 V in round 3 (its driver from sg13g2_buf_1 to
# sg13g2_buf_8) and was still 0.031 V over its margin; a round ends as soon
# as every bound holds, so levels that closed in three rounds are unchanged
set xtalk_rounds_max    5
set xtalk_setup_margin  0.03
set xtalk_hold_margin   0.02
set xtalk_noise_share   0.85
set xtalk_ndr           xtalk_double_spacing

create_ndr -name $xtalk_ndr -spacing *2 -width *1

# The check's options, one a line, as make writes them for the level
set file [open [flow_build_path 5_xtalk.args] r]
set xtalk_args [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]
close $file

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
proc xtalk_read_tsv {path} {
    set file [open $path r]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header [split [lindex $lines 0] "\t"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        set row {}
        foreach key $header value [split $line "\t"] {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

# Runs the check on the layout as it stands; returns a dict of its figures
proc xtalk_check {round} {
    set out [flow_build_path 5_xtalk.round$round]
    set def $out.def
    write_def $def
    set command [list python3 $::flow_dir/check_crosstalk.py --def $def --out $out --keep-parasitics {*}$::xtalk_args]
    set status [catch {exec {*}$command > $out.log 2>@1} message options]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    if {$code ni {0 1}} {
        error "flow: the crosstalk check could not run (exit status $code, see $out.log)"
    }
    set figures [dict create status $code out $out setup 1e9 hold 1e9 glitches {}]
    foreach row [xtalk_read_tsv $out/bounds.tsv] {
        set key [dict get $row bound]
        dict set figures $key [expr {min([dict get $figures $key], [dict get $row worst_slack_ns])}]
    }
    foreach row [xtalk_read_tsv $out/glitch.tsv] {
        if {[dict get $row result] eq "FAIL"} {
            dict set figures glitches [dict get $row net] $row
        }
    }
    return $figures
}

# ----------------------------------------------------------------------------
# Quiet nets
# ----------------------------------------------------------------------------
# The driver's holding resistance scales as one over its size. With a
# single aggressor ramp tr, the bound is bound_1 x f(tau / tr), where
# f(x) = x (1 - exp(-1 / x)); tr is solved from the check's bound 2 at the
# present driver, then each larger size is tried.
proc xtalk_shape {x} {
    return [expr {$x * (1.0 - exp(-1.0 / $x))}]
}

proc xtalk_ramp {tau share} {
    set low 1e-4
    set high 1e4
    for {set step 0} {$step < 80} {incr step} {
        set middle [expr {sqrt($low * $high)}]
        if {[xtalk_shape $middle] < $share} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return [expr {$tau / sqrt($low * $high)}]
}

proc xtalk_cell_size {master} {
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size]} {
        return [list $family $size]
    }
    return {}
}

# Larger sizes of a buffer or inverter, smallest first
proc xtalk_larger_sizes {master} {
    lassign [xtalk_cell_size $master] family size
    set found {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set name [get_name $cell]
        lassign [xtalk_cell_size $name] other other_size
        if {$other eq $family && $other_size > $size && $name ni $::dont_use_cells} {
            lappend found [list $other_size $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

proc xtalk_driver {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Splits a net whose driver is at its largest size and which a round spaced
# already: a copy of the driver, halfway between it and the further half of
# the loads (at the nearer side of a macro that the wire runs round), drives
# that half, and
# both nets keep the double spacing. On the compact derivative two scan_en
# tree nets with sg13g2_buf_16 drivers kept 58 and 109 fF of coupling after
# they were spaced. Returns "split" or "" where the net cannot be split.
proc xtalk_split_net {name} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        return ""
    }
    lassign [flow_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]] dx dy
    set dx [flow_um $dx]
    set dy [flow_um $dy]
    set by_distance {}
    foreach load $loads {
        lassign [flow_centre [sta::sta_to_db_inst [get_cells -of_objects $load]]] x y
        set x [flow_um $x]
        set y [flow_um $y]
        lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
    }
    set by_distance [lsort -real -index 0 $by_distance]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    set fx 0.0
    set fy 0.0
    foreach entry $far {
        set fx [expr {$fx + [lindex $entry 2] / [llength $far]}]
        set fy [expr {$fy + [lindex $entry 3] / [llength $far]}]
    }
    set x [expr {($dx + $fx) / 2.0}]
    set y [expr {($dy + $fy) / 2.0}]
    dict for {wrapper orient} $::macro_orientation {
        lassign [flow_macro_box $wrapper] x0 y0 x1 y1
        set halo $::macro_pin_halo
        set x0 [expr {$x0 - $halo}]
        set y0 [expr {$y0 - $halo}]
        set x1 [expr {$x1 + $halo}]
        set y1 [expr {$y1 + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        # A macro between the two ends in y is passed at its nearer side in
        # x, and one between them in x at its nearer side in y, as the
        # wire runs round it
        set sides_x [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y]]
        set sides_y [list [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        if {min($dy, $fy) <= $y0 + 2 * $halo && max($dy, $fy) >= $y1 - 2 * $halo} {
            set moves $sides_x
        } elseif {min($dx, $fx) <= $x0 + 2 * $halo && max($dx, $fx) >= $x1 - 2 * $halo} {
            set moves $sides_y
        } else {
            set moves [concat $sides_x $sides_y]
        }
        lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    set before [llength [get_nets -quiet xtalk_repeater_net*]]
    insert_buffer -load_pins [lmap entry $far {lindex $entry 1}] -buffer_cell $cell -location [list $x $y] \
        -buffer_name xtalk_repeater -net_name xtalk_repeater_net
    foreach new_net [get_nets -quiet xtalk_repeater_net*] {
        set db_net [[ord::get_db_block] findNet [get_full_name $new_net]]
        if {$db_net ne "NULL" && [$db_net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr $::xtalk_ndr -net [get_full_name $new_net]
        }
    }
    eco_release_nets [list $name]
    puts [format "flow: %s split: %d of %d loads behind a %s at (%.1f, %.1f)" $name [llength $far] \
        [llength $loads] $cell $x $y]
    return split
}

# Mends one quiet net; returns "resized CELL", "spaced" or "none". A net
# that a round spaced already and that still fails takes its driver's
# largest size: on the compact derivative a scan_en tree net kept 86 fF of
# coupling after it was spaced, and spacing it again changed nothing.
proc xtalk_mend_net {name row} {
    set db_net [[ord::get_db_block] findNet $name]
    set spaced_before 0
    if {$db_net ne "NULL" && [$db_net getNonDefaultRule] ne "NULL"} {
        set spaced_before [expr {[[$db_net getNonDefaultRule] getName] eq $::xtalk_ndr}]
    }
    set bound [expr {max([dict get $row bound_2_low_v], [dict get $row bound_2_high_v])}]
    set margin [expr {min([dict get $row nml_v], [dict get $row nmh_v])}]
    set target [expr {$::xtalk_noise_share * $margin}]
    set iterm [xtalk_driver $name]
    if {$iterm ne ""} {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set sizes [xtalk_larger_sizes $master]
        if {[llength $sizes] && ![$inst isDoNotTouch]} {
            lassign [xtalk_cell_size $master] family size
            set ctotal [expr {[dict get $row total_pf] * 1e-12}]
            set rhold [expr {max([dict get $row r_hold_low_ohm], [dict get $row r_hold_high_ohm])}]
            set bound_1 [dict get $row bound_1_v]
            set tau [expr {$rhold * $ctotal}]
            set ramp [xtalk_ramp $tau [expr {min(0.999, $bound / $bound_1)}]]
            foreach cell $sizes {
                lassign [xtalk_cell_size $cell] - new_size
                set new_tau [expr {$tau * $size / double($new_size)}]
                if {$bound_1 * [xtalk_shape [expr {$new_tau / $ramp}]] <= $target} {
                    replace_cell $inst $cell
                    if {[info exists ::xtalk_space_resized] && $::xtalk_space_resized} {
                        assign_ndr -ndr $::xtalk_ndr -net $name
                        eco_release_nets [list $name]
                        return "resized $cell and spaced"
                    }
                    return "resized $cell"
                }
            }
            if {$spaced_before} {
                set cell [lindex $sizes end]
                replace_cell $inst $cell
                return "resized $cell, spaced before"
            }
        }
        if {$spaced_before && [llength $sizes] == 0 && ![$inst isDoNotTouch]} {
            set action [xtalk_split_net $name]
            if {$action ne ""} {
                return $action
            }
        }
    }
    set net [[ord::get_db_block] findNet $name]
    assign_ndr -ndr $::xtalk_ndr -net $name
    eco_release_nets [list $name]
    return spaced
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
proc xtalk_route_changes {pins_before masters_before released} {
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
    set changed [eco_changed_nets $pins_before]
    eco_release_nets $changed
    global_route -end_incremental
    set markers [eco_detailed_route [flow_build_path 5_xtalk.drc.rpt]]
    puts "flow: [llength $changed] changed and $released spaced nets routed anew, $markers router markers"
    return [expr {[llength $changed] + $released}]
}

# ----------------------------------------------------------------------------
# Clock buffers without loads
# ----------------------------------------------------------------------------
# A leaf emptied where a macro's BIST clock pin joined its functional
# clock's leaf keeps its buffer, on a net that the timers read without
# wire, which stopped the register skew check. Such buffers go, and the
# nets that fed them are routed anew. Only the levels whose settings join
# those pins (cts_macro_clock_pairs) run this step: its incremental global
# route alone changed the fast grade's layout against run r49's.
if {[info exists cts_macro_clock_pairs]} {
    set pins_before [eco_net_pins]
    global_route -start_incremental
    # A buffer whose only load was removed drives nothing in turn, so the
    # search repeats until it finds none: on the low-power level's layout of
    # run r53 the leaf clkbuf_leaf_99_clk_dsp went and left its driver
    # clkbuf_7_16__f_clk_dsp without a load, which stopped the register
    # skew check again
    set removed 0
    while {1} {
        set unloaded {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $cts_buffers} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![eco_net_used [$iterm getNet]]} {
                    lappend unloaded [list $inst [$iterm getNet]]
                }
            }
        }
        if {[llength $unloaded] == 0} {
            break
        }
        foreach item $unloaded {
            lassign $item inst net
            puts "flow: clock buffer [$inst getName] drives no pin and is removed"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    if {$removed} {
        set changed [eco_changed_nets $pins_before]
        eco_release_nets $changed
        global_route -end_incremental
        eco_detailed_route [flow_build_path 5_xtalk.drc.rpt]
    } else {
        global_route -end_incremental
    }
}

set report_lines {}
set rounds 0
set rerouted 0
set figures [xtalk_check 0]
set first $figures
lappend report_lines [format "round 0: setup %+.4f ns, hold %+.4f ns, %d quiet nets over their margin" \
    [dict get $figures setup] [dict get $figures hold] [dict size [dict get $figures glitches]]]

# A level's settings may have the slews repaired once the bounds hold
# (xtalk_slew_margin, in percent of each limit), on the sign-off's kind of
# extraction at maximum RC (flow/fast/extract_max.tcl) and with the test
# enables' case analysis taken off as in the last repair stage. The rounds'
# setup repair times its new nets on estimates: on the low-power level a
# buffer that it put in read 1.001 ns of slew at the sign-off, over the
# 1 ns limit, against 0.69 ns for the net that it replaced. The changed nets
# are routed anew and the check runs again; where it fails, the rounds go
# on, and the slews are repaired again once the bounds hold (twice at most).
proc xtalk_repair_slews {pass} {
    global fast_flow_dir xtalk_slew_margin eco_repair_test_enables
    set def [flow_build_path 5_xtalk.slews$pass.def]
    set spef [flow_build_path 5_xtalk.slews${pass}_max.spef]
    write_def $def
    exec env BALANCE_DEF=$def BALANCE_SPEF=$spef $::env(FLOW_EXTRACTOR) -exit -no_init -no_splash \
        [file join $fast_flow_dir extract_max.tcl] > [flow_build_path 5_xtalk.slews${pass}_extract.log] 2>@1
    read_spef -corner slow $spef
    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set ports [expr {[info exists eco_repair_test_enables] ? $eco_repair_test_enables : {}}]
    flow_repair_test_enables $ports $xtalk_slew_margin $xtalk_slew_margin extracted
    set changed [llength [eco_changed_nets $pins_before]]
    if {$changed == 0} {
        global_route -end_incremental
        return 0
    }
    xtalk_route_changes $pins_before $masters_before 0
    flow_save_stage 5_xtalk
    return $changed
}

set slew_passes 0
while {1} {
    if {[dict get $figures status] == 0} {
        if {![info exists xtalk_slew_margin] || $slew_passes >= 2} {
            break
        }
        incr slew_passes
        set changed [xtalk_repair_slews $slew_passes]
        if {$changed == 0} {
            lappend report_lines "slews at maximum RC, pass $slew_passes: nothing to repair"
            break
        }
        incr rerouted $changed
        set figures [xtalk_check slews$slew_passes]
        lappend report_lines [format "slews at maximum RC, pass %d: %d nets changed; setup %+.4f ns, hold %+.4f ns, %d quiet nets over their margin" \
            $slew_passes $changed [dict get $figures setup] [dict get $figures hold] [dict size [dict get $figures glitches]]]
        continue
    }
    if {$rounds >= $xtalk_rounds_max} {
        break
    }
    incr rounds
    set out [dict get $figures out]
    set pins_before [eco_net_pins]
    set masters_before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    # The check's own parasitics: setup with coupling twice, hold without
    read_spef -corner slow $out/work/setup.spef
    read_spef -corner fast $out/work/hold.spef

    global_route -start_incremental
    set resized 0
    set spaced 0
    dict for {name row} [dict get $figures glitches] {
        set action [xtalk_mend_net $name $row]
        lappend report_lines "  $name ([dict get $row class], [dict get $row driver]): $action"
        if {$action eq "spaced"} {
            incr spaced
        } else {
            incr resized
        }
    }
    if {[dict get $figures setup] < 0} {
        repair_timing -setup -setup_margin $xtalk_setup_margin
    }
    if {[dict get $figures hold] < 0} {
        repair_timing -hold -hold_margin $xtalk_hold_margin
        flow_repair_shift_hold $xtalk_hold_margin
    }
    flow_retie_constants
    incr rerouted [xtalk_route_changes $pins_before $masters_before $spaced]
    flow_save_stage 5_xtalk
    set figures [xtalk_check $rounds]
    lappend report_lines [format "round %d: %d drivers resized, %d nets spaced; setup %+.4f ns, hold %+.4f ns, %d quiet nets over their margin" \
        $rounds $resized $spaced [dict get $figures setup] [dict get $figures hold] [dict size [dict get $figures glitches]]]
}

# ----------------------------------------------------------------------------
# Result on the router's extraction
# ----------------------------------------------------------------------------
if {$rounds == 0} {
    flow_check_routes 5_xtalk
}
flow_save_stage 5_xtalk
write_verilog [flow_build_path 5_xtalk.v]
flow_extract 5_xtalk
set after [eco_timing]
set report [open [flow_build_path 5_xtalk.summary.rpt] w]
puts $report "Crosstalk bounds before and after the repairs (flow/check_crosstalk.py)"
foreach line $report_lines {
    puts $report $line
}
puts $report "Rounds: $rounds, nets routed anew: $rerouted"
puts $report "On the router's extraction after the stage: $after"
close $report
puts "flow: [join $report_lines "\nflow: "]"
if {[dict get $figures status] != 0} {
    error "flow: the crosstalk bounds still fail after $rounds rounds (see [dict get $figures out]/report.txt)"
}
if {[dict get $after func_setup] < 0 || [dict get $after func_hold] < 0 || [dict get $after shift_hold] < 0} {
    error "flow: the crosstalk repairs left a timing miss on the router's extraction: $after"
}
