# ============================================================================
# crosstalk_timing.tcl : one timing session of the crosstalk check
# ============================================================================
# Run by flow/check_crosstalk.py in OpenROAD from the repository root, with
# the settings in the environment:
#   CROSSTALK_DEF      final DEF of the level
#   CROSSTALK_CORNER   slow or fast (config.tcl's corner names)
#   CROSSTALK_SDC      constraints of one mode
#   CROSSTALK_SPEF     parasitics, coupling already scaled by the check
#   CROSSTALK_CHECK    setup, hold or probe
#   CROSSTALK_PROBE    net whose load the session prints
#   CROSSTALK_NETS     1: print the victim nets and the driver slews
#   CROSSTALK_SYNC     regular expressions of the synchronizers' first stages
#   CROSSTALK_RESET    instance prefixes of the reset synchronizers
# Every result is a tagged line on standard output.

source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl

set corner $::env(CROSSTALK_CORNER)
set check $::env(CROSSTALK_CHECK)

flow_read_lefs
if {$check eq "probe"} {
    # One corner for each way of reading the coupling
    set probe_corners {option0 option1 option2 rewrite}
    define_corners {*}$probe_corners
    foreach name $probe_corners {
        read_liberty -corner $name $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner,cells).lib
        foreach master [flow_macro_masters] {
            read_liberty -corner $name [flow_macro_file $master lib _$corner_suffix($corner,macros)]
        }
    }
} else {
    set cells_lib $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner,cells).lib
    read_liberty $cells_lib
    puts "LIBERTY cells $cells_lib"
    foreach master [flow_macro_masters] {
        set path [flow_macro_file $master lib _$corner_suffix($corner,macros)]
        read_liberty $path
        puts "LIBERTY $master $path"
    }
}
read_def $::env(CROSSTALK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CROSSTALK_SDC)

proc crosstalk_wire_cap {net args} {
    sta::redirect_string_begin
    report_net -digits 7 {*}$args $net
    set text [sta::redirect_string_end]
    set number {[0-9.]+(?:e[-+]?[0-9]+)?}
    if {![regexp "Wire capacitance: ($number)(?:-($number))?" $text -> low high]} {
        return "-"
    }
    return [expr {$high eq "" ? $low : $high}]
}

if {$check eq "probe"} {
    read_spef -corner option0 -coupling_reduction_factor 0 $::env(CROSSTALK_SPEF)
    read_spef -corner option1 -coupling_reduction_factor 1 $::env(CROSSTALK_SPEF)
    read_spef -corner option2 -coupling_reduction_factor 2 $::env(CROSSTALK_SPEF)
    read_spef -corner rewrite $::env(CROSSTALK_REWRITTEN_SPEF)
    foreach name $probe_corners {
        puts "PROBE $name [crosstalk_wire_cap $::env(CROSSTALK_PROBE) -corner $name]"
    }
    puts "CROSSTALK_DONE"
    exit
}

read_spef $::env(CROSSTALK_SPEF)
puts "PROBE session [crosstalk_wire_cap $::env(CROSSTALK_PROBE)]"

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net ""
    if {[llength [get_pins -quiet $name]]} {
        set net [get_full_name [get_nets -quiet -of_objects [get_pins $name]]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net $name
    }
    puts "UNANNOTATED $name $net"
}

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [$clock is_propagated]"
}

# Worst slack of the session's check and its worst path
set min_max [expr {$check eq "setup" ? "max" : "min"}]
sta::redirect_string_begin
report_worst_slack -$min_max -digits 4
set text [sta::redirect_string_end]
if {[regexp {worst slack \S+ ([-0-9.e]+|INF)} $text -> slack]} {
    puts "WORST_SLACK $slack"
}
sta::redirect_string_begin
report_tns -$min_max -digits 4
set text [sta::redirect_string_end]
if {[regexp {tns \S+ ([-0-9.e]+)} $text -> tns]} {
    puts "TNS $tns"
}
foreach path [find_timing_paths -path_delay $min_max -group_path_count 1] {
    puts "WORST_PATH [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
report_checks -path_delay $min_max -group_path_count 3 -digits 4 -fields {slew cap input_pins nets} \
    -format full_clock_expanded > $::env(CROSSTALK_PATHS)

if {!$::env(CROSSTALK_NETS)} {
    puts "CROSSTALK_DONE"
    exit
}

# ----------------------------------------------------------------------------
# Victim nets
# ----------------------------------------------------------------------------
proc crosstalk_net_of {pin} {
    return [get_nets -quiet -of_objects $pin]
}

proc crosstalk_sequential {cell} {
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_memory]} {
        return 1
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            return 1
        }
    }
    return 0
}

