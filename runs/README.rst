..
   ============================================================================
   README.rst : table of the implementation runs
   ============================================================================

====
Runs
====

Every run that decided something is listed below, with a short record of its
own in this folder. Timing is setup at the slow corner (1.08 V, 125 C) in the
functional mode, with 5% OCV and 250 ps uncertainty on ``clk_dsp``. Before the
clock tree the clocks are ideal and the wires are placement estimates. Area is
the standard-cell area without the 0.78 mm2 of the eight SRAMs.

1. Run table
============

The table gives the stage that each run reached and its figures. A dash marks
a figure that the stage does not produce. The number r11 was not given to a run.

====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============
Run   Commit      Stage reached                WNS (ns)    TNS (ns)  Hold (ns)  Overflow  Router DRC  Area (um2)
====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============
r01   636e3a1     synthesis, 14 iterations     +0.172 [1]  -         -          -         -           442,871
r02   636e3a1     global placement, 14 it.     +0.820      0.000     -          -         -           530,000 [2]
r03   de61968     synthesis, 16 iterations     +0.188 [1]  -         -          -         -           450,365
r04   ad6c8bb     global placement, 16 it.     +1.021      0.000     -          -         -           529,888
r05   0516bde     GDS, full sign-off PASS      +1.028 [3]  0.000     +0.079     0         0           582,987
r06   62386e3     synthesis, guard bits, 14    +0.112 [1]  -         -          -         -           459,860
r07   62386e3     synthesis, guard bits, 15    +0.090 [1]  -         -          -         -           470,031
r08   62386e3     synthesis, guard bits, 16    +0.216 [1]  -         -          -         -           480,979
r09   fdb123a     GDS, cell Liberty 0.1.3      +0.943 [4]  0.000     +0.075     0         0           582,845
r10   2648e37     GDS, clock-path slew limit   +0.801 [4]  0.000     +0.109     0         0           583,981
r12   90a85ee     IR analyses, r05 layout      -           -         -          -         -           -
r13   1c7307f     bench, long segment count    -           -         -          -         -           -
r14   8d0378a     views read back, r05 layout  +1.028 [5]  0.000     +0.079     -         -           -
r15   28d6080     density of the r05 GDS       -           -         -          -         -           -
r16   88eeb47     GDS, full sign-off PASS      +0.928 [3]  0.000     +0.099     0         0           599,674
r17   7b9fd78     GDS, release sign-off PASS   +0.928 [3]  0.000     +0.099     0         0           599,674
r18   a9904da     ECO of release 1.1, PASS     +0.928 [3]  0.000     +0.100     0         0           599,884 [6]
r19   de1ffcf     GDS, release 1.1 sign-off    +0.928 [3]  0.000     +0.100     0         0           599,884 [6]
r20   fa11d9d     r19 layout timed at 7.50 ns  -0.067 [7]  -0.489    +0.130     -         -           599,884
r21   - [8]       fast grade, detailed route   +0.177      0.000     +0.024     0         0           -
r22   9aed2d5     fast grade GDS, sign-off     +0.257 [3]  0.000     +0.103     0         0           593,920
r23   6d9cc04     fast grade GDS, PASS         +0.253 [3]  0.000     +0.104     0         0           593,677
r24   c6a24d6     fast grade GDS, PASS         +0.262 [3]  0.000     +0.109     0         0           593,871
r25   4a0504f     GDS, release 1.2 sign-off    +0.262 [3]  0.000     +0.109     0         0           593,871
r26   - [9]       fast grade, repair stopped   +0.170 [9]  0.000     +0.014     0         0           -
r27   00e4aba     bench, mutant 31, schedule   -           -         -          -         -           -
r28   db9eb0d     bench, overlap buffer order  -           -         -          -         -           -
r29   6320257     bench, orphaned-run bound    -           -         -          -         -           -
r30   4dc2ac8     fast grade GDS, PASS         +0.307 [3]  0.000     +0.098     0         0           598,075
r31   bd20b47     GDS, release 1.2.1 sign-off  +0.307 [3]  0.000     +0.098     0         0           598,075 [10]
r32   50e49c5     proof, overlap buffer order  -           -         -          -         -           -
r33   c0f9a45     power of release 1.1         -           -         -          -         -           -
r34   915c342     lockstep check, open shares  -           -         -          -         -           -
r35   61ced2e     covers of the overlap proof  -           -         -          -         -           -
r36   aa00692     proofs, low-power gates      -           -         -          -         -           -
r37   4cdcead     low-power level GDS, PASS    +0.515 [3]  0.000     +0.071     0         0           599,639
r38   0e6299d     GDS, release 1.3 sign-off    +0.515 [3]  0.000     +0.071     0         0           599,639
r39   9b503f3     equivalence, copies merged   -           -         -          -         -           -
r40   a90ca4f     compact trials, routed       +0.687      0.000     +0.081     0         0           -
r41   2bc0748     compact GDS, sign-off PASS   +0.442 [3]  0.000     +0.086     0         0           608,169
r42   45e5a8e     GDS, release 1.4 sign-off    +0.442 [3]  0.000     +0.086     0         0           608,169
r43   cb8a9e1     EM and crosstalk of r42      -           -         -          -         -           -
r44   2e13caa     compact clock leaves trial   +0.184 [3]  0.000     +0.090     0         0           597,903
r45   2f9026d     crosstalk repairs, PASS      +0.290 [3]  0.000     +0.065     0         0           602,802 [11]
r46   2f9026d     GDS, release 1.5 sign-off    +0.290 [3]  0.000     +0.065     0         0           602,802 [11]
r47   a30329b     capture mode on r46 layouts  -           -         -          -         -           -
r48   658a8ef     stuck-at patterns of r46     -           -         -          -         -           -
r49   4bc3511     GDS, release 1.6 sign-off    +0.290 [3]  0.000     +0.065     0         0           602,802 [11]
r50   36c63f4     memory test layouts, lp GDS  +0.453 [3]  0.000     +0.101     0         0           680,676 [12]
r51   1517505     lp sign-off OPEN, patterns   +0.453 [3]  0.000     +0.101     0         0           680,676 [12]
r52   eb31501     lp sign-off OPEN, collars    +0.510 [3]  0.000     +0.077     0         0           686,736 [12]
r53   213a641     lp sign-off PASS, power      +0.370 [3]  0.000     +0.087     0         0           683,377 [12]
r54   be5249d     clock slew, sign-off RC      -           -         -          -         -           -
====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============

