# ============================================================================
# config.tcl : compact derivative settings over the low-power level
# ============================================================================
# Plain Tcl assignments only, read after flow/spectrum_engine/config.tcl.
# The level keeps the low-power level's clock, split-gate and balance
# settings, without power recovery, and has an outline, macros and pins of its own
# (Spectrum Engine Specification, section 15).

source [file join [file dirname [file dirname [file normalize [info script]]]] lp config.tcl]

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
# A rectangle at 70% utilization of cells and macros, 1.4:1 so that the two
# accumulators stand side by side on the south edge. The size is frozen from
# the release 1.3 netlist (70.06% measured by outline.py).
set outline_utilization      0.70
set outline_aspect           1.40
set outline_frozen_size      {1636.32 1168.02}
set notch_width_share        0.0
set notch_height_share       0.0
set outline_widest_row       {u_acc_cross u_acc_auto}
set outline_widest_row_gaps  20.16

# ----------------------------------------------------------------------------
# Floorplan: macros
# ----------------------------------------------------------------------------
# Four rows flush with the core's east edge: accumulators on the south edge,
# the bank pairs facing each other across the butterfly channel, the overlap
# buffer and the window table facing the north band
set macro_orientation {
    u_acc_cross  MX
    u_acc_auto   MX
    u_bank_b0    MX
    u_bank_b1    MX
    u_bank_a0    R0
    u_bank_a1    R0
    u_window     MX
    u_overlap    MX
}

# Band heights between macro edges. The macros block Metal1 to Metal4 and
# the supply straps over them take Metal5 in x, so no wire crosses a bank
# row upright: a net between the spectrum channel and the butterfly
# channel runs through the passage between the banks or the west column.
# With the memory test's collars on the butterfly channel's edges, FFT
# logic spilled into the spectrum channel under u_bank_b1, and nets between
# its parts ran up to 0.62 pF round the bank: the FFT multipliers missed by
# 1.38 ns after global routing at 105/225 um, and at 105/245 um the
# crosstalk stage's setup repair went on leaving such nets (-0.23 to
# -0.29 ns over five rounds). At 85/265 um the spectrum channel holds the
# accumulator logic and no FFT register (900 cells under u_bank_b1 against
# 1,249 at 95/255 um), and the multipliers kept +0.43 to +0.49 ns after
# global routing. The north band and the outline are unchanged.
set spectrum_channel      85.0
set butterfly_channel     265.0

# The pins stay where release 1.6's bands put them (the channels of 105 and
# 225 um give their places; flow/compact/floorplan.tcl).
set pin_spectrum_channel  105.0
set pin_butterfly_channel 225.0
set overlap_window_gap    20.16

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------
set pin_pitch_north       4.80

# ----------------------------------------------------------------------------
# Clock tree: leaf buffers
# ----------------------------------------------------------------------------
# On the placement of run r42 the tree builder drove 322 of the 573 sink
# clusters with sg13g2_buf_8 at 46 ps of slew on average against its aim of
# 82.5 ps, where the L drives 140 of 592, though the leaf nets here are
# shorter. After the edge repair each leaf buffer takes the smaller size
# that keeps its registers within the aim, and the register balance
# follows (flow/compact/clock_leaves.tcl). On that placement 341 buffers
# became smaller and the sign-off's clock network fell from 4.847 to
# 4.356 mW.
set compact_balance_script $clock_balance_script
set clock_balance_script   [file join [file dirname [file normalize [info script]]] clock_leaves.tcl]

# With the smaller leaves, the low-power level's power recovery kept its
# result on this outline, where before it took it back: 0.06 mW of other
# logic for 0.26 ns of routed setup slack (+0.442 to +0.184 ns at the slow
# corner), which the crosstalk bound of setup needs. The level recovers no
# power.
unset power_recovery_percent power_recovery_setup_margin
unset eco_power_recovery_percent eco_power_recovery_setup_margin

# ----------------------------------------------------------------------------
# Clock tree stage: test enables
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so no repair sees its nets.
# The first layout left one inverter of the scan enable's tree driving the
# window unit's multiply gate and its copy, 890 um apart, at 1.40 ns of slew
# in the sign-off (limit 1.0 ns). The clock stage repairs these nets with
# the case analysis taken off. test_mode stays held: its nets passed the
# sign-off, and a trial that repaired them too lost 0.46 ns on the
# multipliers after the tree.
set cts_repair_test_enables {scan_en}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Cells fill about 66% of the free rows after the repairs; the target sits
# above that mean so that each unit stays together
set place_density         0.80

# The collars' strips are sized at 70% fill here, against 82% on the
# low-power level: at 82% the first placement's repairs took the
# u_acc_cross collars' cells to 136% of their two-row strip, and the
# incremental placement stopped (GPL-0301).
set memory_test_fill      0.70

# ----------------------------------------------------------------------------
# Crosstalk stage
# ----------------------------------------------------------------------------
# A resized driver's net is routed anew, since its pins move. In a trial a
# scan_en tree net passed round 3 with 0.3 fF of coupling; another net's
# new route then took 50 fF beside it, its driver went from sg13g2_buf_2 to
# sg13g2_buf_16, and its own new route took 96 fF, 0.29 V over the margin
# after round 5. Each resized net is also given the stage's double spacing.
set xtalk_space_resized   1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The memory test controller's command nets run from the west end of the
# overlap row to the BIST pins of all nine ports, through the 10 um gap
# between bank row A and the overlap row and the passage between the bank
# pairs. There global routing left 19 horizontal edges over capacity by one
# to four tracks (capacities 24 to 30) with a tenth of Metal3 and Metal5
# kept back, while those layers are 35% and 30% used over the die. The
# rectangle routes them at full capacity, as every level does Metal2 and
# Metal4.
set route_layer_adjustments {Metal3 0.0 Metal5 0.0}
