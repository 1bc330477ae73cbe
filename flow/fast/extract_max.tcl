# ============================================================================
# extract_max.tcl : maximum-RC extraction of a layout for the clock balance
# ============================================================================
# Run by OpenROAD on the DEF that the last repair stage writes. The router's
# own extraction reads the clk_dsp register spread about 45 ps narrower than
# the sign-off's (r30), which extracts with OpenROAD from the same rules and
# scales the capacitance by 1.12 for maximum RC.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

flow_read_lefs
read_def $::env(BALANCE_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor $eco_balance_cap_scale -gndc_factor $eco_balance_cap_scale
write_spef $::env(BALANCE_SPEF)
