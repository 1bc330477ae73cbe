..
   ============================================================================
   r17_release.rst : sign-off and hand-off of release 1.0
   ============================================================================

==============================
r16 and r17: Release Sign-off
==============================

Run r16 rebuilt the block at commit 88eeb47 after the review fixes had come
together: the guard-bit CORDIC at 14 iterations (r06), synthesis on the cell
Liberty that sign-off times with (r09), the clock-path slew limit (r10) and
the corrected IR step (r12). It ran ``make signoff SIGNOFF_FLAGS=--record``
in the working build (7 min 14 s), ended with ``SIGNOFF PASS`` (29 checks,
the comparison not applicable since it wrote ``runs/signoff.csv``), and every
check of the project's own passed. The figures were committed at 7b9fd78.

Run r17 is the release run. A clean checkout of commit 7b9fd78 ran
``make signoff`` (8 min 40 s from an empty build folder), then on that build
``signoff run signoff/spectrum_engine.toml --release`` (7 min 14 s), a
scratch configuration with the kit's extra rules and density rules switched
on for the drc check alone, ``make views`` and ``make views-readback``, and
the long_count run on the sign-off command's bench. The figures of r16 and
r17 are the same to the last digit.


1. Sign-off
===========

The last lines of ``make signoff`` and of the release run are given below::

    PASS  ir           2 of 2 items passed, 330 s
    PASS  lvs          13 of 13 items passed, 394 s
    PASS  drc          3 of 3 items passed, 407 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    ...
    check_floorplan: 38 passed, 0 failed
    check_no_topmetal2: pass, no shape on TopMetal2 or TopVia2 in build/pnr/final.gds
    check_clock_slew: pass
    PASS scan shift: 8 chains traced and shifted

    (--release)
    SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path at the slow corner runs from the window memory's read
data to the window unit's coefficient register
(``u_window.u_macro/A_DOUT[0]`` to ``u_window_unit.window_entry[0]``), an
SRAM access as in r05. The worst hold is in scan shift at the fast corner.


2. Figures before and after
===========================

The table compares the signed-off layout of r05 (commit 0516bde) with the
release. Timing is the sign-off command's, on its own extraction.

==========================================  =====================  =====================
Figure                                      r05                    r17
==========================================  =====================  =====================
CORDIC iterations, guard bits (x/y, z)      16, 2 and 0            14, 6 and 7
worst phase error at full scale (LSB)       3.39 (probe)           1.79 (bound 1.84, r06)
cells after synthesis (``synth_cells``)     31,760                 32,565
flip-flops                                  3,695                  3,739
placed cells                                41,204                 42,158
cell area                                   582,987 um2            599,674 um2
utilization of the core box (sign-off)      46.7%                  47.3%
utilization of the L core, placed           -                      55.9% (target 54 +- 3)
setup WNS, func, slow                       +1.028 ns              +0.928 ns
setup WNS, shift, slow                      +6.577 ns              +6.614 ns
setup TNS                                   0.000 ns               0.000 ns
hold, worst (shift, fast)                   +0.079 ns              +0.099 ns
hold, func, fast                            +0.123 ns              +0.118 ns
clock skew (sign-off)                       0.139 ns               0.130 ns
slowest clock tree pin, slow corner         not checked            0.089 ns (limit 0.110)
power, workload, typical corner             41.92 mW               42.94 mW
static IR drop VDD / VSS                    0.309 / 0.278 mV       0.381 / 0.380 mV
DRC markers, router violations              0, 0                   0, 0
LVS                                         clean                  clean
wire length                                 1,768,915 um           1,866,496 um
==========================================  =====================  =====================

The cell count grew by 2.5% with the guard bits, within the frozen outline.
The setup slack is 0.10 ns below r05's. On the earlier netlist the
clock-path slew limit alone cost 0.14 ns (r10).


3. Extra and density rules
==========================

The scratch configuration (a copy of ``signoff/spectrum_engine.toml`` with
``extra_rules = true`` and ``density = true`` in ``[decks]``) ran the drc
check alone on the release GDS with 4 cores in 17 min 43 s. The deck ran 862
rules. Every marker belongs to a density rule, as in r05, and no other rule
of the extra set found anything::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... [%]: 25.00'
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The density rules that fail are AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to
M5Fil.h, TM1.c and TM2.c. The block holds no fill, and TopMetal2 belongs to
the chip; the integration notes give the block's density per layer.


