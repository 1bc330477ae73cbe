..
   ============================================================================
   r37_lp_layout.rst : layout trials and closure of the low-power level
   ============================================================================

================================================
r37: Layout of the Low-Power Level
================================================

The low-power level ``spectrum_engine_lp`` is a full build of the release 1.3
RTL (release 1.1 with the clock gates of ``eco/low_power.patch``) at
8.51 ns in the outline and with the pins of release 1.1. Run r37 collects
the layout trials that decided its settings (``flow/lp/config.tcl``) and
the layout that closed, at commit 4cdcead. Each trial's power is the
sign-off's, from ``signoff run signoff/spectrum_engine_lp.toml --only
parasitics,power`` on that trial's final layout. Skew and clock slew are
the project's own checks on the sign-off's extraction at the slow corner
with maximum RC.


1. Trials on the release 1.1 RTL
================================

The level's flow was first run on the release 1.1 RTL (``LP_PATCH=``), to
measure the layout measures I1 and I2 of the specification, section 14.3,
apart from the RTL. The table gives the figures.

===============================  ========  ========  ==========  ==============================
Trial                            Power mW  Clock mW  Skew ns     Note
===============================  ========  ========  ==========  ==============================
block settings                   42.508    5.279     0.211       last stage fails on slew
sink clusters up to 100 um (I1)  42.178    5.075     0.169       745 tree buffers against 922
I1 and power recovery (I2)       42.135    5.075     0.173       logic 6.585 to 6.545 mW
I1 and register balance          43.534    6.397     0.121       184 buffers grown
===============================  ========  ========  ==========  ==============================

I1 saved 0.33 mW and I2 0.04 mW, against 0.60 and 0.30 mW in the plan. A
fresh build of the release 1.1 RTL reads 42.51 mW, 0.43 mW under the ECO
layout of release 1.1, and misses the 150 ps register skew budget without
a balance.


2. Trials on the release 1.3 RTL
================================

The patched RTL took 5.4 mW off the same flow at once: 37.116 mW with the
block's settings, clock network 3.78 mW and registers 7.42 mW. That layout
missed the register skew budget (0.180 ns), and the last repair stage
stopped on its own slew guard (least slew slack 7.8% of the limit, against
15%). The trials below each changed the settings on the evidence of the one
before.

==============================================  ========  ========  ========  ============================
Trial                                           Power mW  Clock mW  Skew ns   Result
==============================================  ========  ========  ========  ============================
p8: I1, gates centred, the fast balance, I2     37.711    4.430     0.107     clock slew 0.117 ns, fails
repeaters on tree nets that cannot grow         -         -         -         spread 0.408 ns, abandoned
gates split over 150 um at the clock stage      38.029    4.801     -         37 splits; scan enable slew
split over 220 um, gates beside first buffer    38.059    4.801     -         7 gate copies over 1.0 ns
split after the first placement instead         38.497    5.245     -         passes; 48 leaves grown
balance only by delaying early branches         37.398    4.156     0.120     every check passes
==============================================  ========  ========  ========  ============================

The causes, in order. In p8 the first net of the tree behind
``u_separation_unit.u_direct_gate`` reached 0.116 ns of clock slew at
maximum RC against the 0.110 ns limit: 11 of the gate's 48 registers lay on
the far side of an FFT bank, and the net crossed the macro on Metal5, the
one signal layer above it, from a buffer that the gate could not drive at a
larger size. A repeater halfway could not be placed over the macro, so the
legalizer put it beside the far registers, and a second repeater followed
on the next pass, 0.4 ns of spread. The flow now splits a gate whose
registers lie in two groups more than 220 um apart (two-means on the
register places): a copy on the same enable, test enable and clock takes
the further group. At 150 um, 37 gates split and the clock network rose by
0.37 mW; the phase pipelines' gates are never split, so that the advance
enable keeps its loads. Split at the clock stage, the copies hung on the
scan enable nets, which the layout flow does not time in the functional
mode, and the sign-off read 1.09 ns there against 1.0 ns; split after the
first placement, they join the scan enable tree that placement builds.
The tree builder also put a gated tree's first buffer up to 40 um from its
gate, which drove that wire at 0.10 ns; each gate now moves beside that
buffer. Last, the fast grade's balance grew the drivers of the late
branches first, 48 leaf buffers from sg13g2_buf_4 to sg13g2_buf_8, which
took the clock network from 4.16 to 5.25 mW. Delaying only the early
branches, with a window of 0.11 ns at the clock stage and a second balance
on the routed wires above 0.135 ns, met the budget with 3 buffers at the
clock stage and 68 on the routed layout.


3. Closing layout
=================

``make lp-layout`` at commit 4cdcead, then the sign-off groups parasitics,
power, slack, clocks and electrical, and ``make lp-checks``.

::

    flow: 11 clock gates split
    flow: 79 clock gates moved beside their tree's first buffer
    flow: Registers of clk_dsp at maximum RC, round 0: 3519, 1.437 to 1.629 ns, spread 0.192 ns
    flow: Changes: 0 grown, 68 inserted
    flow: Registers of clk_dsp at maximum RC, round 1: 3519, 1.503 to 1.629 ns, spread 0.126 ns
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    figures: power_mw=37.398 period_ns=8.51 setup_slack_ns=0.51541 hold_slack_ns=0.070963
    pass  spectrum_engine_lp.register_skew.clk_dsp: 0.120 ns (func), budget 0.150 ns
    pass  spectrum_engine_lp.register_skew.clk_fabric: 0.029 ns (func), budget 0.150 ns
    check_clock_slew: pass

The power by kind against the same flow on the release 1.1 RTL and against
release 1.1 is given below.

===============  ===========  ================  ===========
Kind (mW)        Release 1.1  Flow, 1.1 RTL     Closing
===============  ===========  ================  ===========
clock network    5.784        5.279             4.156
registers        11.170       11.227            7.430
other logic      6.695        6.709             6.522
SRAM macros      19.294       19.293            19.291
total            42.943       42.508            37.398
===============  ===========  ================  ===========


4. Not checked
==============

Each setting was tried once; tree and balance results move by about
0.3 mW between trials. The trials before the last were measured with the
groups named above, not a whole sign-off. The equivalence of a split gate
with its copy rests on the sign-off's equivalence check and the bench on
the final netlist.
