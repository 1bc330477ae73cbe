# ============================================================================
# config.tcl : fast grade settings over the block's own
# ============================================================================
# Plain Tcl assignments only, read after flow/spectrum_engine/config.tcl.

# ----------------------------------------------------------------------------
# Clock tree: balancing
# ----------------------------------------------------------------------------
# The tree edge repair spreads the clk_dsp registers over about 0.26 ns here
# (r22). A balancing step brings them within a window that leaves the rest
# of the 150 ps budget to routing and extraction.
set clock_balance_script  [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
set clock_balance_clock   clk_dsp
set clock_balance_window  0.10
set clock_balance_inside  0.02
set clock_balance_tolerance 0.015
set clock_balance_late_band 0.04
set clock_balance_rounds  12

# The last repair stage measures the spread again on an extraction at the
# sign-off's maximum RC (capacitance 1.12 times the rules'). Where it
# exceeds the limit, which leaves 20 ps of the budget to the sign-off's
# reading, it balances once more within the window.
set eco_balance_script    [file join [file dirname [file normalize [info script]]] eco_balance.tcl]
set eco_balance_cap_scale 1.12
set eco_balance_limit     0.13
set eco_balance_window    0.11
set eco_balance_rounds    2

# ----------------------------------------------------------------------------
# Clock tree: planned skew
# ----------------------------------------------------------------------------
# At 7.50 ns the SRAMs' read data reaches its registers too late on a
# balanced tree, while the paths into the macros have nanoseconds in hand.
# Each group's clock pins move to an earlier branch of the clk_dsp tree, by
# the skew that the specification's fast grade section derives for the
# group. Port B of the overlap buffer takes the stream's writes on the
# advance path and stays on the balanced tree, as do the FFT banks, whose
# reads keep about 0.5 ns in hand.
set clock_skew_script     [file join [file dirname [file normalize [info script]]] clock_skew.tcl]
set clock_skew_clock      clk_dsp
# The stage stops where a group's skew against its capture registers falls
# short of the plan by more than the first or exceeds it by the second
set clock_skew_shortfall  0.05
set clock_skew_excess     0.15
set clock_skew_groups {
    overlap_read       {macros {u_overlap}              pin A_CLK  early 0.40}
    window_read        {macros {u_window}               pin A_CLK  early 0.40}
    accumulator_reads  {macros {u_acc_auto u_acc_cross} pin A_CLK  early 0.30}
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_groups {
    advance       {from_ports    {iq_valid}}
    sram_outputs  {from_macros   {*}}
    sram_inputs   {to_macros     {*}}
    multipliers   {to_registers  {*product_*_q* *partial_*_q*}}
    ahb           {ports         {ahb_*}}
}
