..
   ============================================================================
   r52_memory_test_closure.rst : closure work on the memory test levels
   ============================================================================

=============================================
r52: Closure of the Memory Test Levels
=============================================

Run r52 reworks the memory test's collars and the two levels' clock
balance, and signs off the low-power level at commit eb31501 (the flow and
RTL of this record). The low-power level was laid out with ``make
lp-layout`` (final ``final.def`` sha256 e8d9d22e6ff3061e), signed off with
``signoff run signoff/spectrum_engine_lp.toml --record``, and checked with
``make lp-checks``, ``make test-lp`` and ``make lp-memory-test-power``.
Trials ran the same flow in build folders of their own at 8 layout threads.
The compact derivative did not reach a final layout (section 5).


1. Collars
==========

Run r51's collars took the expected word from the controller's compare
registers, which drove every collar across the die; the compare logic saw
every functional read. Two changes of ``eco/memory_test.patch`` followed
(Spectrum Engine Specification, section 18.6; Design Review, rows 124 and
125):

- Each collar loads the read's inversion and background from the commands
  at the read's access, and marks the read in flight and its compare
  cycle. These registers hold from the access to the compare, so the whole
  compare takes the two cycles that the read data already had; the
  exception in ``constraints/memory_test/func.sdc`` now also starts at
  them, and the assertion ``compare_held`` checks in every bench run that
  none changes in the cycle before a compare.
- The read data enters the compare through an AND with the flag of a read
  in flight, so functional reads toggle no compare logic (assertion
  ``compare_idle``).

A first version loaded the compare registers one cycle before the compare
from the controller. On the compact derivative its ``u_acc_cross`` collar
(64 bits along the macro's pin edge) then read -2.07, -0.84, -0.11 and
-0.026 ns in the crosstalk stage's three rounds, and -0.26 and -0.80 ns in
a fourth and fifth; with the controller's broadcast (run r51's RTL) the
stage started at -2.06 to -2.28 ns. The final version synthesizes to
37,232 cells and 517,730 um2 (run r51: 36,153 and 507,474).

.. code-block:: text

   make memory-test-bench                  12 passed, 0 failed
   make memory-test-faults                 35 passed, 0 failed; 12 passed, 0 failed
   make memory-test-faults-bad-input       1 passed, 34 failed, as it must
   make lp-test-equiv                      prove PASS (induction length 1), cover PASS (3 covers)
   bad collar, registers loaded at every edge     compare_held fails in all 35 fault runs
   bad collar, compare cycle never set            compare_idle fails in all 35 fault runs

The sign-off's locked-bench run ``handshakes,seed=2`` with random start
values then failed ``compare_after_read`` at 13 ns: the reset was low from
the start and the collar's gate closed, so its registers kept random
values. The assertions now arm at the first reset of the collar's own
registers (Release Notes, weakness 4.44); the netlist did not change.


2. Clock balance
================

Run r51 left ``clk_dsp`` 0.189 ns apart. The balance stalled for two
reasons, seen in the balance's own trial log: a branch whose root's input
net already read over the clock stage's slew aim (0.089 ns against
0.075 ns) could take no buffer in front, so its 28 registers stayed early;
and the edge repair at the end of the pass gave the loads of a largest
buffer a smaller size and moved their branch 52 ps late. The level's
settings now let the branches below a refused root be tried, keep the
largest buffers' loads at the end of the pass, hold the routed balance to
the routed slew aim of 0.088 ns, and choose the smallest buffer size
within 20 ps of the best (each setting off by default, so the other
levels balance as before).

.. code-block:: text

   spread of clk_dsp registers (ns)     clock stage           last repair stage, maximum RC
   r51 settings                         0.195 -> 0.195        0.326 -> 0.201 (stalled)
   trial, refused roots tried           0.205 -> 0.185        -
   trial, loads kept as well            0.205 -> 0.133        0.237 -> 0.193 (stalled)
   trial, routed aim 0.088 ns as well   0.205 -> 0.133        0.237 -> 0.125
   r52 final layout                     0.189 -> 0.114        0.261 -> 0.137

On run r51's layout settings the smaller front buffers alone took the
workload power from 39.104 to 38.713 mW.


3. Power trials
===============

