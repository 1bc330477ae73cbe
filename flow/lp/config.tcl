# ============================================================================
# config.tcl : low-power level settings over the block's own
# ============================================================================
# Plain Tcl assignments only, read after flow/spectrum_engine/config.tcl.
# The trials behind each setting are the low-power level's layout trials on
# the release 1.1 RTL and on the release 1.3 RTL (sign-off power of each
# trial's final layout, with the project's clock slew and register skew
# checks); flow/lp/ and flow/fast/ hold the scripts that they name.

set lp_flow_dir   [file dirname [file normalize [info script]]]
set fast_flow_dir [file join [file dirname $lp_flow_dir] fast]

# ----------------------------------------------------------------------------
# Clock tree: sink clusters
# ----------------------------------------------------------------------------
# Clusters up to 100 um across fill nearer the fanout limit of 8 than the
# block's 60 um. On the release 1.1 RTL the tree fell from 922 to 745
# buffers (leaves 688 to 553) and the clock network from 5.28 to 5.08 mW.
# On the release 1.3 RTL, with every other setting below, the tree fell
# from 1,065 to 916 buffers and the workload power from 38.33 to 37.78 mW,
# most of it because the register balance then needed fewer changes.
set cts_cluster_diameter  100

# ----------------------------------------------------------------------------
# Clock tree: clock gates
# ----------------------------------------------------------------------------
# Placement leaves each clock gate beside the logic of its enable, 100 to
# 130 um from the middle of its registers on average and often outside
# their span, which made the gated registers the earliest of the tree: on
# the release 1.3 RTL the balance below then left clk_dsp 0.212 ns apart at
# sign-off, and 0.115 ns with the gates moved. Each gate is moved to the
# middle of its registers before the trees are built. The move alone cost
# about 0.2 mW of clock power in the trials.
set cts_centre_gates      1

# A gate whose registers lie in two groups more than 220 um apart gets a
# copy for the further group. In a trial the separation unit's direct word
# gate had 11 of its 48 registers on the far side of an FFT bank, and the
# first net of its tree crossed the macro on Metal5 at 0.116 ns of clock
# slew at maximum RC, over the 0.110 ns limit, with no buffer left to grow;
# its groups lie 224 um apart. At 150 um, 37 gates split and the clock
# network rose from 4.43 to 4.80 mW. The gates of the phase pipelines stay
# whole, so that the advance enable keeps its loads. The split follows the
# first global placement, so that the copies join the scan enable tree,
# whose nets a split at the clock stage loaded over the slew limit.
set place_gate_cells           {sg13g2_lgcp_1 sg13g2_slgcp_1}
set place_split_gates_distance 220
set place_split_gates_except   {u_sample_input.*}

# The tree builder places the first buffer of a gated tree at the middle of
# its branches, up to 40 um from the gate in a trial, and the gate, which
# has one size, then drove that wire at 0.10 ns of slew on the routed
# extraction. Each gate moves beside the buffer that it drives.
set cts_gates_beside_roots   1
set cts_gate_cells        {sg13g2_lgcp_1 sg13g2_slgcp_1}

# ----------------------------------------------------------------------------
# Clock tree: slew aim
# ----------------------------------------------------------------------------
# With the memory test the gated trees of the spectrum accumulator and the
# FFT banks run round more macros, and their routed inner nets read 0.093
# to 0.105 ns on the router's extraction where the tree aimed at 0.0825 ns
# (0.75 of the limit), above the last repair stage's guard of 0.0935 ns.
# With the whole tree aimed at 0.68 of the limit (run r52), 286 leaf
# buffers took sg13g2_buf_8 against 151 on release 1.6, and the leaves drew
# 2.72 mW against 2.26. Only the inner nets, which drive other tree cells,
# are held to 0.68 of the limit; the leaves aim at 0.80, where the routed
# edge repair of the last stage resized 5 buffers in a trial and the clock
# network fell from 4.66 to 3.96 mW (tree and balance buffers).
set cts_slew_share        0.80
set cts_inner_slew_share  0.68

