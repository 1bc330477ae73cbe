..
   ============================================================================
   r46_release_1_5.rst : release run of release 1.5
   ============================================================================

==============================
r46: Release Run of 1.5
==============================

Run r46 is ``make signoff`` from a clean checkout of commit 2f9026d: release
1.0 from RTL to GDS, the release 1.1 ECO on its layout, the fast grade, the
low-power level and the compact derivative, each signed off with its
configuration and checked with the project's own checks, the
electromigration and crosstalk checks of release 1.5 included. It took
94 min 28 s (8 threads for the layout stages, 4 for the checks) and ended
with exit status 0. The release bars of the three repaired levels and their
views followed in the same checkout.


1. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS spectrum_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check of the three repaired levels compared their figures
with those recorded in run r45 and passed. The final DEFs:

.. code-block:: text

   level     sha256 of final.def (first 16)   equal to
   base      38ce7aa520ecf04f                 r42
   eco       c57212a009fa0bb5                 r42
   fast      318f621e609d5636                 r45
   lp        938766c9ad0db2c7                 r45
   compact   43ea875b1b36cd12                 r45


2. Own checks
=============

Every own check passed on every level: the floorplan and scan check (38
items on the L, 34 with the compact targets), no TopMetal2, the clock-path
slew (worst at the slow corner 0.089, 0.089, 0.090, 0.096 and 0.098 ns),
the register skew of ``clk_dsp`` (0.130, 0.130, 0.120, 0.123 and 0.115 ns),
the four-state reset check on the RTL and the final netlist, the scan shift
through 8 chains, and the equivalence of the low-power level's and the
compact derivative's final netlists with their gate copies merged.

Electromigration (per-cut reading; worst ratio to the limit):

.. code-block:: text

   level    fast-corner power    grid M1   grid vias  SRAM conn.  signal   clock    over   over, per area
   base     54.594 mW (1.271)    0.103     0.011      0.010       0.029    0.120    0      371
   eco      54.601 mW (1.271)    0.103     0.011      0.010       0.029    0.120    0      371
   fast     62.970 mW (1.273)    0.138     0.013      0.012       0.030    0.135    0      415
   lp       47.843 mW (1.279)    0.084     0.011      0.010       0.022    0.125    0      326
   compact  48.426 mW (1.276)    0.076     0.011      0.009       0.028    0.110    0      305

Crosstalk (ns; the sign-off's figure in brackets; headroom in V is the
least margin less bound 2 over the quiet nets):

.. code-block:: text

   level    setup func          hold func           hold shift          headroom   result
   base     +0.5677 (+0.9276)   -0.0133 (+0.1179)   -0.0133 (+0.0994)   -0.0477    4 open, at their rows
   eco      +0.5677 (+0.9276)   -0.0133 (+0.1179)   -0.0133 (+0.0996)   -0.0477    4 open, at their rows
   fast     +0.0185 (+0.2900)   +0.0838 (+0.0978)   +0.0838 (+0.0978)   +0.0363    pass
   lp       +0.1733 (+0.5159)   +0.0080 (+0.1074)   +0.0080 (+0.0709)   +0.0014    pass
   compact  +0.1033 (+0.9014)   +0.0530 (+0.1077)   +0.0529 (+0.0648)   +0.0013    pass

The open items of release 1.0 and the ECO layout pass at their figures:

.. code-block:: text

   OPEN  spectrum_engine.crosstalk.hold_func: hold bound in func: worst slack -0.0133 ns,
         u_fft_engine.butterfly_second_q[17]$_DFFE_PP_/Q -> u_bank_a0.u_macro/A_DIN[17], pending at -0.0133 ns
   OPEN  spectrum_engine.crosstalk.glitch_test: glitch on scan_en and test_mode trees: 6 nets over their margin,
         worst by 0.0403 V, pending at 0.0403 V
   OPEN  spectrum_engine.crosstalk.glitch_sync: glitch on synchronizer first-stage inputs: 1 nets over their
         margin, worst by 0.0477 V, pending at 0.0477 V


3. Figures of the repaired levels
=================================

.. code-block:: text

   figure                        fast       lp         compact
   setup func / shift, slow      +0.290     +0.516     +0.901     ns
                                 +6.024     +6.856     +6.811     ns
   hold func / shift, fast       +0.098     +0.107     +0.108     ns
                                 +0.098     +0.071     +0.065     ns
   workload power                49.457     37.397     37.941     mW
     clock network               7.616      4.156      4.376      mW
   cells placed, cell area       42,591     42,443     42,568
                                 598,761    599,793    602,802    um2
   signal wire                   1.817      1.852      1.763      m
   IR drop, VDD                  0.399      0.334      0.295      mV

The compact derivative's goals hold: die 1,911,254 um2 (at most 1,920,000),
power 37.941 mW (at most 38.6) and 3,113 cycles a segment (at most 3,400).


4. Release bars and views
=========================

In the same checkout, after ``make signoff``:

.. code-block:: text

   signoff run signoff/spectrum_engine_fast.toml --release      SIGNOFF PASS (31, release true), 10 min 25 s
   signoff run signoff/spectrum_engine_lp.toml --release        SIGNOFF PASS (31, release true), 9 min 41 s
   signoff run signoff/spectrum_engine_compact.toml --release   SIGNOFF PASS (30, release true), 7 min 52 s

``make fast-views fast-views-readback fast-lef-compare lp-views
lp-views-readback lp-lef-compare compact-views compact-views-readback
compact-lef-check`` took 17 min 27 s with exit status 0: each level's views
were written and read back with every item passed (the timing views equal
the sign-off's within 0.1 ps at every endpoint), the fast grade's and the
low-power level's LEF have release 1.1's outline and pins, and the compact
derivative's LEF has its planned size of 1,636.32 x 1,168.02 um with 68
pins on the north edge and 111 on the west edge.


5. CI
=====

``.ci/run`` in a clean clone of commit 2f9026d with an empty HOME passed
its 18 steps in 16 min 16 s, while this run went on beside it, and again
on commit 5a6a3c0 (the release 1.5 documents) in 14 min 38 s.
