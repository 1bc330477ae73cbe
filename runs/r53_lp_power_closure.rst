..
   ============================================================================
   r53_lp_power_closure.rst : workload power of the low-power level, compact floorplan
   ============================================================================

====================================================
r53: Power of the Low-Power Level, Compact Floorplan
====================================================

Run r53 brings the low-power level's workload power within its limit and
signs the level off with the RTL of release 1.7 and the flow of commit
213a641. The level was laid out with ``make lp-layout`` (``final.def``
sha256 9b5e4c49aff7671b), signed off with ``signoff run
signoff/spectrum_engine_lp.toml --record``, and checked with ``make
lp-checks``, ``make test-lp``, ``make lp-memory-test-power`` and ``make
lp-views lp-views-readback``. A first layout of the same settings
(``final.def`` 3591fd55b58023f0, 38.394 mW) signed off too, but the
register skew check then stopped on a clock buffer without a load, and
the crosstalk stage now removes such buffers until none is left (section
2). Trials ran the same flow in build folders of their own at 4 or 8
layout threads; the layout at 8 threads repeated the 4-thread trial's
placement, clock tree and global route exactly. The compact derivative
was laid out to its crosstalk stage, which did not converge (section 6).


1. Where the power went
=======================

Run r52 drew 39.058 mW against the limit of 38.6 mW. The sign-off's power
of each instance (``power/instances.tsv``), grouped by the instances'
names, set against release 1.6 (run r49):

.. code-block:: text

   group (mW)                        r49      r52      r53
   SRAMs                             19.291   19.285   19.284
   flip-flops and clock gates        7.621    7.571    7.565
   clock tree buffers                3.559    4.149    3.702
     leaf buffers                    2.256    2.716    2.425
     inner buffers                   1.303    1.430    1.277
   balance buffers                   0.405    0.510    0.259
   synthesized logic                 4.262    4.044    4.078
   setup repair buffers (rebuffer)   1.708    2.601    2.593
   other repair and port buffers     0.188    0.410    0.436
   hold buffers                      0.362    0.486    0.474
   total                             37.397   39.058   38.392

The tree aimed every net at 0.68 of the clock slew limit in run r52, for
the inner nets of the gated trees that run round macros (Release Notes,
section 2.23), and 286 leaf buffers took ``sg13g2_buf_8`` against 151 in
release 1.6. The leaves need no such aim. Trials:

.. code-block:: text

   trial (layout threads)                          outcome
   placement's repairs left out of the netlist     repair buffers after the clock stage 5,047 -> 3,933,
     (keep_resize_below_overflow 0; 4 and 8)       but 40.02 mW: synthesis' own buffers stay, more cells
                                                   sized up; sign-off slew 1.341 ns on a test_mode net
   leaves 0.75, inner nets 0.68 (8)                last repair stage stopped: setup +0.005 ns after
                                                   15 rounds, under its margin
   leaves 0.80, inner nets 0.68 (4)                38.395 mW; one pin at 1.001 ns of slew at the sign-off,
                                                   a buffer that the crosstalk stage's setup repair put in
   the same with the slew pass below (8)           38.394 mW, sign-off PASS; register skew
                                                   check stopped on a clock buffer without a load
   the same, unloaded buffers removed (8) = r53    38.392 mW, sign-off PASS

The sign-off's electrical check failed twice on nets that no repair had
seen at the sign-off's reading (Design Review, row 130): a ``test_mode``
net to the reset bypass multiplexers, which the functional constraints hold
at 0, read 0.70 ns on the router's extraction and 1.34 ns at the sign-off;
and the crosstalk stage's new setup buffer read 1.001 ns. The last repair
stage now repairs the test enables' nets, ``test_mode`` among them, on an
extraction at maximum RC (``flow/fast/extract_max.tcl``, as the register
balance reads), and the crosstalk stage repairs every slew to within 10% of
its limit on that extraction once its bounds hold, and checks again.


