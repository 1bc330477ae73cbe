# ============================================================================
# eco_route.tcl : incremental route of the nets that the patch changed
# ============================================================================
# Only the nets listed by the edit stage lose their wires and are routed
# anew, globally and in detail; all other wires stay. Writes eco_2_route.odb.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source $flow_dir/spectrum_engine/eco_procs.tcl

eco_open [flow_build_path eco_1_edit.odb]
eco_routing_settings

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set changed [eco_read_list [flow_build_path eco_1_edit.nets]]
global_route -start_incremental
set released [eco_release_nets $changed]
global_route -end_incremental
puts "flow: $released nets changed by the patch are routed anew"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set drc_count [eco_detailed_route [flow_build_path eco_2_route.drc.rpt]]
set antenna_count [check_antennas -report_file [flow_build_path eco_2_route.antenna.rpt]]
global_connect
eco_write_list [flow_build_path eco_2_route.nets] $changed
flow_save_stage eco_2_route
puts "flow: after the route, $drc_count router violations, $antenna_count antenna nets"
if {$drc_count > 0} {
    error "flow: $drc_count router violations after the incremental route"
}
