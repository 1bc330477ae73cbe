..
   ============================================================================
   r18_eco.rst : the release 1.1 ECO, its bench and its layout
   ============================================================================

====================================
r18: Release 1.1 ECO and its Bench
====================================

Run r18 built the release 1.1 change (Spectrum Engine Specification, section
12) as an ECO on the release 1.0 layout of r17, checked it group by group
with the sign-off command and then signed it off whole in the working build.
The sign-off of both releases from a clean checkout follows as the release
run. The model is unchanged, since the
change leaves the arithmetic untouched, and its tests and the bench cases
stay as they are.


1. Change
=========

The patch ``eco/reset_order.patch`` changes ``rtl/host_interface.sv`` (the
fabric side of the crossings) and the bench. The fabric side takes a done
event only for a run that its own start write started, holds SEGMENTS_DONE
at 0 until such a start after a fabric reset, and resets the busy
synchronizer to 1, so that busy reads 1 for five cycles after a fabric
reset and no start is taken while an older run continues.

Before the sign-off run the size of the change was bounded by the goals of
the ECO configuration, from what the patch needs: at most 25 cells added (2
registers and 13 gates, with room for buffers that repair may add on the
rewired nets), 10 removed, 5 resized, none moved and 80 nets rerouted.


2. Layout
=========

The patch script compared the release layout's netlist with the netlist of
the patched RTL on 8,192 random vectors and found 30 changed and 2 new
registers, as designed, and no removed one: ``done_q``, ``irq_q``,
``segments_done_q[24:0]``, the three stages of ``u_sync_busy`` (reset value
1, stored inverted), and ``run_open_q`` and ``run_started_q``. It kept 55 old
gates with 33 inputs rewired and made 17 cells, of which two inverters
were swept again. The 15 that stay are the two flip-flops, two inverters and
11 copied gates. The new flip-flops are on the leaf nets
``clknet_leaf_13_clk_fabric`` and ``clknet_leaf_3_clk_fabric`` and in chain
7, which grew from 242 to 244 flip-flops.

The sign-off's frozen check of the ECO layout against the release layout
gives the figures below, all within their bounds. Ports, pins, outline,
placement and clock tree pass, with the 7 swept cells and the 2 new
flip-flops listed as exceptions.

==================  ======  =====  =================================================
Figure              Bound   r18    Note
==================  ======  =====  =================================================
cells added         25      19     15 of the patch, 4 fanout buffers of the repair
cells removed       10      7      swept: 6 gates of the old cones, 1 repair inverter
cells resized       5       1      the repair inverter on the rewired enable net
cells moved         0       0
nets rerouted       80      61     47 nets whose pins changed, 14 that the router
                                   touched beside them
==================  ======  =====  =================================================

The timing of the ECO layout by the sign-off command is given below beside
the release's, in both modes at both corners (worst slack of the whole
block; figures of the release run r19, equal to this run's). The ECO stage
ran no setup or hold repair, since the change missed neither.

=========================  =========  =========
Worst slack (ns)           r17        r19
=========================  =========  =========
setup, func, slow          +0.928     +0.928
setup, func, fast          +3.492     +3.492
setup, shift, slow         +6.614     +6.616
setup, shift, fast         +7.787     +7.788
hold, func, slow           +0.368     +0.368
hold, func, fast           +0.118     +0.118
hold, shift, slow          +0.312     +0.313
hold, shift, fast          +0.099     +0.100
router DRC, antenna nets   0, 0       0, 0
=========================  =========  =========

The worst paths of the block do not reach the changed registers, which lie
in the 20 ns ``clk_fabric`` domain. A timing session of the flow on its own
extraction, functional mode, gave the worst slack into the 30 changed and 2
new registers as below.

================================  =====================  =====================
Into the changed registers (ns)   release 1.0 layout     ECO layout
================================  =====================  =====================
setup, slow                       +7.441                 +7.226
setup, fast                       +8.208                 +8.162
hold, slow                        +0.490                 +0.491
hold, fast                        +0.173                 +0.173
================================  =====================  =====================

The picture ``images/eco_region.png`` shows the region of the new cells
(highlighted), about 144 x 165 um on the west side near the AHB pins.

Checks of the ECO layout in this run::

    make eco-equiv
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    signoff run signoff/spectrum_engine_eco.toml --only frozen,equiv,structure,crossings
    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  frozen       6 of 6 items passed, 73 s
    signoff run signoff/spectrum_engine_eco.toml --only slack,electrical,clocks,routing,antenna,placement
    PASS  placement    3 of 3 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        39 of 39 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  routing      6 of 6 items passed, 169 s
    signoff run signoff/spectrum_engine_eco.toml --only frozen,goals
    pass cells_added: 19 (at most 25)
    pass nets_rerouted: 61 (at most 80)
    make scan-shift SCAN_NETLIST=build/eco/pnr/final.v SCAN_LOG=build/eco/pnr/eco_4_final.log
    PASS scan shift: 8 chains traced and shifted

