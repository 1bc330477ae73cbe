# ============================================================================
# finish.tcl : fill cells, final database, DEF, netlist and parasitics
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

# The last repair stage, or the crosstalk repairs where a level runs them
flow_open_stage $::env(FLOW_FINISH_FROM)
set ::clock_tree_built 1
flow_read_constraints

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# A level's fences (the memory test's) bound its placement only, and the
# final database keeps none: the sign-off's placement check flagged 291 of
# the low-power level's fenced cells, which lie inside their fences' boxes.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break Metal1 spacing (M1.b)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The fill cells carry only the rails; the check shows that they left the
# routing clean
set drc_count [flow_check_routes 6_final]
set antenna_count [check_antennas -report_file [flow_build_path 6_final.antenna.rpt]]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
flow_save_stage 6_final
write_def [flow_build_path final.def]
write_verilog -remove_cells $fill_cells [flow_build_path final.v]
write_verilog -include_pwr_gnd -remove_cells $fill_cells [flow_build_path final.pg.v]

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the saved results
flow_extract final

set summary [flow_report_timing [flow_build_path 6_final.timing.rpt] slow]
lappend summary [format "%-14s %9.3f ns" "hold (fast)" [worst_slack -min -corner fast]]
lappend summary [format "%-14s %9d" "antenna nets" $antenna_count]
lappend summary [format "%-14s %9d" "router DRC" $drc_count]
set summary [concat $summary [flow_report_clock_arrivals [flow_build_path 6_final.clock.rpt]]]
report_clock_skew >> [flow_build_path 6_final.clock.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [flow_build_path 6_final.limits.rpt]

# Cell area and utilization without fill cells
set cell_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master getName] in $fill_cells} {
        continue
    }
    set cell_area [expr {$cell_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    incr cell_count
}
lappend summary [format "%-14s %9d" "cells" $cell_count]
lappend summary [format "%-14s %9.0f um2" "cell area" $cell_area]

set report [open [flow_build_path 6_final.summary.rpt] w]
puts $report "Final layout: setup at the slow corner, hold at the fast corner, functional mode"
foreach line $summary {
    puts $report $line
    puts "flow: $line"
}
close $report
if {$drc_count > 0 || $antenna_count > 0} {
    error "flow: $drc_count router violations and $antenna_count antenna nets in the final layout"
}
