..
   ============================================================================
   r31_release_1_2_1.rst : release run of release 1.2.1
   ============================================================================

==========================
r31: Release Run of 1.2.1
==========================

Run r31 is the release run of release 1.2.1: ``make signoff`` from a clean
checkout of commit bd20b47. The sign-off command's ``lock`` check compared
the checkout's RTL, bench, test cases and limits with the locked copies of
release 1.2.1, byte for byte. It rebuilt release 1.0 from RTL to GDS,
applied the release 1.1 patch and ran the ECO stage on that layout, built
the fast grade from synthesis at 7.50 ns to GDS, and signed off all three
with the release 1.2.1 bench and the project's own checks. The run took
38 min 52 s on 4 threads for the checks and 8 for the layout stages. The
release bars, the views and the kit's extra rules followed.


1. Sign-off
===========

Every configuration passed, and the ``record`` check held each to its last
recorded figures (release 1.0 to r16's, release 1.1 to r18's and the fast
grade to r30's)::

    SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults

The main figures are given below.

=================================  ===========  ===========  ===========
Figure                             Release 1.0  Release 1.1  Fast grade
=================================  ===========  ===========  ===========
setup, functional, slow            +0.928 ns    +0.928 ns    +0.307 ns
setup, scan shift, slow            +6.614 ns    +6.616 ns    +6.024 ns
hold, worst of both modes, fast    +0.099 ns    +0.100 ns    +0.098 ns
register skew, ``clk_dsp``         0.130 ns     0.130 ns     0.120 ns
register skew, ``clk_fabric``      0.029 ns     0.029 ns     0.036 ns
``bench_segment_cycles``           3,113        3,113        3,116
lines, branches                    99.2, 98.6%  99.5, 99.1%  99.5, 99.1%
mutants, all and control           27 and 18    28 and 18    28 and 18
workload power                     42.94 mW     42.94 mW     49.43 mW
=================================  ===========  ===========  ===========

The mutant draws catch 28 of 30 and 18 of 20 in release 1.1 and the fast
grade, with the four survivors of r17. Release 1.0's draw catches 27 of 30:
the overlap buffer's write count without reset, which r25's draws and r31's
release 1.1 draw set aside as changing only a RAM's pins while idle, was
left undecided there once the macro ran on the project's model::

    note: survivor 13 (all): rtl/overlap_buffer.sv:35: u_overlap_buffer.write_count_q is never reset

Its reason is in the specification's section 11: every start clears the
count before a write.


2. Own checks
=============

On each layout the floorplan and scan check (38 items), no shape on
TopMetal2, the clock-path slew at every tree pin in both modes at three
corners (fast grade worst 0.090 ns, limit 0.110 ns), the register skew of
each clock, the four-state reset check on the RTL and the final netlist,
and the scan shift through all 8 chains of the final netlist passed::

    pass  spectrum_engine.register_skew.clk_dsp: 0.130 ns (func), budget 0.150 ns
    pass  spectrum_engine_eco.register_skew.clk_dsp: 0.130 ns (func), budget 0.150 ns
    pass  spectrum_engine_fast.register_skew.clk_dsp: 0.120 ns (func), budget 0.150 ns

``signoff/pending`` lists nothing.


3. Rebuilt layouts
==================

The final DEFs of release 1.0 and of the release 1.1 ECO equal r25's, and
the fast grade's equals r30's from the working build (sha256)::

    38ce7aa520ecf04fb8bf622eb8eaf48b54be16ce743dfcb8bee37d01b63314ab  build/pnr/final.def
    c57212a009fa0bb5babdc160301bc2468fe11a915d969239f55082037c50f7f5  build/eco/pnr/final.def
    091774df03a141500b2eeb0b89b3d9564b81a83cc3c9c612c7eea07c0920f919  build/fast/pnr/final.def


4. Release bars, views and extra rules
======================================

``signoff run signoff/spectrum_engine_fast.toml --release`` on the same
build passed in 9 min 44 s (``release`` true in its report, nothing left
unrun)::

    SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults

``make views``, ``make fast-views-readback`` and ``make fast-lef-compare``
took 9 min 11 s. The fast grade's views read back in fresh sessions with
every item passing: LEF and Liberty in a scratch top at each corner, with
``iq_ready`` clock to output 1.854, 1.095 and 0.668 ns at the slow, typical
and fast corners; the netlist, SPEF and hand-off SDC within 0.1 ps of the
sign-off at every mode and corner; and the GDS against the LEF (outline,
181 pin names, 288 pin shapes, no TopMetal2). Its LEF has the outline and
pins of release 1.1's; the obstructions differ (10,573 rectangles against
10,945)::

    read_views: pass, every item
    compare_lef: outline and pins equal

The kit's extra and density rules ran once on the fast grade's GDS of r30,
which r31 rebuilt to the same DEF, in a configuration of their own outside
the repository. As in r25, only the 14 density rules fail (the block
carries no fill).


5. Not run
==========

``make fast-equiv`` on the same build proved the fast grade's final
netlist equal to the patched RTL (equivalent, 24 s), beside the sign-off's
own ``equiv`` and ``rtl`` checks. The long_count run was not repeated. The CI entry ran on clean clones of
4dc2ac8 (5 min 2 s) and of the release 1.2.1 documents, apart from r31.