Both own checks of the stage were seen to fail on a bad input. The release
netlist against the patched RTL ends ``NOT-EQUIVALENT (exit 1)``, and the
patch script with ``segments_done_q[7]`` left out stops with "the patched
copy still differs" and exit status 1.


3. Bench
========

The release 1.1 bench passes all twelve entries of its sign-off list (8.3 s
of runs). Three entries use ``+power_order=fabric_alone`` from random
two-state starts with the simulator seeds 2, 4 and 11. In each, a start
write in the first cycle after the fabric reset, with the ``clk_dsp`` domain
not yet reset, is ignored, the STATUS read behind it reads 0x5, done,
``irq`` and SEGMENTS_DONE stay 0 through the 20 us gap and after the
``clk_dsp`` reset, and the runs that follow are bit-exact. The entry with
seed 11 also holds ``clk_dsp`` still for the first microsecond, through the
fabric reset.

With the tb part of the patch on the release 1.0 RTL, seven entries fail.
The three new entries fail first on::

    ERROR  STATUS behind a start write in the first cycle after the fabric reset, clk_dsp domain not reset, reads 0x00000004, expected 0x00000005

and later on the other two changes: ``SEGMENTS_DONE reads 16432647 ... with
no start write since the fabric reset`` (seed 4), and ``8771.088 ns ERROR irq
high with no start write since the fabric reset`` (seed 2, the case of
design review row 28). The entries resets seeds 1 and 3 and both handshakes
entries fail on ``SEGMENTS_DONE reads 1 ... with no start write since the
fabric reset``. Each of the three RTL changes reverted alone is caught by
five to seven entries.

Coverage of the release 1.1 bench is 99.53% of lines and 99.10% of branches
(release 1.0: 99.17% and 98.62%). Mutants: 28 of 30 over all modules and 18
of 20 in control logic, with the four survivors of the release (section 11
of the specification). Draws with other seeds found one survivor that the
change of the sign-off list had made (the overlap buffer's full flag two
samples early, caught before only by a stall pattern of stalls seed 2); a
one-segment run with a 4,000-cycle pause before its last two samples now
catches it in both stalls entries.


4. What failed on the way
=========================

- The patched RTL resynthesized with the release script differs from the
  release netlist far beyond the change: every made-up net name moves, and
  the held segment count loses its five inferred clock gates to
  multiplexers. A patch from a comparison by name was therefore not
  possible, and the patch script compares the netlists by simulation.
- An attempt to list the changed registers with the equivalence checker,
  the release netlist against the patched RTL with the release's hints,
  paired registers by behaviour wrongly and stopped at the first difference
  (``ahb_hresp``). It was dropped.
- The first patch copied 40 cells; keeping the old gates and rewiring one
  value of an old cone cut it to 15.
- The review of the change found that a start write with its address phase
  in the fifth cycle after a fabric reset is served while the draft called
  it ignored (design review, row 32), a wrong bound for STATUS after both
  resets (row 33) and three text faults (rows 34 to 36). The documents were
  corrected and the bench tests each case.
- The three random-start entries of release 1.0 all started from one state,
  because the sign-off command puts its own simulator seed in front of each
  run. Each random-start entry now names its own seed.

5. Whole sign-off of the ECO
============================

Last, ``make signoff-eco`` ran in the working build (7 min 35 s). The
sign-off command passed every check but ``record``, since
``runs/signoff.csv`` had no figures of the ECO configuration yet. The run
was repeated with ``SIGNOFF_FLAGS=--record`` (7 min 43 s)::

    PASS  gatesim      24 of 24 items passed, 171 s
    PASS  mutants      2 of 2 items passed, 171 s
    PASS  ir           2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spectrum_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's floorplan and scan check then failed on the ECO's final DEF
(utilization 57.97% against the placed target of 54 +- 3, chains 0 to 6
broken, a scan-enable fanout of 9). The release 1.0 final DEF fails it in
the same way: the check was written for the placed DEF, where no hold delay
cell sits in a chain and no antenna diode on the enable tree. It now has a
final stage for an ECO, which traces the chains through delay cells, counts
no antenna diode as a load, and holds utilization to within 0.1 point of
the start layout's, since the placed target was judged on the start's
placement. On the ECO layout it passes 38 of 38 items (utilization 57.97%,
+0.01 point), and with the placed DEF given as the start it fails (+2.05
points). The other own checks passed: no TopMetal2, clock-tree slew (worst
0.089 ns at slow, limit 0.110), the four-state reset check on the patched
RTL and on the ECO netlist, and the scan shift through all eight chains
(chain 7 of 244 flip-flops). The cell area is 599,884 um2, the power
42.94 mW, as for release 1.0 to the third digit.
