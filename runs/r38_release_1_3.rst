..
   ============================================================================
   r38_release_1_3.rst : release run of release 1.3
   ============================================================================

==========================================
r38: Release Run of Release 1.3
==========================================

Run r38 is ``make signoff`` from a clean checkout of commit 0e6299d: release
1.0, the ECO layout of release 1.1, the fast grade and the low-power level
``spectrum_engine_lp``, each rebuilt from its RTL and signed off with its
own configuration and the project's own checks. A first attempt stopped in
the fast grade's sign-off when the disk filled (``No space left on
device``); the build folders of earlier trials were removed and the run was
started again from an empty build folder. The figures below are those of
the second attempt.


1. Verdicts
===========

The verdict of each configuration and its workload power are given below.

================  ==============================  =========  ========
Level             Configuration                   Verdict    Power mW
================  ==============================  =========  ========
release 1.0       ``spectrum_engine.toml``        PASS, 30   42.937
release 1.1 ECO   ``spectrum_engine_eco.toml``    PASS, 31   42.943
fast grade        ``spectrum_engine_fast.toml``   PASS, 31   49.426
low-power level   ``spectrum_engine_lp.toml``     PASS, 31   37.398
================  ==============================  =========  ========

``make signoff`` took 58 min 44 s and ended with exit status 0. Every own
check passed on every level: the floorplan and scan check (38 items), no
shape on TopMetal2, the clock-path slew at every tree pin at each corner and
mode (worst 0.089, 0.089, 0.090 and 0.096 ns at the slow corner), the
register skew of ``clk_dsp`` (0.130, 0.130, 0.120 and 0.120 ns against
150 ps) and ``clk_fabric`` (0.029, 0.029, 0.036 and 0.029 ns), the scan
shift through all 8 chains of each final netlist and the four-state reset
check on each RTL and final netlist. The low-power level's sign-off compared
its figures with those recorded in r37, kept its ports, pins and outline
against release 1.1's final DEF (``frozen``), and met its goals (power
37.398 mW against 38.6, outline, segment period 3,113 against 3,400). Its
mutant draw kills 28 of 30 and 17 of 20 control mutants.

The final DEFs of release 1.0, 1.1 and the fast grade equal those of r31,
and the low-power level's equals that of the sign-off run of r37 at commit
4cdcead::

    38ce7aa520ecf04fb8bf622eb8eaf48b54be16ce743dfcb8bee37d01b63314ab  build/pnr/final.def
    c57212a009fa0bb5babdc160301bc2468fe11a915d969239f55082037c50f7f5  build/eco/pnr/final.def
    091774df03a141500b2eeb0b89b3d9564b81a83cc3c9c612c7eea07c0920f919  build/fast/pnr/final.def
    9f00e87fc75d650d7c3324b5656ff65d232712440cf5920b937e9f4e49e26159  build/lp/pnr/final.def

After ``make signoff``, in the same checkout: ``signoff run
signoff/spectrum_engine_lp.toml --release`` gave ``SIGNOFF PASS`` with the
release bars (release true, 31 checks, 11 min 6 s). ``make lp-views views``
wrote the hand-off views of the three implementations (12 min 51 s), and
``make lp-views-readback lp-lef-compare`` read the low-power level's back,
every item passing, and compared its LEF with release 1.1's::

    read_views: pass, every item
    func   slow_1p08V_125C  rc_max    0.515412   0.515414   0.325899   0.325899    33     0 pass
    shift  fast_1p32V_m40C  rc_min    7.862700   7.862700   0.070963   0.070963    33     0 pass
    outline: SIZE 2046.24 x 1462.86 against 2046.24 x 1462.86, ORIGIN None against None
    pins: 181 against 181, 288 shapes in the reference
    compare_lef: outline and pins equal


