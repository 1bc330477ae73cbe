# ============================================================================
# config.tcl : spectrum_engine layout settings by stage
# ============================================================================
# Plain Tcl assignments only: outline.py and check_floorplan.py read this
# file through tclsh as well.

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
set design_top      spectrum_engine
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set rc_script       $platform_dir/setRC.tcl
set place_site      CoreSite

# Memory instances (wrapper name) and their macros
set macro_masters {
    u_overlap    RM_IHPSG13_2P_512x32_c2_bm_bist
    u_window     RM_IHPSG13_1P_512x16_c2_bm_bist
    u_bank_a0    RM_IHPSG13_1P_256x48_c2_bm_bist
    u_bank_a1    RM_IHPSG13_1P_256x48_c2_bm_bist
    u_bank_b0    RM_IHPSG13_1P_256x48_c2_bm_bist
    u_bank_b1    RM_IHPSG13_1P_256x48_c2_bm_bist
    u_acc_auto   RM_IHPSG13_1P_512x64_c2_bm_bist
    u_acc_cross  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set macro_child     u_macro

# Corners: cell library, then the macros' views of the same corner
set corner_names    {slow fast}
set corner_suffix(slow,cells)   slow_1p08V_125C
set corner_suffix(slow,macros)  slow_1p08V_125C
set corner_suffix(fast,cells)   fast_1p32V_m40C
set corner_suffix(fast,macros)  fast_1p32V_m55C

# Physical-only, tri-state and keeper cells, and the clock gates, which the
# netlist instantiates and the repairs must not add
set dont_use_cells {
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
}

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
set outline_utilization   0.54
set outline_aspect        1.40

# Die width and height fixed at RTL freeze from 54% utilization of the frozen
# netlist (53.9% measured by outline.py); removing the line sizes the outline
# from the netlist again
set outline_frozen_size   {2046.24 1462.86}
set notch_width_share     0.40
set notch_height_share    0.45

# Core margins: 21 sites and 3 rows, room for the pins on every edge
set core_margin_x         10.08
set core_margin_y         11.34

# Cell area (um2, scan flip-flops included) that stands in until a netlist
# exists: the specification's estimate of 0.58 to 0.64 mm2
set outline_estimate_cell_area 610000

# Plain flip-flops and the scan flip-flops that replace them
set scan_cell_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Floorplan: macros
# ----------------------------------------------------------------------------
# Every SRAM has its pins on the south edge of its outline. MX turns them
# north, R0 leaves them south, so that each pin edge faces its channel.
set macro_orientation {
    u_bank_a0    MX
    u_bank_a1    MX
    u_overlap    MX
    u_bank_b0    R0
    u_bank_b1    R0
    u_window     R0
    u_acc_cross  MX
    u_acc_auto   R0
}

# The west column's height beyond its four macros is shared between the
# butterfly channel (FFT and window multipliers, twiddle table), the centre
# band (separation, sequencer, host interface) and the spectrum channel (two
# 20x20 multipliers and the 64-bit adders), in proportion to their logic.
set butterfly_channel_share  0.35
set spectrum_channel_share   0.21

# Gap between neighbouring macros of the bank rows. Across the B row it is the
# passage of the separation unit's reads (two 48-bit words and their
# addresses, about 120 nets on Metal2 and Metal4) into the centre band.
set bank_passage          50.40

# Placement keep-out around each macro, wider on its pin edge for pin access
set macro_halo            10.08
set macro_pin_halo        20.16

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------
# Horizontal layer on vertical edges, vertical layer on horizontal edges
set pin_layer_vertical_edge    Metal3
set pin_layer_horizontal_edge  Metal4
set pin_depth             1.00
set pin_pitch_notch       4.80
set pin_pitch_west        3.36
set pin_corner_offset     9.60

# AHB group on the west edge, in um of a 1,500 um tall outline; scaled to the
# outline's height
set ahb_band_reference    {560.0 890.0 1500.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set power_net             VDD
set ground_net            VSS

# Metal1 rails follow the rows; TopMetal1 straps are the block's supply pins.
# The static drop arises in the rails and in the via stacks down to them, so
# the straps are set close: 37.92 um halves the drop of a 75.84 um pitch and
# leaves most of the 2% limit (21.6 mV) to the chip grid that feeds the
# straps. The stacks close about a fifth of the Metal2 and Metal4 tracks.
set rail_width            0.44
set strap_tm1_width       3.60
set strap_tm1_pitch       37.92
set strap_tm1_offset      18.00

# Metal5 straps over each SRAM join its Metal4 pins (VDD!, VDDARRAY!, VSS!)
# and rise to TopMetal1. Metal5 is the only signal layer across a macro, so
# the straps are kept narrow: 4 um of every 20.16 um.
set strap_m5_width        2.00
set strap_m5_pitch        20.16
set strap_m5_offset       5.04
set macro_power_pins      {VDD! VDDARRAY!}
set macro_ground_pins     {VSS!}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set routing_layers_signal Metal2-Metal5
set routing_layer_lowest  Metal1
set routing_layer_highest Metal5
set supply_layer_highest  TopMetal1

# Cells over the free core average about 36%; a higher target keeps each
# unit's logic together along its data flow
set place_density         0.60
set place_timing_driven   1

# Scan chains: chains 0 to 6 on clk_dsp, chain 7 on clk_fabric
set scan_chains {
    clk_dsp     {0 1 2 3 4 5 6}
    clk_fabric  {7}
}
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_reset_ports      {rst_dsp_n rst_fabric_n}
set scan_tree_buffer      sg13g2_buf_4
set scan_tree_fanout      8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The libraries' fanout limit of 8 holds on clock nets too, so clusters of
# sinks stay at 8
set cts_buffers           {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size      8
set cts_cluster_diameter  60

# Share of the constraints' clock slew limit that the tree aims at, at every
# pin at the slow corner. Without the edge repair of clock.tcl, shares of
# 0.65, 0.70 and 1.0 left inner nets at 0.100 to 0.114 ns (maximum RC, r10).
set cts_slew_share        0.75

# Hold into the SRAMs needs a margin beyond the fast corner's own
set hold_margin           0.10

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_path_count     10

# Worst path of each group in the placement report: the advance path from
# iq_valid, SRAM read data, multiplier products (the registers after the
# window, butterfly and spectrum multipliers) and the host bus
set report_groups {
    advance       {from_ports    {iq_valid}}
    sram_outputs  {from_macros   {*}}
    multipliers   {to_registers  {*product_*_q* *partial_*_q*}}
    ahb           {ports         {ahb_*}}
}

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# A faster grade of the same RTL keeps these settings and overrides some in a
# file of its own, which FLOW_GRADE_CONFIG names
if {[info exists ::env(FLOW_GRADE_CONFIG)] && $::env(FLOW_GRADE_CONFIG) ne ""} {
    source $::env(FLOW_GRADE_CONFIG)
}