# ----------------------------------------------------------------------------
# Global route: slew repair
# ----------------------------------------------------------------------------
# The controller's command nets to the BIST pins of all nine ports cross
# the die round the macros; after detailed routing 31 (low-power level) and
# 163 (compact derivative) pins were over their slew limit, and on the
# rectangle the last repair stage could then place its buffers only up to
# 105 um from where they were needed. Slews are repaired on the global
# routes, before the detailed route.
set route_repair_design   1

# ----------------------------------------------------------------------------
# Last repair stage: test enables
# ----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so no repair saw its nets,
# and with the memory test the sign-off found 22 scan-enable pins of clock
# gates over the 1 ns slew limit (up to 1.48 ns at the separation unit's
# direct-word gate and its copy). The last repair stage repairs these nets
# with the case analysis taken off, as the compact derivative's clock stage
# does.
set eco_repair_test_enables {scan_en test_mode}

# The repair reads the test enables' nets on the sign-off's kind of
# extraction at maximum RC (flow/fast/extract_max.tcl) at the slow corner:
# the router's extraction read a test_mode net to the reset bypass
# multiplexers at 0.70 ns, where the sign-off read 1.34 ns, over the 1 ns
# limit.
set eco_repair_test_enables_max_rc 1

# ----------------------------------------------------------------------------
# Crosstalk stage: slews
# ----------------------------------------------------------------------------
# The crosstalk stage's setup repair left a new buffer's net at 1.001 ns of
# slew at the sign-off in a trial; after its rounds, slews are repaired on
# the sign-off's kind of extraction to within 10% of each limit
# (flow/spectrum_engine/xtalk.tcl).
set xtalk_slew_margin     10

# ----------------------------------------------------------------------------
# Clock tree: macro test clocks
# ----------------------------------------------------------------------------
# The memory test reads and writes through each macro's BIST port, whose
# clock pin shares the functional clock's net in the RTL; the macro's
# multiplexer switches between the two, and the Liberty times a BIST read
# from A_CLK. The tree builder put them on different leaves at 5 of the 9
# ports on each level, so each test clock pin joins its functional clock
# pin's leaf.
set cts_macro_clock_pairs {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}

# ----------------------------------------------------------------------------
# Clock tree: register balance
# ----------------------------------------------------------------------------
# The tree builder leaves the clk_dsp registers 0.17 to 0.21 ns apart at
# sign-off, over the 150 ps budget, so the fast grade's balancing steps run
# here too, with its window and limits: after the tree edge repair on
# placement estimates, and in the last repair stage on an extraction at the
# sign-off's maximum RC. Growing the drivers of the late branches, as the
# fast grade does first, took 48 leaf buffers from sg13g2_buf_4 to
# sg13g2_buf_8 in one trial and the clock network to 5.25 mW, so here the
# late band is empty and only early branches get a buffer in front. The
# window leaves 40 ps of the budget to routing and the sign-off's reading,
# and the last stage balances again above 0.135 ns.
set clock_balance_script     [file join $fast_flow_dir clock_balance.tcl]
set clock_balance_clock      clk_dsp
set clock_balance_window     0.11
set clock_balance_inside     0.02
set clock_balance_tolerance  0.015
set clock_balance_late_band  0.0
set clock_balance_rounds     12
set eco_balance_cap_scale    1.12
set eco_balance_limit        0.135
set eco_balance_window       0.12
set eco_balance_rounds       2

# A buffer put in front of an early branch drives that branch's root alone,
# and each size then gives about the same delay: in a trial of the
# release 1.7 netlist the balance chose sg13g2_buf_8 for 150 of 264 such
# buffers, at 4.3 uW each against 0.85 uW for sg13g2_buf_2, 1.05 mW of the
# clock network in all. The smallest size whose earliest register lands
# within 20 ps of the best size's is taken: on the r51 layout's settings the
# workload power fell from 39.10 to 38.71 mW.
set clock_balance_size_tolerance 0.02

# The tree builder leaves some inner nets above its slew aim (0.089 ns
# against 0.075 ns before the root of 28 early registers on the release 1.7
# netlist), where no buffer in front keeps within the aim, and the balance
# then left that whole branch early. The branches below such a root are
# tried on their own in the next round.
set clock_balance_descend    1