[1] Synthesis' own layout estimate with a 10% derate. Its ideal-clock report
with wires by fan-out reads lower (-0.70 ns at r01, -0.50 ns at r03) on the
CORDIC adders, which placement does not confirm.

[2] Derived from the placed utilization of 55.5% over the L-shaped core of
that outline, less the macros. Placed area includes the scan flip-flops, the
``scan_en`` buffer tree and the placement repair.

[3] Sign-off figures on its own extraction. Hold is the worst of both modes
at the fast corner (shift mode, +0.079 ns; functional mode +0.123 ns).

[4] The sign-off command's timing groups (``--only timing,electrical``) on
the layout of that run, not a whole sign-off run.

[5] The final netlist with the hand-off SPEF and constraints in a timing
session of its own, equal to the sign-off figures within 1 ps.

[6] The release 1.0 layout with the ECO's 19 cells added and 7 removed.

[7] The layout flow's timer on its own extraction, with ``clk_dsp`` at
7.50 ns in a scratch copy of the constraints. Runs r20 to r24 are of the
fast grade at 7.50 ns; r22 failed the sign-off on one input without a
buffer.

[8] The scripts of r21, which hung each skewed clock pin straight on an
upper net of the tree, were replaced before they were committed; its
record describes them.

[9] A trial of the grade's settings on top of c8a597d, not committed; its
record gives the change. Setup and hold are the flow's, on its extraction
after routing, before its last repair stage, which stopped on the clock
slew margin.

[10] The fast grade's figures. Release 1.0 and 1.1 rebuilt to the DEFs of
r25, with r17's and r19's figures.

[11] The worst of the three repaired levels: setup of the fast grade,
hold and area of the compact derivative. The fast grade has 598,761 um2
and hold +0.098 ns, the low-power level +0.516 ns, +0.071 ns and
599,793 um2.

[12] The low-power level with the memory test of release 1.7; its
workload power is open in r50 to r52 (r51 also its register skew) and met
in r53. The compact derivative's layouts of runs r50, r52 and r53 did not
close.

``signoff.csv`` holds the main figures of each configuration, written by the
sign-off command's ``--record`` option: release 1.0's of r16, release
1.1's of r18, and the fast grade's, the low-power level's and the compact
derivative's of r45. Its ``record`` check holds later runs to them.

