..
   ============================================================================
   r50_memory_test_layout.rst : layouts of the memory test levels
   ============================================================================

=============================================
r50: Layouts of the Memory Test Levels
=============================================

Run r50 lays out the low-power level and the compact derivative with the
memory test of release 1.7 (``eco/memory_test.patch`` as of commit
da7ff61: the controller's command registers drive the nine BIST ports, the
collars hold the compare and the first failing bit). Both levels were
synthesized once (507,474 um2 of cells against 462,506 um2 in run r49) and
laid out with ``make lp-layout`` and ``make compact-layout`` at 4 threads
(``PNR_THREADS=4``), side by side. The low-power level's final layout was
checked with ``signoff run --only timing,layout`` and the level's own
checks. The compact derivative did not pass its last repair stage and has
no final layout (section 4).


1. Fences
=========

The floorplan fences each macro's collars in a strip along its pin edge,
over the span of the port's read-data and BIST pins, just outside the pin
keep-out, and the controller where the summed wire to the collars' strips
is least (``flow/lib/memory_test.tcl``). A collar's cells are found by name
(its registers) and by tracing the unnamed cells whose every load is a cell
of the collar or one of its BIST pins. The fences of the final run:

.. code-block:: text

   fence of u_overlap.u_collar_a,u_overlap.u_collar_b  275 cells  3614 um2 at (1352.16, 253.26) - (2033.76, 260.82), fill 0.70
   fence of u_bank_a0.u_collar        187 cells     2302 um2 at (  13.92,  151.20) - ( 602.88,  158.76), fill 0.52
   fence of u_acc_auto.u_collar       261 cells     3065 um2 at (  13.92, 1228.50) - ( 790.56, 1236.06), fill 0.52
   fence of u_memory_test             793 cells    17790 um2 at ( 879.84,  563.22) - (1027.20,  710.64), 7871 um to the 9 collars

The placer keeps every other cell out of a fence, so the fences are sized
for their cells. Trials on the first memory test RTL (558,715 um2, with
command registers in every collar) set the rules:

.. code-block:: text

   trial                                    place WNS (lp / compact)   global route
   fill 0.45, least distance                -0.436 / -0.802 ns          -
   fill 0.62 / 0.72, controller in the      -0.163 / +0.026 ns          lp 2 edges over at the fence's edge,
     butterfly channel (least distance)                                 compact 1,566 edges (GRT-0116)
   controller kept out of facing channels   +0.091 / -1.748 ns          lp -0.086 ns (multipliers split
                                                                        across bank row B), compact 485 edges
   fill 0.82 (five rows a bank strip)       lp +0.369 ns after global route, 2 edges over

The controller's wires are neither dense nor critical, so its fence stays
out of the channels between facing pin edges, where the logic that reads
and writes the macros lies. On the second RTL the collars need two rows a
strip, and the controller (17,790 um2) stands in the centre band of the L
and at the west end of the rectangle's overlap row.


2. Clock trees and repairs
==========================

The tree builder put five ports' BIST clock pins on another leaf than their
functional clock pins, so the clock stage moves each to its functional
clock's leaf (2 moves on the L, 7 on the rectangle), and the own check
``check-macro-clocks`` holds them to one net and 5 ps in every mode at
every corner. Routed gated trees read 0.093 to 0.105 ns of slew where the
tree aimed at 0.0825 ns, against the last repair stage's guard of
0.0935 ns, so the trees aim at 0.68 of the limit, clock gates stay out of
the fences (a fenced collar gate drove its first buffer across the fence's
edge), and the last repair stage puts a repeater on a late tree net or
moves a gate beside the buffer it drives. Slews are repaired on the global
routes as well (31 and 163 pins were over their limit after the detailed
route without it, mostly the controller's command nets), and the scan
enable's nets are repaired on the routed design (22 clock gates' SCE pins
were over the 1 ns limit, up to 1.48 ns).


3. Low-power level
==================