2. Low-power level
==================

.. code-block:: text

   PASS  lock, design, size, placement, bench (16 of 16), structure, antenna,
         grid, parasitics, corners, slack (57 of 57), electrical (28 of 28),
         crossings, equiv, clocks, constrained, exceptions, sdc, frozen,
         coverage, gatesim (24 of 24), macros, power, routing, rtl, ir,
         mutants, lvs (13 of 13), drc (3 of 3), goals
   SIGNOFF PASS spectrum_engine_lp: 30 passed; not applicable: rebuilt,
     levels, faults, record

The first layout's crosstalk stage removed the leaf buffer
``clkbuf_leaf_99_clk_dsp``, which drove nothing once a macro's BIST clock
pin had joined its functional clock's leaf, and left its driver
``clkbuf_7_16__f_clk_dsp`` without a load; the register skew check then
found that buffer's net without wire and stopped. The stage now removes
unloaded clock buffers until none is left. Crosstalk stage of the final
layout:

.. code-block:: text

   clock buffers removed: clkbuf_leaf_99_clk_dsp, clkbuf_leaf_103_clk_dsp,
     clkbuf_7_16__f_clk_dsp
   round 0: setup -2.1087 ns, hold +0.0047 ns, 31 quiet nets over their margin
   round 1: 27 drivers resized, 4 nets spaced; setup +0.0668 ns, 13 over
   round 2: 6 drivers resized, 7 nets spaced; setup +0.0646 ns, 3 over
   round 3: 0 drivers resized, 3 nets spaced; setup +0.0646 ns, 0 over
   slews at maximum RC, pass 1: 15 nets changed; setup +0.0646 ns,
     hold +0.0065 ns, 0 over
   slews at maximum RC, pass 2: nothing to repair

Mutants: 28 of 30 and 19 of 20 with both benches (the first layout's
netlist: 29 of 30). Workload power 38.392 mW: clock network 4.186,
registers 7.340, other logic 7.582, SRAMs 19.284 mW
(``flow/power_breakdown.py``).

The picture ``runs/images/lp_memory_test.png`` (``make
lp-image-memory-test``) shows the final layout with the memory test
controller's cells in green and the collars' cells in cyan along their
macros' pin edges.

Own checks (``make lp-checks``):

.. code-block:: text

   check_clock_slew: pass (clk_dsp worst 0.094 ns at the slow corner, limit 0.110)
   pass  spectrum_engine_lp.register_skew.clk_dsp: 0.124 ns (capture), budget 0.150 ns
   pass  spectrum_engine_lp.register_skew.clk_fabric: 0.020 ns (capture), budget 0.150 ns
   check_macro_clocks: 81 passed, 0 failed
   check_em: pass, 0 items over the limit (per-cut reading), worst ratio 0.095
   check_crosstalk: pass (setup bound +0.065 ns, hold bound +0.0065 ns)
   check_scan_enable: pass (setup 23.150 ns, hold 0.251 ns at fast, 4170 of 4170 SCE pins)
   check_floorplan: 38 passed, 0 failed (58.88% of the L-shaped core placed)
   check_no_topmetal2: pass
   PASS xcheck: no unknown output in 420 fabric cycles after reset (RTL and final netlist)
   PASS scan shift: 8 chains traced and shifted
   equivalence of the final netlist with its RTL, gate copies merged: EQUIVALENT

The table sets the level against release 1.6 (run r49) and run r52, with
cells counted by kind in the final DEF as in run r52's record.