2. Records
==========

* ``r01_first_synthesis.rst``: cell count and the choice of 16 CORDIC
  iterations.
* ``r04_placement.rst``: the first placement on the L outline with scan, and
  its timing.
* ``r05_signoff.rst``: the routed layout, the full sign-off run and the
  fixes on the way to it.
* ``r06_cordic_guard_bits.rst``: the guard-bit CORDIC, trial syntheses
  r06 to r08 at 14, 15 and 16 iterations, and the choice of 14.
* ``r09_liberty_revision.rst``: the other cell Liberty revision on the
  signed-off layout, and synthesis with the revision that sign-off times
  with.
* ``r10_clock_slew.rst``: the clock-path slew limit, the trees built within
  it and the check that holds them.
* ``r12_ir_analyses.rst``: why the flow's IR analysis and the sign-off's
  disagreed, and the drop with the chip's straps 150 and 300 um apart.
* ``r13_long_segment_count.rst``: a run of 32,769 segments that reaches
  bit 15 of the Gray segment count.
* ``r14_views_readback.rst``: the hand-off views read back in fresh
  sessions.
* ``r15_density.rst``: the kit's density rules and the block's density per
  layer, on the r05 and the release GDS.
* ``r17_release.rst``: the sign-off runs r16 and r17 of release 1.0, the
  release bars, the extra and density rules, the views and the long segment
  count on the release build.
* ``r18_eco.rst``: the release 1.1 change as an ECO on the release 1.0
  layout, its size against the bounds set before the run, its timing, and
  its bench, with the new entries failing on the release 1.0 RTL.
* ``r19_release_1_1.rst``: the release run of release 1.1, both
  configurations from one clean checkout, the release bars, and the views
  of release 1.1 against those of release 1.0.
* ``r20_fast_start.rst``: the release 1.1 layout timed at 7.50 ns, the
  starting point of the fast grade.
* ``r21_fast_first_layout.rst``: the first layout of the fast grade, with
  the skewed SRAM clock pins hung straight on upper nets of the tree.
* ``r22_fast_skew_buffers.rst``: a buffer of its own for each skewed pin,
  the first sign-off run and its failure on ``rst_fabric_n``, and the
  register skew that the tree's edge repair leaves.
* ``r23_fast_capture_skew.rst``: skew counted from the capture registers,
  the first sign-off pass.
* ``r24_fast_skew_after_repair.rst``: the skew set on the repaired tree.
* ``r25_release_1_2.rst``: the release run of release 1.2, all three
  configurations from one clean checkout, the release bars on the fast
  grade's, its views against release 1.1's, and the fast grade against
  release 1.1 by path group.
* ``r26_fast_tree_buffers.rst``: a trial of the fast grade's clock tree
  without ``sg13g2_buf_2``, which kept the register skew within 150 ps but
  stopped on the clock slew margin behind a clock gate; not adopted.
* ``r27_mutant_busy.rst``: what the fast grade's surviving mutant 31 (the
  accumulator's busy flag) changes cycle by cycle, why the bench saw it
  only at 8.51 ns, the stream schedule check that catches it at any clock
  ratio, and the mutant draws of all three configurations.
* ``r28_overlap_order.rst``: the overlap buffer's macro model that checks
  both orders of a read and a write of one address, seen to fail on altered
  RTL.
* ``r29_orphaned_run_bound.rst``: the accepted-sample bound of runs
  orphaned by a fabric reset, from the schedule.
* ``r30_fast_register_balance.rst``: the fast grade's registers balanced
  within the 150 ps budget at the clock stage and on the routed layout,
  the router's extraction against the sign-off's, and the sign-off run
  with ``--record``.
* ``r31_release_1_2_1.rst``: the release run of release 1.2.1, all three
  configurations from one clean checkout with the new bench, the release
  bars on the fast grade's, its views read back, and the rebuilt DEFs.
* ``r32_overlap_proof.rst``: the overlap buffer's access order proved by
  k-induction on the RTL, with what the proof abstracts and the altered RTL
  on which it fails.
* ``r33_power_breakdown.rst``: release 1.1's workload power by kind, by
  unit and for each SRAM against the floor of its accesses, before any
  change for release 1.3.
