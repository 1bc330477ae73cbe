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
a figure that the stage does not produce.

====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============
Run   Commit      Stage reached                WNS (ns)    TNS (ns)  Hold (ns)  Overflow  Router DRC  Area (um2)
====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============
r01   636e3a1     synthesis, 14 iterations     +0.172 [1]  -         -          -         -           442,871
r02   636e3a1     global placement, 14 it.     +0.820      0.000     -          -         -           530,000 [2]
r03   de61968     synthesis, 16 iterations     +0.188 [1]  -         -          -         -           450,365
r04   ad6c8bb     global placement, 16 it.     +1.021      0.000     -          -         -           529,888
r05   0516bde     GDS, full sign-off PASS      +1.028 [3]  0.000     +0.079     0         0           582,987
====  ==========  ===========================  ==========  ========  =========  ========  ==========  =============

[1] Synthesis' own layout estimate with a 10% derate. Its ideal-clock report
with wires by fan-out reads lower (-0.70 ns at r01, -0.50 ns at r03) on the
CORDIC adders, which placement does not confirm.

[2] Derived from the placed utilization of 55.5% over the L-shaped core of
that outline, less the macros. Placed area includes the scan flip-flops, the
``scan_en`` buffer tree and the placement repair.

[3] Sign-off figures on its own extraction. Hold is the worst of both modes
at the fast corner (shift mode, +0.079 ns; functional mode +0.123 ns).

``signoff.csv`` holds the main figures of r05 and is written by the sign-off
command's ``--record`` option. Its ``record`` check holds later runs to it.

2. Records
==========

* ``r01_first_synthesis.rst``: cell count and the choice of 16 CORDIC
  iterations.
* ``r04_placement.rst``: the first placement on the L outline with scan, and
  its timing.
* ``r05_signoff.rst``: the routed layout, the full sign-off run and the
  fixes on the way to it.