.. code-block:: text

   figure                               r49 (1.6)        r52              r53
   flip-flops                           3,763            4,073            4,073
   clock gates                          79               97               97
   synthesized logic                    27,137           30,298           30,459
   repair and port buffers, rebuilt     4,054            7,604            7,584
   hold cells                           1,040            1,468            1,323
   clock tree buffers                   891              1,211            1,113
   antenna diodes                       848              1,399            1,399
   tie cells                            4,631            4,110            4,110
   cells placed (sign-off)              42,443           50,260           50,158
   cell area (um2)                      599,793          686,736          683,377
   utilization (sign-off's figure)      47.27%           50.25%           50.13%
   setup, func, slow (ns)               +0.516           +0.510           +0.370
   setup, shift / capture, slow (ns)    +6.856           +5.981 / +5.981  +6.522 / +6.522
   hold, func and capture, fast (ns)    +0.107           +0.124           +0.106
   hold, shift, fast (ns)               +0.071           +0.077           +0.087
   workload power (mW)                  37.397           39.058           38.392 (limit 38.6)
     clock network                      4.156            4.885            4.186
     registers                          7.429            7.345            7.340
     other logic                        6.520            7.543            7.582
     SRAMs                              19.291           19.285           19.284
   register skew clk_dsp (ns)           0.123            0.132            0.124 (budget 0.150)
   IR drop, workload (mV)               0.334            0.315            0.340
   signal wire (m)                      1.852            2.630            2.658
   crosstalk bound, setup / hold (ns)   +0.173 / +0.008  +0.050 / +0.012  +0.065 / +0.007
   EM worst ratio, per cut              0.125            0.105            0.095

The repair buffers of r53 count the scan enable tree's 486 buffers, which
r52's table counted among them too.


3. Stuck-at patterns
====================

``make test-lp`` (seed 1, 4 threads) on the final netlist:

.. code-block:: text

   Faults 316,840 uncollapsed, 215,824 collapsed; patterns 1,648 (capture
     clk_dsp 1,493, capture clk_fabric 137, flush 1, reset rst_dsp_n 9,
     reset rst_fabric_n 8)
   class     uncollapsed  collapsed
   DT             245816     169004
   DC              44287      35463
   TI               9261       4940
   TM               2331        795
   RE                293        229
   SO              13726       4419
   SC                514        457
   AB                612        517
   coverage          uncollapsed  collapsed
   fault                  91.56%     94.74%
   test                   95.13%     97.43%
   PASS chains: 8 chains, 4073 flip-flops
   PASS pattern simulation: 1648 patterns, 6770984 bits compared, 0 and 0
        differ (seeds 1 and 2)
   PASS fault check: 250 faults, 233 agree, 17 listed as pessimistic or
        start-state dependent
   PASS memory test simulation: seeds 1 and 2, 87354 cycles, busy falls
        78886 clk_dsp cycles (671.3 us) after the start write

The first layout's netlist gave the same coverage with 1,646 patterns.
On that first layout the first two attempts stopped in the simulator's build: its object folders
in this build folder still named the bench source under an earlier
checkout's path. They were removed and the step ran again; a clean build
folder has none.


4. Memory test power
====================

``make lp-memory-test-power`` on the final layout:

.. code-block:: text

   window                         total   SRAMs   clock   registers   other   VDD drop   VSS drop
   whole test (from cycle 0)      29.324  18.424  3.397   3.741       3.763   0.576 mV   0.617 mV
   first pass (39,424 cycles)     39.663  28.632  3.398   3.762       3.872   0.579 mV   0.620 mV
   PASS memory test power: static drop within 2.0% of 1.2 V on each rail

The static drop is about 0.2 mV above run r52's (0.357 and 0.452 mV) at a
lower power, with its worst node on a fill cell's rail
(``FILLER_142_1171``); why it moved was not analysed.


5. Views of the low-power level
===============================

``make lp-views`` wrote the level's views and test views, the memory
test's procedure among them, and ``make lp-views-readback`` read them back;
the LEF was compared with release 1.1's LEF of the release run r49
(``flow/compare_lef.py``, as ``make lp-lef-compare`` does, against the
views that r49 wrote of the unchanged ECO layout):

.. code-block:: text

   read_views: pass, every item
   PASS STIL: 1648 patterns, 8 chains, 6712304 load bits read back equal
   PASS chains: the chain file equals the netlist's 8 chains and 4073 flip-flops
   PASS pattern simulation: 1648 patterns from the STIL, 0 and 0 differ (seeds 1 and 2)
   PASS memory test: the STIL holds the 17 steps of the procedure
   PASS memory test simulation: the procedure's STIL, seeds 1 and 2, 87354 cycles
   compare_lef: outline and pins equal (SIZE 2046.24 x 1462.86, 181 pins)


6. Compact derivative
=====================

The compact derivative's floorplan changed (Release Notes, section 3.11;
Design Review, rows 127 and 131): the spectrum channel is 85 um and the
butterfly channel 265 um, the west pins are placed from release 1.6's
channels (every signal pin of the first DEF equals run r49's), and the
collars' strips are sized at 70% fill. Trials at 4 layout threads, and the
level's own layout:

.. code-block:: text

   channels (um)   flow                          outcome
   105 / 225       r53's                         global route -1.381 ns (multipliers), TNS -13.37 ns
   105 / 245       r52's lp settings, fill 0.82  placement stopped: u_acc_cross collars at 136% of their strip
   105 / 245       the same, fill 0.70           global route +0.036 ns, last repair stage passed;
                                                 crosstalk stage -0.16 to -0.29 ns over rounds 3 to 5
   95 / 255        the same                      global route +0.527 ns; 1,249 cells under u_bank_b1
   85 / 265        the same                      global route +0.425 ns; 900 cells under u_bank_b1, no
                                                 FFT register; crosstalk stage converged in 5 rounds
   85 / 265        r53's (the level's layout)    global route +0.169 ns (multipliers +0.491 ns), last
                                                 repair stage passed (setup +0.475 ns); crosstalk stage
                                                 left 4, then 1 net over its margin after 5 rounds

