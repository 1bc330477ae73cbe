..
   ============================================================================
   r19_release_1_1.rst : sign-off and hand-off of release 1.1
   ============================================================================

===============================
r19: Release 1.1 Sign-off
===============================

Run r19 is the release run of release 1.1. A clean checkout of commit
de1ffcf ran ``make signoff`` from an empty build folder (20 min 55 s). It
rebuilt release 1.0 from RTL to GDS and signed it off, applied the release
1.1 patch, resynthesized the patched copy, ran the ECO stage on the release
1.0 database and signed the ECO layout off with its own configuration, each
followed by the project's own checks. On that build it then ran the release
bars on the release 1.1 configuration (8 min 9 s), ``make views`` and
``make views-readback`` on the release 1.1 layout, and ``make views`` on the
release 1.0 layout for the comparison of section 3. Continuous integration
(``.ci/run`` on another clean clone with an empty home folder) passed in
4 min 1 s.


1. Sign-off
===========

The verdicts of ``make signoff`` and of the release run are given below::

    SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_floorplan: 38 passed, 0 failed
    PASS scan shift: 8 chains traced and shifted
    ...
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    check_floorplan: 38 passed, 0 failed
    check_no_topmetal2: pass, no shape on TopMetal2 or TopVia2 in build/eco/pnr/final.gds
    check_clock_slew: pass
    PASS xcheck: no unknown output in 420 fabric cycles after reset
    PASS scan shift: 8 chains traced and shifted

    (--release, release 1.1)
    SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Both layouts reproduced the runs before them to the last digit: release 1.0
that of r17, and release 1.1 that of r18 (the ``record`` check of each
configuration compared 18 figures within 2%). The frozen check gave 19
cells added, 7 removed, 1 resized, none moved and 61 nets rerouted, within
the bounds of the specification, section 12.2.


2. Figures before and after
===========================

The table compares release 1.0 (r17) with release 1.1 (r19). Timing is the
sign-off command's, on its own extraction.

==========================================  =====================  =====================
Figure                                      r17                    r19
==========================================  =====================  =====================
cells after synthesis (``synth_cells``)     32,565                 32,558 (resynthesis)
flip-flops                                  3,739                  3,741
placed cells                                42,158                 42,170
cell area                                   599,674 um2            599,884 um2
setup WNS, func, slow                       +0.928 ns              +0.928 ns
setup WNS, shift, slow                      +6.614 ns              +6.616 ns
hold, func, fast                            +0.118 ns              +0.118 ns
hold, worst (shift, fast)                   +0.099 ns              +0.100 ns
slowest clock tree pin, slow corner         0.089 ns               0.089 ns (limit 0.110)
power, workload, typical corner             42.94 mW               42.94 mW
static IR drop VDD / VSS, 150 um straps     0.381 / 0.380 mV       0.381 / 0.380 mV
bench runs, lines, branches                 11, 99.2%, 98.6%       12, 99.5%, 99.1%
mutants, all and control                    93.3%, 90.0%           93.3%, 90.0%
DRC markers, router violations              0, 0                   0, 0
LVS                                         clean                  clean
==========================================  =====================  =====================


3. Views
========

The views of the release 1.1 layout were read back as in r14, and every item
passed::

    func   slow_1p08V_125C  rc_max    0.927606   0.927606   0.368160   0.368159    33     0 pass
    shift  fast_1p32V_m40C  rc_min    7.787738   7.787738   0.099585   0.099585    33     0 pass
    LEF pins drawn as GDS pin shapes                 181 pins, 0 rectangles uncovered: pass
    GDS label names = LEF pin names                  181 names; GDS only [], LEF only []: pass
    read_views: pass, every item

Against the release 1.0 views written from the same build, the LEF has the
same size and the same 181 pins, shape for shape; only its obstructions
differ (two lines more). The Liberty views have the same pins and arcs. The
``clk_fabric`` arcs move by up to 19.5 ps in clock to output and 15 ps in
setup and hold at the slow corner (8 ps at the fast corner), since two leaf
nets of the ``clk_fabric`` tree gained a sink, and the internal
``clk_fabric`` minimum period by 0.17 ns, far inside 20 ns. The ``clk_dsp``
arcs move by less than 1 ps.


4. Not run
==========

The long_count run was not repeated on release 1.1, whose change does not
reach the Gray count. The density figures per layer of the integration notes
were not measured again on the release 1.1 GDS.


5. Extra and density rules
==========================

As in r17, a scratch configuration with the kit's extra rules and density
rules switched on ran the drc check alone on the release 1.1 GDS of this
build (17 min 10 s)::

    pass deck: ran 862 KLayout rules, density; markers in build/signoff-drc-extra/drc
    pass gds/cells: 0 cells differ between the GDS and the database
    FAIL  drc          3 of 17 items passed, 1029 s

The 14 failing rules are the density rules that fail on release 1.0 too
(AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c, TM2.c), which
need the chip's fill (integration notes, section 6). M1Fil.h fails in 7
windows of 800 x 800 um against 8 on release 1.0. No other rule fails.
