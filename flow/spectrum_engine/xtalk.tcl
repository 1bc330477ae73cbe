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
set xtalk_rounds_max    3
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

# Mends one quiet net; returns "resized CELL", "spaced" or "none"
proc xtalk_mend_net {name row} {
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
                    return "resized $cell"
                }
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
    foreach item $unloaded {
        lassign $item inst net
        puts "flow: clock buffer [$inst getName] drives no pin and is removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    if {[llength $unloaded]} {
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

while {[dict get $figures status] != 0 && $rounds < $xtalk_rounds_max} {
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