The final layout of commit 36c63f4 (``final.def`` sha256 a627a3d4f03cb057)
has no router marker and no antenna net. The crosstalk repair stage started
from a setup bound of -1.375 ns and 25 quiet nets over their margin and
ended after three rounds at +0.117 ns and +0.013 ns with none over. The
sign-off command's ``timing`` and ``layout`` groups passed every item (15
checks, ``SIGNOFF PARTIAL``); the whole sign-off was not run here.

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   figures: cell_area_um2=6.8068e+05 wire_length_um=2.6998e+06 power_mw=39.104 setup_slack_ns=0.45331 hold_slack_ns=0.10089

The table sets the level against release 1.6 (run r49, sign-off figures).
Cells are counted by kind in the final DEF, fill left out.

.. code-block:: text

   figure                               r49            r50
   flip-flops                           3,763          4,023
   clock gates                          79             96
   logic cells                          24,698         27,185
   buffers and inverters (repair)       6,450          9,407
   hold delay cells                     1,083          1,380
   clock tree buffers                   891            1,091
   antenna diodes                       848            1,401
   tie cells                            4,631          4,110
   cells placed (sign-off)              42,443         48,693
   cell area (um2)                      599,793        680,676
   utilization (sign-off's figure)      47.27%         50.04% (61.05% of the L-shaped core placed)
   setup, func, slow / typ / fast (ns)  +0.516 / +2.490 / +3.351   +0.453 / +3.017 / +3.701
   setup, shift / capture, slow (ns)    +6.856 / +6.856            +6.617 / +6.617
   hold, func, fast / slow (ns)         +0.107 / +0.326            +0.122 / +0.374
   hold, shift, fast / slow (ns)        +0.071 / +0.274            +0.101 / +0.336
   hold, capture, fast (ns)             +0.107                     +0.122
   workload power (mW)                  37.397         39.104 (limit 38.6)
     clock network                      4.156          5.174
     registers                          7.429          7.403
     other logic                        6.520          7.236
     SRAMs                              19.291         19.291
   register skew clk_dsp (ns)           0.123          0.189 (budget 0.150; sign-off's 0.1888)
   clock-path slew, slow (own check)    0.096 ns       0.094 ns (limit 0.110)
   IR drop, workload (mV)               0.334          0.296
   signal wire (m)                      1.852          2.700
   crosstalk bound, setup / hold (ns)   +0.173 / +0.008            +0.117 / +0.013
   EM worst ratio, per cut              0.125          0.151 (clock wire, Metal2), no item over

The wire grew by 0.85 m: at placement the memory test's nets
took 0.47 m (0.11 m between the fences, the controller's command bus and
the collars' results, 0.14 m inside the collars' strips, 0.21 m to other
cells, mostly the buffers of the command nets), and the functional nets
1% more than in run r49.


4. Compact derivative
=====================

The compact derivative routed without a router marker (commit 36c63f4's
flow up to its route stage; global routing left 4 edges of no capacity
crossed once, which the detailed router took off the tracks), with +0.398 ns
of setup and +0.037 ns of hold on the router's extraction. Its last repair
stage did not converge, so the level has no final layout in this run:

.. code-block:: text

   item             before      after
   setup             0.398      0.151
   hold              0.037      0.129
   slew_share       -0.107     -0.198
   slew                 13          6
   rounds               18
   Registers of clk_dsp at maximum RC, round 0: 3777, 1.901 to 2.201 ns, spread 0.300 ns
   Registers of clk_dsp at maximum RC, round 2: 3777, 1.991 to 2.538 ns, spread 0.548 ns

The misses left are clock tree nets over the 0.110 ns slew limit, the worst
the output of the ``u_bank_b0`` collar's clock gate (0.137 ns after the gate
was moved beside its first buffer). At 78.6% of the core placed, against
71.9% in run r49, the repair stage's buffers, repeaters and moved gates
found room only up to 100 um from where they were needed, and the balance
of the register arrivals widened the spread instead of closing it. The
picture ``runs/images/compact_memory_test_routed.png`` shows the routed
layout with the memory test highlighted.


5. Memory test power and IR drop
================================

``make lp-memory-test-power`` runs the final netlist from a start write on
the host bus to the test's end (tb/memory_test_power_tb.sv, 78,857 cycles,
TEST_STATUS done without a failure and every TEST_RESULT 0) and reads the
simulator's SAIF into the power analysis, with the sign-off's typical
extraction and functional constraints; each rail is then solved at the
level's feed points with the kit's resistances. The method, given the
sign-off's own workload activity in place of the SAIF, gave 37.040 mW and
0.322 and 0.334 mV on the release 1.6 layout, where the sign-off gave
37.397 mW and 0.334 mV.

