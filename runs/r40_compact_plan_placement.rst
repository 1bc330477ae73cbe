..
   ============================================================================
   r40_compact_plan_placement.rst : compact derivative's plan figures, placements
   ============================================================================

=====================================================
r40: Plan Figures and Placements of the Compact Level
=====================================================

Run r40 collects the figures that the plan of the compact derivative
(Spectrum Engine Specification, section 15) rests on and the placement
trials that set its bands. The level's RTL and netlist are the low-power
level's (release 1.3, 32,663 cells); each trial ran the level's flow
(``make compact-place``, then the clock and route stages for the last one)
from the floorplan on.


1. The L's figures by group
===========================

The project's group timing script (``flow/group_timing.py``) timed the
signed-off low-power layout of run r38 from its sign-off folder, one timer
session a mode and corner, on the sign-off's extraction. The plan's budgets
start from these slacks (ns).

============  ==========  ==========  ==========  ==========  ===========  ===========
Group         func slow   func slow   func fast   shift slow  shift slow   shift fast
              setup       hold        hold        setup       hold         hold
============  ==========  ==========  ==========  ==========  ===========  ===========
sram_reads    +0.958      +4.847      +1.734      +32.448     +4.847       +1.734
sram_writes   +2.005      +0.326      +0.125      +33.495     +0.326       +0.125
advance       +1.025      +0.587      +0.158      +32.515     +0.587       +0.158
multipliers   +0.515      +0.413      +0.128      +28.871     +0.371       +0.107
ahb           +5.361      +0.491      +0.160      +25.361     +0.491       +0.160
all           +0.515      +0.326      +0.107      +6.856      +0.274       +0.071
============  ==========  ==========  ==========  ==========  ===========  ===========


2. Placement trials
===================

Each trial changed the band heights or the density target on the evidence
of the one before. The figures are the flow's placement report (slow corner,
placement estimates, ideal clocks), in ns.

========================================  ========  ========  ========  ============
Trial                                     WNS       Advance   SRAM out  Multipliers
========================================  ========  ========  ========  ============
1: spectrum 130, butterfly 161, 0.72      -0.188    +1.377    +0.325    -0.188
2: spectrum 110, butterfly 200, 0.72      -1.860    +1.435    +0.892    -1.860
3: 105, 225, shared keep-out, 0.72        -0.776    +1.410    +0.763    -0.776
4: as 3, density target 0.80              +0.308    +1.228    +0.854    +0.308
========================================  ========  ========  ========  ============

In trial 1 the worst paths ran from the twiddle registers into the FFT's
partial-product registers, and the path listing put part of each
multiplier below bank row B in the spectrum channel, for example a
``sg13g2_xnor2_1`` at (1,320, 454) um driving a cell at (1,326, 299) um:
150 um in a straight line across ``u_bank_b1``, which the router can only
pass around. The FFT's cells did not fit the butterfly channel. Tracing
every unnamed cell forward to the registers or macros that it feeds gave
the units' placed areas of the specification's section 15.4 (FFT engine
156,849 um2, phase pipelines 188,222 um2, accumulator 77,275 um2). Trial 2
widened the butterfly channel, but the placer still split a multiplier
across the same macro and the miss grew. Trial 3 sized the bands from the
units' areas, with the overlap row on the keep-out of bank row A, and still
spilled. The density target of 0.72 left the placer no room to keep a
multiplier's cells together in a band that the unit fills to about 68%, so
trial 4 raised it to 0.80, and the multipliers stayed in their channel.

The last trial's later stages are listed below.

==============================  ===========================================
Stage                           Figures
==============================  ===========================================
clock tree                      WNS +0.878 ns, advance +0.942 ns, hold (fast)
                                +0.087 ns, shift hold +0.053 ns after repair,
                                ``clk_dsp`` registers 1.716 to 1.826 ns
global route                    18.63% of the resources, 0 gcell edges over
                                capacity, tightest tile 105% at (374, 648) um
                                by the west column's corner; WNS +0.717 ns
detailed route                  WNS +0.687 ns, hold (fast) +0.081 ns,
                                0 router violations, 0 antenna nets
last repair stage               setup +0.686 ns, hold +0.105 ns, shift hold
                                +0.085 ns, 627 nets rerouted
==============================  ===========================================

The global route used 18.63% of Metal2 to Metal5 against the 17.7% that the
plan scaled from the L. The 12 clock gates whose registers lay more than
220 um apart were split after the first placement, against 11 on the L.
