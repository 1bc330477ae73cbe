# ============================================================================
# eco_finish.tcl : fill, final views and summary of the functional ECO
# ============================================================================
# As the release's finish stage: plain fill cells, router and antenna
# checks, final DEF, netlists and parasitics; then the ECO's summary
# against the release layout. Writes eco_4_final.odb and final.*.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source $flow_dir/spectrum_engine/eco_procs.tcl

eco_open [flow_build_path eco_3_repair.odb]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
set drc_count [flow_check_routes eco_4_final]
set antenna_count [check_antennas -report_file [flow_build_path eco_4_final.antenna.rpt]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_save_stage eco_4_final
write_def [flow_build_path final.def]
write_verilog -remove_cells $fill_cells [flow_build_path final.v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells [flow_build_path final.pg.v]
eco_report_chains

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
flow_extract final
set after [eco_timing]
set before [eco_read_dict [flow_build_path eco_0_start.timing]]
set changes [eco_cell_changes [flow_build_path eco_0_start.cells]]
set rerouted [lsort -unique [concat [eco_read_list [flow_build_path eco_2_route.nets]] \
    [eco_read_list [flow_build_path eco_3_repair.nets]]]]
set rerouted [lmap name $rerouted {expr {[[ord::get_db_block] findNet $name] ne "NULL" ? $name : [continue]}}]
flow_report_timing [flow_build_path eco_4_final.timing.rpt] slow

set report [open [flow_build_path eco.summary.rpt] w]
puts $report "Functional ECO on the release layout: summary"
puts $report ""
puts $report "Registers (from the patch report)"
set patch_report [open [file join [file dirname $::env(ECO_PATCH)] patch.rpt] r]
foreach line [split [read $patch_report] "\n"] {
    if {[regexp {^\S+\s+(changed|new|removed)\s} $line]} {
        puts $report "  $line"
    }
}
close $patch_report
puts $report ""
puts $report "Cells against the release layout (fill cells left out)"
foreach kind {added removed resized moved} {
    puts $report [format "  %-16s %6d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $report [format "  %-16s %6d" "nets rerouted" [llength $rerouted]]
puts $report [format "  %-16s %6d" "antenna nets" $antenna_count]
puts $report [format "  %-16s %6d" "router DRC" $drc_count]
puts $report ""
puts $report "Timing on this flow's extraction (setup at the slow corner, hold at the fast corner, ns)"
puts $report [format "  %-14s %10s %10s" item release eco]
foreach key {func_setup func_hold shift_setup shift_hold slew_share} {
    puts $report [format "  %-14s %10.3f %10.3f" $key [dict get $before $key] [dict get $after $key]]
}
foreach key {slew capacitance fanout} {
    puts $report [format "  %-14s %10d %10d" $key [dict get $before $key] [dict get $after $key]]
}
foreach kind {added removed resized} {
    puts $report ""
    puts $report "Cells $kind"
    foreach name [lsort [dict get $changes $kind]] {
        puts $report "  $name"
    }
}
close $report
eco_write_list [flow_build_path eco.removed] [lsort [dict get $changes removed]]
puts "flow: after the ECO: $after, $antenna_count antenna nets, $drc_count router violations"
if {$drc_count > 0 || $antenna_count > 0} {
    error "flow: $drc_count router violations and $antenna_count antenna nets in the final layout"
}
