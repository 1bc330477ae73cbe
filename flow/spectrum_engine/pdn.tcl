# ============================================================================
# pdn.tcl : core rails, TopMetal1 straps and macro grids
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

flow_open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net $power_net  -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
foreach pin $macro_power_pins {
    add_global_connection -net $power_net -pin_pattern "^$pin\$"
}
foreach pin $macro_ground_pins {
    add_global_connection -net $ground_net -pin_pattern "^$pin\$"
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. The notch's routing
# obstruction cuts them at its edges.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Metal5 straps across the SRAMs' upright Metal4 supply pins, joined up to
# the TopMetal1 straps above
define_pdn_grid -name sram -macro -cells [flow_macro_masters] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo] -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

flow_save_stage 2_pdn
