# ============================================================================
# power.tcl : chip feed points and static IR drop per rail
# ============================================================================

# TopMetal1 strap boxes of a supply net, {x0 y0 x1 y1} in um
proc flow_strap_boxes {net_name layer_name} {
    set net [[ord::get_db_block] findNet $net_name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend boxes [list [flow_um [$box xMin]] [flow_um [$box yMin]] \
                [flow_um [$box xMax]] [flow_um [$box yMax]]]
        }
    }
    return $boxes
}

# The chip's TopMetal2 straps run along x at the given pitch, power and
# ground alternating half a pitch apart (power a quarter pitch above the die's
# lower edge). Each crosses the block's upright TopMetal1 straps of its own
# net, and each crossing is a feed point {x y} in um.
proc flow_feed_points {net_name phase pitch} {
    set die [[ord::get_db_block] getDieArea]
    set die_height [flow_um [$die yMax]]
    set points {}
    foreach box [flow_strap_boxes $net_name TopMetal1] {
        lassign $box x0 y0 x1 y1
        if {$y1 - $y0 < $x1 - $x0} {
            continue
        }
        for {set y [expr {$phase * $pitch}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            if {$y >= $y0 && $y <= $y1} {
                lappend points [list [expr {($x0 + $x1) / 2.0}] $y]
            }
        }
    }
    return [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
}

# Static drop of each rail at the typical corner, fed at the crossings. The
# activity is the tool's default (0.1 of each input per clock period, and
# the clocks), since no workload reaches this stage; sign-off repeats it with
# the testbench's activity. Writes the sources as TOML for the sign-off and
# the worst drop of each rail to ir.rpt.
proc flow_ir_run {stage pitch out_dir} {
    set corner typ
    define_corners $corner
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach master [flow_macro_masters] {
        read_liberty -corner $corner [flow_macro_file $master lib _typ_1p20V_25C]
    }
    read_db [flow_build_path $stage.odb]
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    source $::rc_script
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    report_power -corner $corner > [file join $out_dir power.rpt]

    set supply 1.2
    set limit_pct 2.0
    set strap_width $::strap_tm1_width
    set toml [open [file join $out_dir power_sources.toml] w]
    set report [open [file join $out_dir ir.rpt] w]
    puts $report [format "Static IR drop at the typical corner (%.2f V), TopMetal2 pitch %.1f um" $supply $pitch]
    puts $report [format "%-6s %8s %10s %8s %8s" rail sources "drop mV" "drop %" limit]
    set failed 0
    foreach {net phase} [list $::power_net 0.25 $::ground_net 0.75] {
        set points [flow_feed_points $net $phase $pitch]
        if {[llength $points] == 0} {
            error "flow: no feed point on $net at a pitch of $pitch um"
        }
        set volts [expr {$net eq $::power_net ? $supply : 0.0}]
        set sources [file join $out_dir $net.vsrc]
        set file [open $sources w]
        set entries {}
        foreach point $points {
            lassign $point x y
            puts $file [format "%.3f, %.3f, %.2f, %.3f" $x $y $strap_width $volts]
            lappend entries [format {["TopMetal1", %.3f, %.3f]} $x $y]
        }
        close $file
        puts $toml "sources.$net = \[[join $entries {, }]\]"

        set voltages [file join $out_dir $net.voltage.csv]
        analyze_power_grid -net $net -corner $corner -vsrc $sources -voltage_file $voltages \
            -error_file [file join $out_dir $net.errors.rpt]
        set worst [flow_worst_drop $voltages $volts]
        set drop_pct [expr {100.0 * $worst / $supply}]
        set verdict pass
        if {$drop_pct > $limit_pct} {
            set verdict FAIL
            set failed 1
        }
        puts $report [format "%-6s %8d %10.2f %8.3f %7.1f%% %s" $net [llength $points] \
            [expr {1000.0 * $worst}] $drop_pct $limit_pct $verdict]
    }
    close $toml
    close $report
    if {$failed} {
        error "flow: static IR drop over $limit_pct% (see [file join $out_dir ir.rpt])"
    }
}

# Largest difference from the source voltage in a voltage file (one pin a
# line, the voltage last)
proc flow_worst_drop {path volts} {
    set file [open $path r]
    set worst ""
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set value [string trim [lindex $fields end]]
        if {![string is double -strict $value]} {
            continue
        }
        set drop [expr {abs($volts - $value)}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    close $file
    if {$worst eq ""} {
        error "flow: no voltage in $path"
    }
    return $worst
}