4. Hand-off views
=================

``make views`` wrote every view of the release (LEF, a Liberty view and a
SPEF for each corner, the netlist, the constraints of each mode and corner,
the GDS), and ``make views-readback`` read them back in fresh sessions as in
r14. Every item passed. The timing sessions agree with the sign-off within
the tolerance of 1 ps, as below.

=====  ===============  ======  ==========  ==========  ==========  ==========
Mode   Corner           SPEF    Setup (ns)  Sign-off    Hold (ns)   Sign-off
=====  ===============  ======  ==========  ==========  ==========  ==========
func   slow_1p08V_125C  rc_max  0.927607    0.927606    0.368160    0.368159
func   fast_1p32V_m40C  rc_min  3.491972    3.491972    0.117876    0.117876
shift  slow_1p08V_125C  rc_max  6.614167    6.614167    0.311643    0.311644
shift  fast_1p32V_m40C  rc_min  7.787289    7.787289    0.099363    0.099363
=====  ===============  ======  ==========  ==========  ==========  ==========

The first ``make views`` failed. Before a generated constraint file enters the
views, a second timing session must reproduce every endpoint of the first
within 0.01 ps, and in scan shift at the fast corner 11 endpoints of the
CORDIC differed by 0.02 ps::

    views_sdc: FAIL, shift fast_1p32V_m40C: 11 endpoints differ by more than 0.010 ps

The timer keeps times in single precision, and at the 38 ns arrivals of the
shift mode one unit in the last place is 0.007 ps, so the two sessions,
which sum the same delays in another order, can differ by a few units. The
comparison now allows 0.1 ps (commit after 7b9fd78; the layout is not
affected), and every file passed.


5. Long segment count
=====================

The long_count run of r13 was repeated on the sign-off command's bench of
this build, which holds the guard-bit CORDIC and the regenerated cases::

    bench +verilator+seed+1 +test=long_count +segments=32769 +period_ns=8.51

It ended with ``BENCH PASS`` after 216 s of wall time (869.1 ms simulated,
102,128,537 ``clk_dsp`` cycles). SEGMENTS_DONE counted to 32,769 without a
step back, all 2,048 RESULT words matched 32,769 times the periodic case's
sums, and the mean segment period was 3,115.0 cycles over segments 3 to
32,767. The same run on the
mutant build of this sign-off run with mutant 5 switched on
(``+signoff_mutant=5 +verilator+rand+reset+1``; bit 15 of the Gray count's
fabric synchronizer stuck at 0, the same survivor as in r13) ended with
``BENCH FAIL`` after 513 s::

    868759977.528 ns  ERROR  SEGMENTS_DONE at the end of the run: 0x000c reads 0x00007ffe, expected 0x00008001

so long_count still kills it.


6. Static drop at two strap pitches
===================================

The sign-off run gives the drop with the chip's TopMetal2 straps 150 um
apart. A scratch configuration with feed points generated the same way at a
300 um pitch ran the layout checks alone on this build (4 min 12 s, seven
checks passed). The flow's own analysis (``make ir``) was run at both
pitches as well, at the tool's default activity. The figures are below, at
the typical corner.

==========  =============  ===================  ===================  ===========================
Pitch       Feed points    VDD drop             VSS drop             Flow's own (VDD / VSS)
==========  =============  ===================  ===================  ===========================
150 um      446 / 396      0.381 mV (0.032%)    0.380 mV (0.032%)    5.13 / 5.11 mV at 145 mW
300 um      223 / 204      0.370 mV (0.031%)    0.726 mV (0.061%)    5.45 / 5.45 mV at 145 mW
==========  =============  ===================  ===================  ===========================

The sign-off figures are at the workload's 42.94 mW. At 300 um a VDD strap
happens to run 10 um below the worst cell of the 150 um case, so the VDD
drop is a little lower. The density of the release GDS per layer is given in
the record of r15, section 6.