The workload power of each trial's final layout, from ``signoff run
--only power,goals`` (the final layout's from the whole sign-off):

.. code-block:: text

   trial                                                        power (mW)   tree buffers, depth
   r51 (RTL of run r51, tree aim 0.68)                          39.104       875, 9-10
   r51's RTL, tree aim 0.75                                     39.683       923, 11-12
   r51's RTL, tree aim 0.68, smallest front buffers             38.713       875, 9-10
   compare registers and gated read data, balance of section 2  39.205       984, 11-13
   the same with power recovery on the routed wires             39.033       984, 11-13
   two-cycle compare                                            39.252       853, 10
   r52 final (scan enable repair on the extraction as well)     39.058       853, 10

Against release 1.6 the final layout's clock network draws +0.73 mW and
the setup and hold repair cells +1.2 mW, and the synthesized logic 0.22 mW
less. The setup repair at the clock stage sizes the cells of every path,
met or not (2,475 up on one netlist with no path failing); the routed
power recovery (``eco_power_recovery_percent``) took 1,448 cells down and
0.17 mW back. Asking that repair to change only failing paths left a net
of the scan enable tree near its slew limit that the last repair stage
could not mend, and a tree aim of 0.75 left routed slews within 15% of the
limit; both were dropped. The workload power stays open (Release Notes,
section 3.10).


4. Low-power level
==================

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), placement, structure, antenna,
         grid, parasitics, electrical (28 of 28), corners, slack (57 of 57),
         crossings, equiv, clocks, constrained, exceptions, sdc, frozen,
         coverage, macros, gatesim (24 of 24), power, routing, mutants, rtl,
         ir, lvs (13 of 13), drc (3 of 3)
   OPEN  goals        2 of 3 items passed
           fail power_mw: 39.058 (at most 38.6) [open: ...]
   SIGNOFF OPEN spectrum_engine_lp (not signed off): 29 passed; open: goals;
     not applicable: rebuilt, levels, faults, record

Mutants: 27 of 30 and 19 of 20 with both benches; 19 of 30 (63.3%) and 12
of 20 (60.0%) by the locked bench alone, which binds at a release (Release
Notes, section 3.12).

Own checks (``make lp-checks``):

.. code-block:: text

   check_clock_slew: pass (clk_dsp worst 0.091 ns, limit 0.110)
   pass  spectrum_engine_lp.register_skew.clk_dsp: 0.132 ns (capture), budget 0.150 ns
   pass  spectrum_engine_lp.register_skew.clk_fabric: 0.037 ns (capture), budget 0.150 ns
   check_macro_clocks: 81 passed, 0 failed
   check_em: pass, 0 items over the limit (per-cut reading), worst ratio 0.105
   check_crosstalk: pass (setup bound +0.050 ns, hold bound +0.012 ns)
   check_scan_enable: pass (setup 23.251 ns, hold 0.237 ns at fast, 4170 of 4170 SCE pins)
   check_floorplan: 38 passed, 0 failed (58.88% of the L-shaped core placed)
   check_no_topmetal2: pass
   PASS xcheck: no unknown output in 420 fabric cycles after reset (RTL and final netlist)
   PASS scan shift: 8 chains traced and shifted
   equivalence of the final netlist with its RTL, gate copies merged: EQUIVALENT

The gate copy check first stopped the equivalence: the layout log names a
generate block's gate with its brackets escaped (``g_bank\[2\]``), which
the netlist writes plain. It reads them plain now, with a test of its own
that fails without the change.

