..
   ============================================================================
   r41_compact_layout.rst : first sign-off of the compact derivative
   ============================================================================

=============================================
r41: Layout and Sign-off of the Compact Level
=============================================

Run r41 is the first full layout of the compact derivative
``spectrum_engine_compact`` on the bands of run r40 (Spectrum Engine
Specification, section 15), its sign-off and the project's own checks on
it, at commit 2bc0748. The layout took about 2 minutes from the floorplan to
the GDS on 8 threads, and the sign-off 9 min 40 s.


1. First sign-off
=================

The first sign-off of the layout failed on slew at three test-enable pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 77 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst
           u_window_unit.u_multiply_gate.u_cell_copy/SCE 1.399 ns (at most 1)

One ``sg13g2_inv_1`` of the scan enable's buffer tree drove the window
unit's multiply gate, at (495, 610) um, and its copy, which the split after
the first placement had put 890 um away in the north band. The functional
constraints hold ``scan_en`` at 0, so no repair of the flow sees its nets.
The level's clock stage now repairs them with the case analysis taken off
(``cts_repair_test_enables`` in ``flow/compact/config.tcl``). A first
version of that repair still found nothing, since the wires of a net held
constant had been estimated at zero: the estimate is now made again after
the case analysis is taken off, and the repair found 3 slew and 140 fanout
misses and inserted 142 buffers. Taking ``test_mode`` off as well cost the
multipliers 0.46 ns after the tree in a trial, so only ``scan_en`` is
repaired.


2. Sign-off and own checks
==========================

``signoff run signoff/spectrum_engine_compact.toml --record`` gave
``SIGNOFF PASS`` (29 checks passed; frozen, rebuilt, levels, faults and
record not applicable on this first run):

.. code-block:: text

   figures: bench_segment_cycles=3113 synth_cells=32663 die_area_um2=1.9113e+06
   core_area_um2=1.8511e+06 cell_area_um2=6.0817e+05 wire_length_um=1.7573e+06
   power_mw=38.324 period_ns=8.51 setup_slack_ns=0.44168 hold_slack_ns=0.08551
   SIGNOFF PASS spectrum_engine_compact: 29 passed

The project's own checks (``make compact-checks``) passed: the floorplan
and scan check with the compact targets (34 items, 71.92% of the core
placed against 70 +- 3), no TopMetal2 shape, the clock-path slew at 5,454
``clk_dsp`` and 367 ``clk_fabric`` tree pins in both modes at three corners
(worst 0.092 ns at the slow corner against 0.110 ns), the register skew
(``clk_dsp`` 0.118 ns, ``clk_fabric`` 0.032 ns against 150 ps), the scan
shift through the 8 chains of the final netlist, the four-state reset check
on the RTL and the final netlist, and the equivalence of the final netlist
with its 12 gate copies checked and merged (``make compact-equiv``,
EQUIVALENT).


3. The low-power level's measures on this layout
================================================

The level takes the low-power level's settings (``flow/lp/config.tcl``).
How each measure acted on this layout is given below, from the stage logs.

================================  ==========================================
Measure                           On the compact layout
================================  ==========================================
sink clusters of 100 um           kept; 944 tree cells, against 891 on the L
gates in the middle of registers  75 gates moved, 128 um on average
gates split over 220 um           12 gates copied after the first placement
                                  (11 on the L), one of them 890 um apart,
                                  which caused the slew miss of section 1
gates beside their first buffer   75 gates moved
power recovery after repair       taken back by the repair itself: it saved
                                  no area without costing slack
register balance, clock stage     spread 0.173 to 0.110 ns, 38 buffers
register balance, last stage      spread 0.166 to 0.119 ns at maximum RC,
                                  63 buffers
================================  ==========================================

Power recovery saved nothing here, against 0.04 mW on the L: the repair
took its own result back, which had 0.1% more area and a worst slack of
0.404 ns against 0.875 ns before it. The split and the balance are needed,
since without the balance the spread stays over the 150 ps budget.


