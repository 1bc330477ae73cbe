# ============================================================================
# scan_enable_timing.tcl : scan enable paths to the SCE pins
# ============================================================================
# flow/check_scan_enable.py sets the scan_enable_* variables and sources it.

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

if {$corner_suffix($scan_enable_corner,cells) ne $scan_enable_suffix} {
    error "corner $scan_enable_corner has the cells of $corner_suffix($scan_enable_corner,cells), not $scan_enable_suffix"
}
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_$scan_enable_suffix.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _$corner_suffix($scan_enable_corner,macros)]
}
read_def $scan_enable_def
read_spef $scan_enable_spef

set ::clock_tree_built 1
read_sdc $scan_enable_sdc

foreach clock [all_clocks] {
    puts "CLOCK [get_name $clock] [get_property $clock period] [$clock is_propagated]"
}
puts "TEST_MODE [sta::pin_sim_logic_value [sta::get_port_pin [get_ports test_mode]]]"

# The capture mode holds scan_en at 0; here it changes
unset_case_analysis [get_ports scan_en]
puts "SCAN_EN [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]"

# ----------------------------------------------------------------------------
# SCE pins and the clocks at their cells
# ----------------------------------------------------------------------------
set sce_pins {}
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_cells -of_objects $pin]
    set clocks {}
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other lib_pin_name] eq "CLK"} {
            set clocks [lmap clock [get_property $other clocks] {get_name $clock}]
        }
    }
    puts "SCE [get_full_name $pin] [get_property $cell ref_name] [expr {[llength $clocks] ? [join $clocks ,] : "-"}]"
    if {$scan_enable_clock in $clocks} {
        lappend sce_pins $pin
    }
}

# ----------------------------------------------------------------------------
# Buffer tree and its parasitics
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}

set tree_cells 0
set other_loads 0
set unannotated_tree {}
set pending [list [list scan_en [get_nets scan_en]]]
while {[llength $pending]} {
    set next {}
    foreach item $pending {
        lassign $item driver net
        if {[dict exists $unannotated $driver]} {
            lappend unannotated_tree $driver
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_lib_cells -of_objects $cell]
            if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
                if {[get_property $pin lib_pin_name] ne "SCE"} {
                    puts "LOAD [get_full_name $pin] [get_property $cell ref_name]"
                    incr other_loads
                }
                continue
            }
            incr tree_cells
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net]} {
                    lappend next [list [get_full_name $output] $output_net]
                }
            }
        }
    }
    set pending $next
}
puts "TREE $tree_cells $other_loads [llength $unannotated_tree] [join [lrange $unannotated_tree 0 4] ,]"

# ----------------------------------------------------------------------------
# Test cycle
# ----------------------------------------------------------------------------
# scan_en changes at the given delay after an edge of this clock (at the
# earliest on the edge), counted from its mean arrival at the registers like
# every port budget of the constraints. A session times one clock, because
# the timer can neither replace nor remove an input delay with a reference
# pin, and a second clock on the port would bring in the crossing bounds.
set reference [at_mean_arrival $scan_enable_clock]
set_input_delay {*}$reference -max $scan_enable_input_delay [get_ports scan_en]
set_input_delay {*}$reference -min 0.0 [get_ports scan_en]
puts "REFERENCE [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : "-"}]"

# ----------------------------------------------------------------------------
# Setup and hold at every SCE pin of this clock, for each transition
# ----------------------------------------------------------------------------
if {[llength $sce_pins]} {
    foreach check {max min} {
        foreach transition {rise fall} {
            puts "TABLE $check $transition"
            report_checks -${transition}_from [get_ports scan_en] -to $sce_pins -path_delay $check \
                -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 6
            puts "TABLE_END"
        }
        puts "PATH $check"
        report_checks -from [get_ports scan_en] -to $sce_pins -path_delay $check \
            -format full_clock_expanded -fields {slew cap fanout} -digits 3
        puts "PATH_END"
    }
}
puts "SCAN_ENABLE_DONE"