.. code-block:: text

   window                         total   SRAMs   clock   registers   other   VDD drop     VSS drop
   whole test (78,857 cycles)     34.609  18.424  4.168   3.522       8.495   0.787 mV     0.639 mV
   first pass (39,424 cycles)     45.049  28.632  4.169   3.528       8.720   0.793 mV     0.643 mV
   workload (sign-off)            39.104  19.291  5.174   7.403       7.236   0.296 mV (sign-off's figure)

The drops are 0.066% and 0.053% of the 1.2 V supply against the limit of
2% a rail. In the first pass all eight memories take an access in every
cycle but one in eleven, so the SRAMs draw half as much again as on the
workload, and the registers and the clock, behind gates that the test
leaves closed outside the collars and the controller, half as much. The check's bad input
(``make memory-test-power-bad-input``) feeds each rail at only the first
point of its table, as a chip grid that reaches the block at one corner,
and fails as it must:

.. code-block:: text

   VDD       27.931   2.3276     2.00  clkbuf_leaf_0_u_overlap_u_collar_a_u_collar_gate_u_cell_copy_clock VDD Metal1 1946.8600 264.1080  FAIL
   VSS       28.642   2.3868     2.00  FILLER_90_3489 VSS Metal1 1685.2800 351.5400  FAIL


6. Checks
=========

On the low-power level's final layout: the floorplan check (38 items, the
utilization held to the netlist's 59.08% over the L within 3 points: 61.05%
placed), no TopMetal2, the clock-path slew in all three modes, the macro
clocks (81 items, the BIST clock at most 0.2 ps from the functional clock;
its bad input, one BIST clock pin moved to another macro's leaf, fails 9
items), the scan enable's timing, the crosstalk bounds (setup +0.117 ns on
the memory test's compare path, hold +0.013 ns, no quiet net over its
margin), electromigration (no item over, worst 0.151), the four-state
reset check on the RTL and the final netlist, and the scan shift through
the eight chains passed. The register skew check failed: 0.189 ns of
clk_dsp at the slow corner in the capture mode against the budget of
0.150 ns, as the sign-off's 0.1888 ns. The equivalence of the final
netlist (``make lp-equiv``) was not run.


7. Open
=======

- Low-power level: the workload power is 39.104 mW against the level's
  limit of 38.6 mW (r49: 37.397 mW). The clock network draws 1.02 mW more
  (tree aimed at 0.68 of the slew limit, 200 more tree buffers, the balance
  and repeater buffers) and the other logic 0.72 mW more: the collars'
  compare logic and the read bypass switch with every functional read,
  and the signal wire is 0.85 m longer.
- Low-power level: register skew of clk_dsp 0.189 ns against 0.150 ns. The
  last repair stage's balance left 0.201 ns at maximum RC after two rounds
  (0.326 ns before it); the registers that stay early lie on trees that
  take no buffer in front.
- Compact derivative: no final layout (section 4); the outline, 1,911,254
  um2, is unchanged, and 78.6% of its core is placed.
- The whole sign-off, the LEF comparisons (lp-lef-compare,
  compact-lef-check) and the views were not run here.
- The layout stages ran at 4 threads; run r49's at 8. A rebuild at another
  thread count gives another layout.
