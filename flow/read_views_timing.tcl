# ============================================================================
# read_views_timing.tcl : the block's netlist, SPEF and SDC in a timer
# ============================================================================
# A chip owner's timing of the block from its views, one mode and corner a
# session: the corner's cell and SRAM Liberty, the final netlist, the SPEF of
# the corner's RC and the hand-off SDC of the mode and corner, nothing else.
#   READ_LIBS     Liberty files; READ_NETLIST, READ_SPEF, READ_SDC
#   READ_REPORT   file of 'key value' lines

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design spectrum_engine
read_spef $::env(READ_SPEF)
read_sdc $::env(READ_SDC)

set report [open $::env(READ_REPORT) w]
proc record {key value} {
    puts $::report "$key $value"
    puts "read_views: $key $value"
}

# Nets that a driver reaches without a wire in the SPEF
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
    record unannotated_drivers $count
} else {
    error "read_views: no annotation count:\n$text"
}
# Each unannotated driver should drive no load: an unread input port or an
# unused macro output, which has no wire to extract
set unannotated {}
set loaded {}
foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    lappend unannotated $name
    if {[llength [get_ports -quiet $name]]} {
        # A port's net carries the port's name
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        error "read_views: no port or pin $name"
    }
    set loads 0
    if {[llength $net]} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
        lappend loaded $name
    }
}
if {[llength $unannotated] != $count} {
    error "read_views: $count unannotated drivers, [llength $unannotated] listed"
}
record unannotated_list [join $unannotated ,]
record unannotated_with_loads [llength $loaded]

record setup_slack_ns [format "%.6f" [worst_slack -max]]
record hold_slack_ns [format "%.6f" [worst_slack -min]]
record setup_tns_ns [format "%.6f" [total_negative_slack -max]]
record hold_tns_ns [format "%.6f" [total_negative_slack -min]]
close $report
