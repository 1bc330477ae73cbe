# ============================================================================
# capture.sdc : fast grade, scan capture constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both clocks run at the shift mode's 40 ns, and common.sdc gives this mode
# the shift mode's uncertainties, derates and crossing bounds unchanged.
set clk_dsp_period    40.0
set clk_fabric_period 40.0

# Crossings keep one functional clk_dsp period of this grade
set crossing_bound    7.50

# Capture: every flip-flop takes its data pin and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Capture: both resets drive their domains directly, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Sample stream and interrupt
# ----------------------------------------------------------------------------
# The test cycle changes every input 10 ns after a clock edge, later than the
# stream's functional 3.4 ns, so the capture paths from these inputs are
# timed from there
set_input_delay {*}$dsp_edge -max 10.0 $iq_inputs
set_input_delay {*}$dsp_edge -min  0.0 $iq_inputs

# Outputs settle 10 ns before the next edge, as the host port's do, so that
# the strobe 2 ns before that edge leaves 8 ns for the chip's pads
set_output_delay {*}$dsp_edge    -max 10.0 [get_ports iq_ready]
set_output_delay {*}$dsp_edge    -min  0.0 [get_ports iq_ready]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports irq]
set_output_delay {*}$fabric_edge -min  0.0 [get_ports irq]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_in reaches only scan data pins, which scan_en = 0 deselects, so it is
# held at 0 for timing in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# The first unload cycle strobes the captured value of each chain's last
# flip-flop, as every shift cycle does. Chains 0 to 6 on clk_dsp, chain 7 on
# clk_fabric.
set dsp_chain_ends    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_chain_ends [get_ports {scan_out[7]}]
set_output_delay {*}$dsp_edge    -max 10.0 $dsp_chain_ends
set_output_delay {*}$dsp_edge    -min  0.0 $dsp_chain_ends
set_output_delay {*}$fabric_edge -max 10.0 $fabric_chain_ends
set_output_delay {*}$fabric_edge -min  0.0 $fabric_chain_ends
