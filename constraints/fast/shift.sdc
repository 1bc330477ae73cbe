# ============================================================================
# shift.sdc : fast grade, scan shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set clk_dsp_period    40.0
set clk_fabric_period 40.0

# Crossings keep one functional clk_dsp period of this grade
set crossing_bound    7.50

# Scan shift: every flip-flop takes its scan data pin and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Scan shift: both resets drive their domains directly, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 6 shift on clk_dsp, chain 7 on clk_fabric.
set dsp_chains    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fabric_chains [get_ports {scan_in[7]}]
set_input_delay {*}$dsp_edge    -max 10.0 $dsp_chains
set_input_delay {*}$dsp_edge    -min  0.0 $dsp_chains
set_input_delay {*}$fabric_edge -max 10.0 $fabric_chains
set_input_delay {*}$fabric_edge -min  0.0 $fabric_chains

set dsp_chain_ends    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_chain_ends [get_ports {scan_out[7]}]
set_output_delay {*}$dsp_edge    -max 10.0 $dsp_chain_ends
set_output_delay {*}$dsp_edge    -min  0.0 $dsp_chain_ends
set_output_delay {*}$fabric_edge -max 10.0 $fabric_chain_ends
set_output_delay {*}$fabric_edge -min  0.0 $fabric_chain_ends
