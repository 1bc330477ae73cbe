..
   ============================================================================
   r42_release_1_4.rst : release run of release 1.4
   ============================================================================

==========================================
r42: Release Run of Release 1.4
==========================================

Run r42 is ``make signoff`` from a clean checkout of commit 45e5a8e: release
1.0, the ECO layout of release 1.1, the fast grade, the low-power level and
the compact derivative ``spectrum_engine_compact``, each rebuilt from its
RTL and signed off with its own configuration and the project's own checks.


1. Verdicts
===========

The verdict of each configuration and its workload power are given below.

================  =================================  =========  ========
Level             Configuration                      Verdict    Power mW
================  =================================  =========  ========
release 1.0       ``spectrum_engine.toml``           PASS, 30   42.937
release 1.1 ECO   ``spectrum_engine_eco.toml``       PASS, 31   42.943
fast grade        ``spectrum_engine_fast.toml``      PASS, 31   49.426
low-power level   ``spectrum_engine_lp.toml``        PASS, 31   37.398
compact level     ``spectrum_engine_compact.toml``   PASS, 30   38.324
================  =================================  =========  ========

``make signoff`` took 66 min 20 s and ended with exit status 0. Every own
check passed on every level: the floorplan and scan check (38 items on the
L, 34 with the compact targets, 71.92% of the rectangle's core placed), no
shape on TopMetal2, the clock-path slew at every tree pin at each corner
and mode (worst 0.089, 0.089, 0.090, 0.096 and 0.092 ns at the slow
corner), the register skew of ``clk_dsp`` (0.130, 0.130, 0.120, 0.120 and
0.118 ns against 150 ps) and ``clk_fabric`` (0.029, 0.029, 0.036, 0.029 and
0.032 ns), the scan shift through all 8 chains of each final netlist, the
four-state reset check on each RTL and final netlist, and the equivalence
jobs of the low-power and compact levels with their gate copies merged
(11 and 12 copies, both EQUIVALENT). The compact level's sign-off compared
its figures with those recorded in run r41 and met its goals (die
1,911,254 um2 against 1,920,000, power 38.324 mW against 38.6, segment
period 3,113 against 3,400). Its mutant draw kills 28 of 30 and 17 of 20
control mutants, with the survivors of the low-power level's draw.

The final DEFs of the four earlier implementations equal those of run r38,
and the compact level's equals that of run r41 at commit 2bc0748::

    38ce7aa520ecf04fb8bf622eb8eaf48b54be16ce743dfcb8bee37d01b63314ab  build/pnr/final.def
    c57212a009fa0bb5babdc160301bc2468fe11a915d969239f55082037c50f7f5  build/eco/pnr/final.def
    091774df03a141500b2eeb0b89b3d9564b81a83cc3c9c612c7eea07c0920f919  build/fast/pnr/final.def
    9f00e87fc75d650d7c3324b5656ff65d232712440cf5920b937e9f4e49e26159  build/lp/pnr/final.def
    02af1705f5573ef477293d9d534a6fa491cb796142d303d577d7bfc0ee74c16a  build/compact/pnr/final.def

The figures of the compact level against the low-power level are those of
run r41 (section 4 of its record), since the layout is the same.

After ``make signoff``, in the same checkout, ``make compact-lef-check
compact-views-readback compact-congestion-image`` (4 min 53 s) wrote the
compact level's hand-off views (LEF, Liberty and SPEF for each corner,
netlist, GDS, SDC for each mode and corner) into ``build/views_compact/``,
held the LEF to the plan (SIZE 1,636.32 x 1,168.02 um, 68 pins on the north
edge, 111 on the west edge, supply pins on TopMetal1) and read every view
back in fresh sessions, every item passing. The congestion picture equals
the one committed with run r41.

``signoff run signoff/spectrum_engine_compact.toml --release`` then gave
``SIGNOFF PASS`` with the release bars (release true, 30 checks, 7 min
47 s). As in earlier release runs, the kit's extra rules were left out for
a release of over 10,000 cells, and density is left to the chip's fill.