# The edge repair at the end of the pass gave smaller sizes to the loads of
# a largest buffer whose net read 0.083 ns, over the aim of 0.075 ns and
# within the limit of 0.110 ns, and moved their branch 52 ps late, past the
# latest register. At the end of the pass the edge repair only grows
# buffers; the last repair stage repairs the edges on the routed wires.
# With the two settings above the pass took the spread from 0.205 to
# 0.133 ns at the clock stage (0.245 ns before).
set clock_balance_keep_loads 1
set clock_skew_groups        {}

# ----------------------------------------------------------------------------
# Clock tree: edges on the routed wires
# ----------------------------------------------------------------------------
# The last repair stage repairs the tree's edges on the router's extraction
# to 80% of the clock slew limit (0.088 ns), meant to keep the stage's own
# 15% guard and the clock slew check at maximum RC, then runs the balance.
# The gate split and the gates beside their first buffers above leave it
# nothing to grow on the release 1.3 RTL.
set eco_balance_script       [file join $lp_flow_dir eco_clock.tcl]
set eco_skew_script          [file join $fast_flow_dir eco_balance.tcl]
set eco_clock_slew_share     0.80

# The balance on the routed wires holds the buffers that it puts in front
# to the same aim, not to the clock stage's 0.075 ns: the routed nets
# before some early leaves read 0.080 ns, and no size passed there, which
# left the FFT difference registers 0.19 ns before the latest at maximum RC.
# At 0.80 one round took the spread from 0.237 to 0.125 ns.
set eco_balance_slew_share   0.80

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------
# After setup repair at the clock stage, cells on every path with slack in
# hand are sized down while each path keeps 0.2 ns of setup for the wires
# to come; hold repair follows. The saving is small: other logic fell from
# 6.668 to 6.562 mW on the release 1.3 RTL (6.585 to 6.545 on release 1.1's),
# and the routed setup slack from 0.958 to 0.637 ns at the slow corner.
set power_recovery_percent       100
set power_recovery_setup_margin  0.2

# The setup repair at the clock stage sizes cells on every path, met or not
# (on the release 1.7 netlist 2,475 up, from +0.057 to +0.820 ns with no
# path failing), and the recovery above keeps 0.2 ns on placement
# estimates, so the routed layout kept +0.54 ns at the slow corner. The last
# repair stage recovers power once more on the routed wires with the same
# margin: 1,448 cells down and 49 up in a trial, setup +0.139 -> +0.247 ns
# on the router's extraction after the repairs that followed.
set eco_power_recovery_percent       100
set eco_power_recovery_setup_margin  0.2

# ----------------------------------------------------------------------------
# Floorplan: memory test
# ----------------------------------------------------------------------------
# Each SRAM's collars (wrapper, then each collar with its macro port) stand
# in one fence along the macro's pin edge, where their BIST pins and read
# data are; the controller's fence stands where its wires to the collars
# are shortest (flow/lib/memory_test.tcl). The fences are exclusive, so
# each is sized for its cells at the fill below, and the capture registers
# of the functional reads move out by its depth. At a fill of 0.45 the bank
# strips took 34 um on each side of the butterfly channel, and the FFT
# multipliers fell from +0.602 to +0.014 ns at placement. At 0.62 (7 rows)
# the multipliers moved into the centre band, across bank row B from their
# operand registers, and missed by 0.086 ns after global routing. The
# fences keep their cells' share within a point or two through the clock
# stage and global routing (hold buffers join no fence), so they are
# filled near the strips' 5 rows.
set memory_test_controller u_memory_test
set memory_test_collars {
    u_overlap    {u_collar_a A u_collar_b B}
    u_window     {u_collar A}
    u_bank_a0    {u_collar A}
    u_bank_a1    {u_collar A}
    u_bank_b0    {u_collar A}
    u_bank_b1    {u_collar A}
    u_acc_auto   {u_collar A}
    u_acc_cross  {u_collar A}
}
set memory_test_fill      0.82
set memory_test_grid_step 10.0
