..
   ============================================================================
   r24_fast_skew_after_repair.rst : skew set on the repaired clock tree
   ============================================================================

=============================================
r24: Skew Set on the Repaired Clock Tree
=============================================

Run r24 moved the skew script behind the clock tree's edge repair, so that
the groups count from the capture registers' final arrivals, and repaired
the edges of the new buffers before measuring every group once more. It was
signed off in the working build with ``--record``, whose figures replace
r23's in ``signoff.csv``.


1. Clock stage
==============

The report ``4_cts.skew.rpt`` gives the skew of each pin against its
capture registers after the last edge repair (2 buffers resized):

=====================  ==========================  ========  =========  =======  =======
Group                  Pin                         Arrival   Captures   Skew     Plan
=====================  ==========================  ========  =========  =======  =======
``overlap_read``       ``u_overlap`` ``A_CLK``     1.016     1.474      0.459    0.40
``window_read``        ``u_window`` ``A_CLK``      1.055     1.479      0.423    0.40
``accumulator_reads``  ``u_acc_auto`` ``A_CLK``    1.067     1.420      0.353    0.30
``accumulator_reads``  ``u_acc_cross`` ``A_CLK``   1.177     1.437      0.261    0.30
=====================  ==========================  ========  =========  =======  =======

Times are late arrivals at the slow corner in ns, with placement estimates.
The moved pins see 0.060 to 0.077 ns of clock slew.


2. Sign-off
===========

The sign-off passed every check, and so did the project's own checks
(floorplan and scan, 55.86% placed; no TopMetal2; clock-path slew, worst
0.092 ns at the slow corner; four-state check; scan shift through 8
chains)::

    SIGNOFF PASS spectrum_engine_fast: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ============  ============
Figure                                 r23           r24
=====================================  ============  ============
setup, functional, slow                +0.253 ns     +0.262 ns
setup, scan shift, slow                +6.081 ns     +6.084 ns
hold, functional, fast                 +0.127 ns     +0.119 ns
hold, scan shift, fast                 +0.104 ns     +0.109 ns
worst accumulator read                 +0.253 ns     +0.262 ns
register skew of ``clk_dsp``           0.256 ns      0.238 ns
cells placed                           42,323        42,286
workload power at 133.3 MHz            48.00 mW      48.06 mW
static IR drop, worst rail             0.352 mV      0.530 mV
=====================================  ============  ============

The worst read paths by SRAM are now ``u_acc_cross`` +0.262 ns, ``u_acc_auto``
+0.378 ns, ``u_overlap`` +0.384 ns and ``u_window`` +0.624 ns. The worst
path of the functional mode is that accumulator read; the multipliers
follow at +0.289 ns.