4. Figures against the low-power level
======================================

The table compares the level with the low-power level's release run r38.
Group slacks come from the group timing script on each sign-off's
extraction.

================================  ===================  ===================
Figure                            Low-power level      Compact level
================================  ===================  ===================
die                               2,993,363 um2 (box)  1,911,254 um2
core                              2,379,642 um2 (L)    1,851,053 um2
utilization, placed and final     56.02%, 58.0%        71.92%, 74.97%
cells after synthesis, placed     32,663, 42,443       32,663, 42,466
cell area                         599,639 um2          608,169 um2
signal wire                       1.852 m              1.757 m
workload power                    37.398 mW            38.324 mW
clock network                     4.156 mW             4.847 mW
registers                         7.430 mW             7.387 mW
other logic                       6.522 mW             6.785 mW
SRAM macros                       19.291 mW            19.305 mW
setup, func slow                  +0.515 ns            +0.442 ns
setup, shift slow                 +6.856 ns            +6.872 ns
hold, func slow / fast            +0.326 / +0.107 ns   +0.344 / +0.098 ns
hold, shift slow / fast           +0.274 / +0.071 ns   +0.284 / +0.086 ns
advance enable                    +1.025 ns            +1.045 ns
multipliers                       +0.515 ns            +0.442 ns
SRAM reads / writes               +0.958 / +2.005 ns   +0.900 / +2.891 ns
AHB                               +5.361 ns            +6.266 ns
register skew ``clk_dsp``         0.120 ns             0.118 ns
clock-path slew, slow             0.096 ns             0.092 ns
IR drop, VDD / VSS                0.334 mV             0.353 / 0.299 mV
``bench_segment_cycles``          3,113                3,113
mutants, all / control            93% / 85%            93% / 85%
================================  ===================  ===================

The die is 36% smaller than the L's bounding box and 22% smaller than the
L itself. Timing lands where the plan put it: the advance enable at the
L's margin, the multipliers 73 ps under the L's and the SRAM reads 58 ps
under, the slowest read being ``u_overlap`` at +0.900 ns. The wire fell by
5%. The workload power is 0.93 mW above the low-power level, and 0.28 mW
under the 38.6 mW goal; the plan's estimate was 37.1 to 37.5 mW. The
difference lies in the clock network (+0.69 mW): the tree has 483
``sg13g2_buf_8`` and 238 ``sg13g2_buf_4`` against the L's 290 and 433,
since the clock stage's edge repair grew 58 buffers (31 on the L) and the
register balance put 38 buffers in front of early branches (3 on the L).
The SRAMs' figures are the low-power level's to 14 uW.

The power by unit (``flow/power_breakdown.py`` on each sign-off folder,
instance paths) is given below in mW, the units over 0.3 mW first.

==============================  ===============  =============
Unit                            Low-power level  Compact level
==============================  ===============  =============
clock tree                      3.963            4.667
flat synthesized logic          4.342            4.511
``u_fft_engine`` registers      3.745            3.707
four FFT banks                  12.902           12.913
two accumulator macros          5.245            5.246
repair buffers                  1.807            1.880
``u_spectrum_accumulator``      1.110            1.107
``u_sample_input``              0.950            0.950
``u_overlap``                   0.826            0.827
``u_host_interface``            0.415            0.415
``u_window_unit``               0.377            0.364
``u_dsp_crossing``              0.343            0.346
``u_window``                    0.317            0.320
hold buffers                    0.268            0.299
others                          0.787            0.771
==============================  ===============  =============

The mutant draw leaves the five survivors of the low-power level's draw,
for the reasons that run r38 gives. The layout picture is
``runs/images/compact_final.png`` and the congestion map of the global
route ``runs/images/compact_congestion.png``: the global route used 18.63%
of Metal2 to Metal5 with no edge over capacity, and its hottest part is the
east half of the butterfly channel at 70 to 85% (the map re-routes the
global route stage's DEF in the open router with the flow's layer
adjustments).
