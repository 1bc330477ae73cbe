# ============================================================================
# common.sdc : clocks, ports and exceptions shared by both modes
# ============================================================================
# The mode file sets clk_dsp_period, clk_fabric_period and the case analysis
# before it sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_dsp    -period $clk_dsp_period    [get_ports clk_dsp]
create_clock -name clk_fabric -period $clk_fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsp]
set_clock_uncertainty -setup 0.60 [get_clocks clk_fabric]
set_clock_uncertainty -hold  0.05 [get_clocks clk_fabric]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port environment and design rules
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# Clock paths, every pin of both trees: the specification's clock slew limit
# (Clocks section), from the slews at which the registers, clock gates and
# SRAMs are characterized and the share of the skew budget that slew may take
set clock_slew_limit 0.11
set_max_transition -clock_path $clock_slew_limit [get_clocks clk_dsp]
set_max_transition -clock_path $clock_slew_limit [get_clocks clk_fabric]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set dsp_edge    [at_mean_arrival clk_dsp]
set fabric_edge [at_mean_arrival clk_fabric]

# Sample stream
set iq_inputs [get_ports {iq_valid iq_data[*]}]
set_input_delay  {*}$dsp_edge -max 3.4 $iq_inputs
set_input_delay  {*}$dsp_edge -min 0.0 $iq_inputs
set_output_delay {*}$dsp_edge -max 3.4 [get_ports iq_ready]
set_output_delay {*}$dsp_edge -min 0.0 [get_ports iq_ready]

# Host bus
set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_edge -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric_edge -min  0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min  0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$fabric_edge -max 9.0 [get_ports irq]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports irq]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Every signal between the two clocks enters a synchronizer or is a field that
# a four-phase handshake holds stable until it is sampled. One clk_dsp period
# of wire and logic keeps a field settled before its synchronized request.
# A grade's mode file sets its own period here before it sources this file.
if {![info exists crossing_bound]} {
    set crossing_bound 8.51
}

# clk_dsp to clk_fabric: done event, busy, dsp alive, Gray count, read data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_dsp] -to [get_clocks clk_fabric]
# The fabric side samples these only through its synchronizers, so no hold check applies
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_fabric]

# clk_fabric to clk_dsp: start and memory requests, hold, held fields
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_fabric] -to [get_clocks clk_dsp]
# The dsp side samples these only through its synchronizers, so no hold check applies
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_dsp]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# The reset ports change at any time. A zero input delay only starts their
# paths on the clock of their domain. The bound below sets the requirement.
set_input_delay {*}$dsp_edge    0.0 [get_ports rst_dsp_n]
set_input_delay {*}$fabric_edge 0.0 [get_ports rst_fabric_n]

# rst_dsp_n reaches its domain through the reset synchronizer (directly in
# test mode), so its wire and buffer tree are bounded to one period
set_max_delay -ignore_clock_latency $clk_dsp_period -from [get_ports rst_dsp_n]
# An asynchronous reset port has no hold relation to clk_dsp
set_false_path -hold -from [get_ports rst_dsp_n]

# rst_fabric_n likewise, bounded to one clk_fabric period
set_max_delay -ignore_clock_latency $clk_fabric_period -from [get_ports rst_fabric_n]
# An asynchronous reset port has no hold relation to clk_fabric
set_false_path -hold -from [get_ports rst_fabric_n]
