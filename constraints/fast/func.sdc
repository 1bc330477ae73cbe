# ============================================================================
# func.sdc : fast grade, functional-mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set clk_dsp_period    7.50
set clk_fabric_period 20.0

# Crossings keep one clk_dsp period of this grade
set crossing_bound    7.50

# Functional mode: every flip-flop takes its data pin and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in reaches only scan data pins, which scan_en = 0 deselects, so it is
# held at 0 for timing in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# Nothing samples scan_out in this mode. Each output keeps the stream ports'
# 3.4 ns budget against its chain's clock (chains 0 to 6 on clk_dsp, chain 7
# on clk_fabric), which the last flip-flop of a chain meets with ease.
set dsp_chain_ends    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_chain_ends [get_ports {scan_out[7]}]
set_output_delay {*}$dsp_edge    -max 3.4 $dsp_chain_ends
set_output_delay {*}$dsp_edge    -min 0.0 $dsp_chain_ends
set_output_delay {*}$fabric_edge -max 3.4 $fabric_chain_ends
set_output_delay {*}$fabric_edge -min 0.0 $fabric_chain_ends
