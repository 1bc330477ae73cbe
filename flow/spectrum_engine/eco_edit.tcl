# ============================================================================
# eco_edit.tcl : functional patch, sweep and placement on the release layout
# ============================================================================
# The release database (ECO_START) takes the patch of eco_patch.py
# (ECO_PATCH); dead cells are swept, new cells placed beside their pins and
# legalized with every start cell locked. Writes eco_1_edit.odb, the list of
# nets whose pins changed, and the start's cells and timing.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source $flow_dir/spectrum_engine/eco_procs.tcl

eco_open $::env(ECO_START)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Timing of the release layout on its own extraction, the cells and the pins
# of every net
flow_extract eco_0_start
set start_timing [eco_timing]
eco_write_dict [flow_build_path eco_0_start.timing] $start_timing
puts "flow: start timing $start_timing"

remove_fillers
eco_write_cells [flow_build_path eco_0_start.cells]
set pins_before [eco_net_pins]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
source $::env(ECO_PATCH)
puts "flow: patch made [llength $::eco_new_insts] cells and [llength $::eco_new_flops] flip-flops"

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
set swept [eco_sweep]
set start_cells [eco_read_cells [flow_build_path eco_0_start.cells]]
set swept_start [lsort [lmap name $swept {expr {[dict exists $start_cells $name] ? $name : [continue]}}]]
eco_write_list [flow_build_path eco_1_edit.swept] $swept_start
puts "flow: [llength $swept] dead cells swept, [llength $swept_start] of them start cells"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set new_cells [lmap name $::eco_new_insts {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
eco_place_new $new_cells
eco_attach_flops
eco_report_chains
eco_legalize [flow_build_path eco_0_start.cells]
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set changed [eco_changed_nets $pins_before]
eco_write_list [flow_build_path eco_1_edit.nets] $changed
set changes [eco_cell_changes [flow_build_path eco_0_start.cells]]
foreach kind {added removed resized moved} {
    puts "flow: cells $kind: [llength [dict get $changes $kind]]"
}
if {[llength [dict get $changes moved]] > 0} {
    error "flow: start cells moved: [join [lrange [dict get $changes moved] 0 9] {, }]"
}
puts "flow: [llength $changed] nets with changed pins"
flow_save_stage eco_1_edit