The proofs and comparisons of the patched RTL ran outside the release run
on the same RTL. ``make overlap-proof-lp`` (commit e07e979) proved the
overlap buffer's access order by k-induction on the low-power RTL and
reached all twelve covers (5 min 44 s). ``make ci`` at commit 5e29ec7, from
a clean clone with an empty home, passed its 14 steps in 13 min 13 s, the
lockstep check (12 entries, every gate under its open-share limit), the
bench on the low-power configuration and the per-unit proofs among them.


2. Before and after
===================

The low-power level against release 1.1 is given below: release 1.1 from
its release run r19, repeated by r31 on the same DEF, the low-power level
from this run. Power is the sign-off's, functional mode at the typical
corner over the workload's steady window of 105,960 ns.

==============================  ===========  ===========
Figure                          Release 1.1  Low-power
==============================  ===========  ===========
workload power (mW)             42.943       37.398
clock network (mW)              5.784        4.156
registers (mW)                  11.170       7.430
other logic (mW)                6.695        6.522
SRAM macros (mW)                19.294       19.291
setup, func, slow (ns)          +0.928       +0.515
setup, shift, slow (ns)         +6.616       +6.856
hold, func, fast (ns)           +0.118       +0.107
hold, shift, fast (ns)          +0.100       +0.071
register skew, clk_dsp (ns)     0.130        0.120
register skew, clk_fabric (ns)  0.029        0.029
clock-path slew, slow (ns)      0.089        0.096
cells after synthesis           32,558       32,663
cells placed                    42,170       42,443
cell area (um2)                 599,884      599,639
signal wire (m)                 1.869        1.852
IR drop, worst rail (mV)        0.381        0.334
bench_segment_cycles            3113         3113
==============================  ===========  ===========

The power by unit, from ``flow/power_breakdown.py`` on both sign-off
folders, is given below. The flat logic has no unit path.

============================  ===========  ===========  =========
Unit                          Release 1.1  Low-power    Change
============================  ===========  ===========  =========
(clock tree)                  5.691        3.963        -1.728
``u_fft_engine``              4.411        3.745        -0.666
(synthesized logic, flat)     4.291        4.342        +0.051
``u_bank_b1``                 3.274        3.270        -0.004
``u_bank_b0``                 3.267        3.268        +0.001
``u_bank_a1``                 3.183        3.183        +0.000
``u_bank_a0``                 3.182        3.181        -0.001
``u_acc_cross``               2.624        2.624        +0.000
``u_acc_auto``                2.621        2.621        +0.000
``u_spectrum_accumulator``    2.337        1.110        -1.227
(repair buffers)              2.000        1.807        -0.193
``u_window_unit``             1.136        0.377        -0.759
``u_sample_input``            0.949        0.950        +0.001
``u_overlap``                 0.827        0.826        -0.001
``u_dsp_crossing``            0.777        0.343        -0.434
``u_separation_unit``         0.686        0.255        -0.431
``u_host_interface``          0.416        0.415        -0.001
(hold buffers)                0.337        0.268        -0.069
``u_window``                  0.318        0.317        -0.001
``u_host_memory_port``        0.240        0.116        -0.124
``u_sequencer``               0.178        0.177        -0.001
``u_overlap_buffer``          0.100        0.101        +0.001
(port buffers)                0.083        0.124        +0.041
``u_reset_dsp``               0.010        0.010        +0.000
``u_reset_fabric``            0.005        0.004        -0.001
============================  ===========  ===========  =========

The SRAM macros are unchanged to within 4 uW, since their pins switch cycle
for cycle as before. The clock tree and the registers of the gated units
take the saving; the transform keeps most of its register power, since its
data path is busy in 74% of the cycles.


3. Not checked
==============

The project's own equivalence job (``make lp-equiv``) was not repeated: it
left 26 compare points of the r37 layout's final netlist, which this run
rebuilt to the same DEF, undecided at its 3,600 s budget, where 11 gates
have copies that the layout made. The sign-off's equivalence check passed.
The kit's extra and density rules were not run on the low-power level's
GDS. The mutant draw is the sign-off's, with the locked bench.