The crosstalk stage of the level's layout, with the changes of commits
6effda4 and 02539c4:

.. code-block:: text

   round 0: setup -1.1185 ns, hold -0.0600 ns, 75 quiet nets over their margin
   round 1: 56 drivers resized, 19 nets spaced; setup -0.0220 ns, 8 over
   round 2: 6 drivers resized, 2 nets spaced; setup +0.0097 ns, 5 over
   round 3: 5 drivers resized, 0 nets spaced; setup +0.0145 ns, 4 over
   round 4: 4 drivers resized, 0 nets spaced; setup +0.0143 ns, 3 over
   round 5: 3 drivers resized, 0 nets spaced; setup +0.0143 ns, 1 over
   left: xtalk_repeater_net12846 (scan_en tree, sg13g2_buf_16), 62 fF of
     coupling in 137 fF, bound 0.489 V against a margin of 0.419 V

The nets that the stage could not quiet belong to the scan_en tree: a tree
buffer in the north band drives collar scan-enable pins south of bank row
A, and its wire runs round the bank. A split puts a copy of the driver at
the bank's near side, in the passage between the banks, which is kept free
of cells, so the copy lands beside it and its own net runs round too. No
sign-off, patterns or views were made for the compact derivative. A trial
of the same layout with eight rounds (a scratch copy of the stage, not
committed) left one net over its margin after each of rounds 5 to 8, each
round splitting that net again.


7. Layouts kept from release 1.6
================================

Release 1.0 and the fast grade were laid out again in build folders of
their own with the flow of commit 02539c4 and the unloaded-buffer loop of
213a641, from run r49's synthesized netlists, at 4 layout threads. Their
clock, last repair and (fast grade) crosstalk stages ran again, since
their scripts changed, and wrote the same databases, so the later stages
were not redone: release 1.0's ``final.def`` is 38ce7aa520ec and the fast
grade's 318f621e609d, both run r49's. The ECO layout's inputs did not
change, and its ``final.def`` stays c57212a009fa, run r49's.


8. Not run
==========

The compact derivative's sign-off, patterns, memory test power and views;
``--release`` on either level; the release run of release 1.7 from a clean
checkout.