# Clock networks: every net from the clock sources through cells that pass
# a clock on (buffers, inverters, clock gates)
foreach clock [all_clocks] {
    set nets {}
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            lappend nets [get_nets [get_full_name $source]]
        } else {
            lappend nets [get_nets -of_objects $source]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            # A tree net that drives no pin has no receiver whose margin a
            # glitch could break, and the extraction holds no wire of it
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
                puts "UNLOADED_CLOCK_NET $name"
                continue
            }
            puts "VICTIM clock $name [get_name $clock]"
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[llength [get_property $output clocks]]} {
                        set output_net [crosstalk_net_of $output]
                        if {[llength $output_net]} {
                            lappend next $output_net
                        }
                    }
                }
            }
        }
        set nets $next
    }
}

# Nets from a start through combinational cells; those from which a pin
# of the given names on a sequential cell is reached
proc crosstalk_tree {start_nets end_pins {buffers_only 0}} {
    set found {}
    set stack $start_nets
    set order {}
    set seen {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name {}
        lappend order $name
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[crosstalk_sequential $cell]} {
                set lib_pin [get_property $pin lib_pin_name]
                if {[lsearch -exact $end_pins $lib_pin] >= 0 || $end_pins eq "*"} {
                    dict set found $name 1
                }
                continue
            }
            set master [get_lib_cells -of_objects $cell]
            if {$buffers_only && ![get_property $master is_buffer] && ![get_property $master is_inverter]} {
                if {$end_pins eq "*"} {
                    dict set found $name 1
                }
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set output_net [crosstalk_net_of $output]
                if {[llength $output_net]} {
                    dict lappend seen $name [get_full_name $output_net]
                    lappend stack $output_net
                }
            }
        }
    }
    # A net counts where a counted net lies below it
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $order {
            if {[dict exists $found $name]} {
                continue
            }
            foreach child [dict get $seen $name] {
                if {[dict exists $found $child]} {
                    dict set found $name 1
                    set changed 1
                    break
                }
            }
        }
    }
    return [lmap name $order {expr {[dict exists $found $name] ? $name : [continue]}}]
}

# Resets: from every output of a reset synchronizer to the reset pins
set reset_nets {}
foreach prefix $::env(CROSSTALK_RESET) {
    set starts {}
    foreach cell [get_cells -quiet $prefix.*] {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set net [crosstalk_net_of $output]
            if {[llength $net]} {
                lappend starts $net
            }
        }
    }
    puts "RESET_SYNCHRONIZER $prefix [llength $starts]"
    foreach name [crosstalk_tree $starts {RESET_B SET_B}] {
        puts "VICTIM reset $name $prefix"
        dict set reset_nets $name 1
    }
}

# Reset pins that no synchronizer reaches, other than those tied off
set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
puts "RESET_PINS [llength $reset_pins]"
foreach pin $reset_pins {
    set net [crosstalk_net_of $pin]
    if {![llength $net] || [dict exists $reset_nets [get_full_name $net]]} {
        continue
    }
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
        if {[string match sg13g2_tie* $master]} {
            set tied 1
        }
    }
    if {!$tied} {
        puts "RESET_OUTSIDE [get_full_name $pin] [get_full_name $net]"
    }
}

# Test controls: from the port through buffers and inverters to every pin
foreach port {scan_en test_mode} {
    foreach name [crosstalk_tree [list [get_nets $port]] * 1] {
        puts "VICTIM test $name $port"
    }
}

# Data inputs of the synchronizers' first stages
set patterns [split $::env(CROSSTALK_SYNC) ";"]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            set pin [get_pins -quiet $name/D]
            if {![llength $pin]} {
                puts "SYNC_WITHOUT_D $name"
                continue
            }
            puts "VICTIM sync [get_full_name [crosstalk_net_of $pin]] $name"
            puts "SYNC_STAGE $pattern $name"
        }
    }
}

# ----------------------------------------------------------------------------
# Fastest transition of every driver, for the aggressors
# ----------------------------------------------------------------------------
foreach pin [get_pins -quiet */* -filter "direction == output"] {
    puts "SLEW [get_full_name $pin] [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]"
}
foreach port [all_inputs] {
    puts "SLEW [get_full_name $port] [get_property $port slew_min_rise] [get_property $port slew_min_fall]"
}
puts "CROSSTALK_DONE"