* ``r34_lockstep_check.rst``: the lockstep check of release 1.3 against
  release 1.1, its register list and run time, and its verdicts on test
  patches with right and wrong gate enables; then the open share of each of
  the low-power patch's 20 gates in the workload run against its limit
  (commit da756bc), and a gate held open that passes the register
  comparison and fails the open shares.
* ``r35_overlap_covers.rst``: twelve covers of the overlap buffer's proof
  reached from reset in four cover tasks, the log check that fails on an
  unreached cover, the clock gate model that keeps gated registers gated in
  the proof, and the proof on the release 1.1 patched copy.
* ``r36_gate_proofs.rst``: the proofs that each unit changed by the
  low-power patch keeps every release 1.1 register and output, with the
  gate model, the environment and congruence assumptions, the depths and
  times, the seeded bugs and their counterexample steps, and what is not
  covered.
* ``r37_lp_layout.rst``: the low-power level's layout trials on the release
  1.1 and release 1.3 RTL, the causes behind each setting that the level
  kept (gate split, gates beside their first buffers, a balance that only
  delays), and the closing layout's power by kind.
* ``r38_release_1_3.rst``: the release run of release 1.3, all four
  configurations signed off from one clean checkout, the DEF hashes, the
  release bars, views and LEF of the low-power level, and its figures
  against release 1.1 by kind and by unit.
* ``r39_lp_equivalence_copies.rst``: the low-power level's final netlist
  proved against its patched RTL with the layout's 11 gate copies checked
  against their originals and merged, the time and compare points, and the
  check seen to fail on a copy moved to another enable.
* ``r40_compact_plan_placement.rst``: the L's slacks by group that the
  compact derivative's plan starts from, and the four placement trials that
  set its bands and its density target, with the units' placed areas.
* ``r41_compact_layout.rst``: the compact derivative's first layout and
  sign-off, the scan enable's slew miss and its repair, and the figures
  against the low-power level.
* ``r42_release_1_4.rst``: the release run of release 1.4, all five
  configurations signed off from one clean checkout, the DEF hashes, the
  compact level's views, LEF check and release bars.
* ``r43_em_crosstalk_analyses.rst``: the electromigration and crosstalk
  checks on the five layouts of run r42, the bounds that failed and why,
  the noise margins and the checks seen to fail on bad inputs.
* ``r44_compact_clock_power.rst``: the compact derivative's clock tree
  against the low-power level's, the cause of its extra power and the
  measures tried at the clock stage.
* ``r45_crosstalk_repairs.rst``: the crosstalk repair stage on the fast
  grade, the low-power level and the compact derivative, its rounds and
  cost, and each level's figures before and after.
* ``r46_release_1_5.rst``: the release run of release 1.5, all five
  configurations signed off from one clean checkout with the new checks,
  the DEF hashes, the release bars and views of the three repaired levels.
* ``r47_capture_mode.rst``: the capture mode timed on the five layouts of
  run r46, the configuration entries it needed, the crosstalk bounds with
  it and the scan enable check's figures.
* ``r48_stuck_at_patterns.rst``: the first stuck-at patterns of the five
  levels, their fault classes and coverage, their simulation on the final
  netlists and the sampled fault check.
* ``r49_release_1_6.rst``: the release run of release 1.6, all five
  configurations signed off in three modes from one clean checkout, the
  stuck-at patterns of every level simulated and sampled, the release bars
  and views with the test views.

* ``r50_memory_test_layout.rst``: the low-power level and the compact
  derivative laid out with the memory test, the fences and clock measures
  that they needed, the memory test's power and IR drop, and the compact
  derivative's unfinished repair stage.
* ``r51_lp_memory_test_signoff.rst``: the low-power level's sign-off with
  the memory test, its own checks, and its stuck-at patterns on the final
  netlist.
* ``r52_memory_test_closure.rst``: the collars' two-cycle compare and
  gated read data, the clock balance that closes the low-power level's
  register skew, the power trials, the low-power level's sign-off, own
  checks, patterns and memory test power, and the compact derivative's
  trials.
* ``r53_lp_power_closure.rst``: the low-power level's clock tree aims
  and slew repairs that bring its workload power within the limit, its
  sign-off, own checks, patterns, memory test power and views, and the
  compact derivative's new floorplan and crosstalk stage.
* ``r54_clock_slew_signoff_extraction.rst``: the clock slew check on the
  sign-off's extraction, one pin of the low-power level's r53 layout over
  the clock path limit, the released layouts within it, and the trials of
  repairs in the last repair stage.