# ============================================================================
# em_session.tcl : power and power-grid currents for the EM check
# ============================================================================
# Sourced by flow/check_em.py after the settings em(def), em(sdc), em(spef),
# em(activity), em(supply), em(out) and em(sources,NET) are set. Writes into
# em(out): power.txt, nets.tsv, ports.tsv, pins.tsv and NET.current.csv of
# each supply net, then prints EM_SESSION_DONE.

source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl

flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix(fast,cells).lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _$corner_suffix(fast,macros)]
}
read_def $em(def)

set ::clock_tree_built 1
read_sdc $em(sdc)
read_spef $em(spef)
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Workload activity of the sign-off's simulation, which keeps its table in
# the namespace ::so and applies it with the timer's own setters
namespace eval ::so {}
source $em(activity)

proc em_name {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

# Clocks that a pin carries; a port carries those that it is the source of
proc em_clocks {object} {
    if {[llength [get_pins -quiet [get_full_name $object]]]} {
        return [get_property $object clocks]
    }
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $object]} {
                lappend found $clock
            }
        }
    }
    return $found
}

# Annotated pins, for the report
set annotated 0
set defaulted 0
foreach pin [get_pins -hierarchical *] {
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    } else {
        incr defaulted
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
set file [open [file join $em(out) power.txt] w]
foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] [get_property $clock period]"
}
puts $file "pins_annotated $annotated"
puts $file "pins_default $defaulted"
puts $file "total_w [lindex [sta::design_power $scene] 3]"
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell ne "" && [get_property $cell is_memory]} {
        puts $file "macro [em_name $inst] [get_name $cell] [lindex [sta::instance_power $inst $scene] 3]"
    }
}
close $file

# ----------------------------------------------------------------------------
# Signal nets: driver, its transition rate and the clocks that it carries
# ----------------------------------------------------------------------------
set file [open [file join $em(out) nets.tsv] w]
puts $file "net\tdriver\trate\torigin\tclock_periods"
set ports [open [file join $em(out) ports.tsv] w]
puts $ports "port\tdirection\tload_pf"
foreach net [get_nets *] {
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {output bidirect}} {
            lappend drivers $pin
        }
    }
    # A net without a port gives NULL
    foreach port [get_ports -quiet -of_objects $net] {
        if {$port eq "NULL"} {
            continue
        }
        if {[get_property $port direction] in {input bidirect}} {
            lappend drivers $port
        }
        # External load of an output port: the net's pin capacitance less
        # that of the cell pins on it, in pF
        set load 0.0
        if {[get_property $port direction] in {output bidirect}} {
            set load [expr {1e12 * [$net pin_capacitance $scene max]}]
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "input"} {
                    set load [expr {$load - [get_property [get_lib_pins -of_objects $pin] capacitance]}]
                }
            }
        }
        puts $ports "[em_name $port]\t[get_property $port direction]\t$load"
    }
    if {[llength $drivers] != 1} {
        puts $file "[em_name $net]\t[llength $drivers]\t-\t-\t-"
        continue
    }
    set driver [lindex $drivers 0]
    if {[llength [get_pins -quiet [get_full_name $driver]]]} {
        lassign [get_property $driver activity] rate duty origin
    } elseif {[info exists ::so::activity([em_name $driver])]} {
        # The timer keeps no activity property on a port; the workload's table has it
        lassign $::so::activity([em_name $driver]) rate duty
        set origin user
    } else {
        lassign {0 0 unknown} rate duty origin
    }
    set periods {}
    foreach clock [em_clocks $driver] {
        lappend periods [get_property $clock period]
    }
    puts $file "[em_name $net]\t[em_name $driver]\t$rate\t$origin\t[join $periods ,]"
}
close $file
close $ports

# Input capacitance of every library pin in use
set file [open [file join $em(out) pins.tsv] w]
puts $file "cell\tpin\tdirection\tcapacitance_pf"
set seen {}
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || [dict exists $seen [get_name $cell]]} {
        continue
    }
    dict set seen [get_name $cell] 1
    foreach lib_pin [get_lib_pins -of_objects $cell] {
        puts $file "[get_name $cell]\t[get_name $lib_pin]\t[get_property $lib_pin direction]\t[get_property $lib_pin capacitance]"
    }
}
close $file

# ----------------------------------------------------------------------------
# Power grid currents at the supply, fed at the listed points
# ----------------------------------------------------------------------------
foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $em(supply) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}
foreach net $em(supply_nets) {
    analyze_power_grid -net $net -vsrc $em(sources,$net) -enable_em \
        -em_outfile [file join $em(out) $net.current.csv] \
        -voltage_file [file join $em(out) $net.voltage.csv]
}
puts "EM_SESSION_DONE"