The table sets the level against release 1.6 (run r49) and run r51.
Cells are counted by kind in the final DEF, fill and decap left out
(the counting differs from run r50's table).

.. code-block:: text

   figure                               r49 (1.6)      r51            r52
   flip-flops                           3,763          4,023          4,073
   clock gates                          79             96             97
   synthesized logic                    27,137         29,683         30,298
   repair and port buffers, rebuilt     4,054          6,917          7,604
   hold cells                           1,040          1,372          1,468
   clock tree buffers                   891            1,091          1,211
   antenna diodes                       848            1,401          1,399
   tie cells                            4,631          4,110          4,110
   cells placed (sign-off)              42,443         48,693         50,260
   cell area (um2)                      599,793        680,676        686,736
   utilization (sign-off's figure)      47.27%         50.04%         50.25%
   setup, func, slow (ns)               +0.516         +0.453         +0.510
   setup, shift / capture, slow (ns)    +6.856         +6.617         +5.981 / +5.981
   hold, func, fast (ns)                +0.107         +0.122         +0.124
   hold, shift, fast (ns)               +0.071         +0.101         +0.077
   workload power (mW)                  37.397         39.104         39.058 (limit 38.6)
     clock network                      4.156          5.174          4.885
     registers                          7.429          7.403          7.345
     other logic                        6.520          7.236          7.543
     SRAMs                              19.291         19.291         19.285
   register skew clk_dsp (ns)           0.123          0.189          0.132 (budget 0.150)
   IR drop, workload (mV)               0.334          0.296          0.315
   signal wire (m)                      1.852          2.700          2.630
   crosstalk bound, setup / hold (ns)   +0.173 / +0.008  +0.117 / +0.013  +0.050 / +0.012
   EM worst ratio, per cut              0.125          0.151          0.105

Stuck-at patterns on the final netlist (``make test-lp``, seed 1, 4
threads):

.. code-block:: text

   Faults 317,338 uncollapsed, 215,725 collapsed; patterns 1,637 (capture
     clk_dsp 1,482, capture clk_fabric 137, flush 1, reset rst_dsp_n 9,
     reset rst_fabric_n 8)
   class     uncollapsed  collapsed
   DT             245791     168945
   DC              44945      35452
   TI               9229       4932
   TM               2339        795
   RE                289        230
   SO              13618       4396
   SC                516        457
   AB                611        518
   coverage          uncollapsed  collapsed
   fault                  91.62%     94.75%
   test                   95.17%     97.44%
   PASS chains: 8 chains, 4073 flip-flops
   PASS pattern simulation: 1637 patterns, 6725785 bits compared, 0 and 0
        differ (seeds 1 and 2)
   PASS fault check: 250 faults, 233 agree, 17 listed as pessimistic or
        start-state dependent
   PASS memory test simulation: seeds 1 and 2, 87354 cycles, busy falls
        78886 clk_dsp cycles (671.3 us) after the start write, the wait
        holds 87000

Test coverage is 95.17% uncollapsed and 97.44% collapsed, over the target
of 95% on both lists and under the aim of 95.5% (Release Notes, weakness
4.42).

Memory test power and static IR drop on the final layout (``make
lp-memory-test-power``):

.. code-block:: text

   window                         total   SRAMs   clock   registers   other   VDD drop   VSS drop
   whole test (from cycle 0)      29.824  18.424  4.061   3.747       3.593   0.357 mV   0.446 mV
   first pass (39,424 cycles)     40.161  28.632  4.062   3.768       3.700   0.357 mV   0.452 mV
   PASS memory test power: static drop within 2.0% of 1.2 V on each rail

Against run r50 (34.61 and 45.05 mW) other logic fell from 8.50 to
3.59 mW over the whole test. The collars' read data now enters the compare
only while a read is in flight; how much of the fall that explains was not
analysed.


5. Compact derivative
=====================

The compact derivative did not reach a final layout. Its trials, all on
the same outline (1,911,254 um2, 78.6% of the core placed in run r50):

.. code-block:: text

   RTL / floorplan                                  outcome
   r51's RTL, tree aim 0.68, smallest front buffers  last repair stage passed (spread 0.150 ns);
                                                     crosstalk stage failed (-1.35 ns, collar compare)
   compare registers, butterfly channel 225 um      global route: multipliers -0.474 ns; not routed
   the same, butterfly channel 245 um               global route +0.236 ns; last repair stage passed
                                                     (setup +0.184 ns, spread 0.150 ns); crosstalk stage
                                                     did not converge in 3 or 5 rounds (section 1)
   two-cycle compare, butterfly channel 245 um      global route: bank row B read -1.290 ns,
                                                     multipliers -1.097 ns (nets of 0.23 to 0.32 pF)
   the same, spectrum channel 120 um                global route: multipliers -4.669 ns (0.39 pF)

Global routing places the long wires where the FFT's read and multiplier
logic lies on both sides of a bank row; the placement that the collars'
strips leave is the cause to work on (Release Notes, section 3.11). The
level's west pins are placed by the channels, and at 245 um
``ahb_hwdata[31]`` left the floorplan's AHB band (``make
compact-check-floorplan``, which CI runs), so the channel went back to
225 um, with the pins of release 1.6.


6. Views of the low-power level
===============================

``make lp-views`` wrote the level's views, the test views with the memory
test's procedure among them, and ``make lp-views-readback`` read them
back:

.. code-block:: text

   read_views: pass, every item (LEF and Liberty in a scratch top, 181 LEF
     pins, SIZE 2046.24 x 1462.86; timing views against the sign-off in
     every mode and corner; GDS against LEF)
   PASS STIL: 1637 patterns, 8 chains, 6667501 load bits read back equal
   PASS chains: the chain file equals the netlist's 8 chains and 4073 flip-flops
   PASS pattern simulation: 1637 patterns from the STIL, 0 and 0 differ (seeds 1 and 2)
   PASS memory test: the STIL holds the 17 steps of the procedure
   PASS memory test simulation: the procedure's STIL, seeds 1 and 2, 87354 cycles


7. Layouts kept from release 1.6
================================

In this run's build folders release 1.0 (``final.def`` sha256
38ce7aa520ec) and the ECO layout (c57212a009fa) equal run r49's. The fast
grade, rebuilt from scratch, first gave 961d9a3e0585: its crosstalk stage
ran the removal of clock buffers without loads that release 1.7 added for
the BIST clock pins, and that step's incremental global route alone
changed the stage's reroutes (net7928's neighbours). The step now runs
only on the levels that join BIST clock pins, and the fast grade's
crosstalk stage and final DEF rebuilt equal to run r49's (318f621e609d).


8. Not run
==========

The compact derivative's sign-off, patterns and views; ``--release`` on
either level; the comparison of the low-power level's LEF with release
1.1's (``make lp-lef-compare``) had not ended when this record was
written; the release run of release 1.7 from a clean checkout.
