..
   ============================================================================
   releases.rst : releases, closed and open items, known weaknesses
   ============================================================================

================================
Spectrum Engine Release Notes
================================

These notes give the releases of the spectrum engine with the commit and the
run that signed each off, the items that are closed, the items that are
open, and the known weaknesses of the design, its checks and its flow.
Section 5 gives the steps of the test command and of the sign-off build.
Every figure names the run that made it, and the run records are in
``runs/``. The targets and the measured results of each implementation are
tabled in the README.


1. Releases
===========

The releases are listed below with the commit of each release and the run
that signed it off with ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 10

   * - Release
     - Content
     - Commit
     - Run
   * - 1.0
     - The block with ``clk_dsp`` at 8.51 ns (117.5 MHz).
     - 7b9fd78
     - r17
   * - 1.1
     - Release 1.0 with one functional change of the fabric side, made as
       an ECO on its layout (Spectrum Engine Specification, section 12).
     - de1ffcf
     - r19
   * - 1.2
     - The fast grade at 133.3 MHz (Spectrum Engine Specification,
       section 13).
     - 4a0504f
     - r25
   * - 1.2.1
     - The fast grade with the findings of rows 44 to 50 of the Spectrum
       Engine Design Review closed (section 2.10).
     - bd20b47
     - r31
   * - 1.3
     - The low-power level ``spectrum_engine_lp`` (Spectrum Engine
       Specification, section 14).
     - 0e6299d
     - r38
   * - 1.4
     - The compact derivative ``spectrum_engine_compact`` (Spectrum Engine
       Specification, section 15).
     - 45e5a8e
     - r42
   * - 1.5
     - Electromigration and crosstalk checks on every level; the fast
       grade, the low-power level and the compact derivative repaired
       (Spectrum Engine Specification, section 16).
     - 2f9026d
     - r46
   * - 1.6
     - Production test of every level: a capture mode in the sign-off,
       stuck-at patterns from the project's own generator, proved on each
       final netlist, and the test views (Spectrum Engine Specification,
       section 17).
     - 4bc3511
     - r49

The RTL of release 1.0 is frozen at commit 62386e3 and the outline at
2,046.24 x 1,462.86 um. Releases 1.0 to 1.3 keep this outline and one set
of pins. The compact derivative of release 1.4 has a rectangular outline
of 1,636.32 x 1,168.02 um and pins of its own.

1.1 Release 1.7, in progress
----------------------------

Release 1.7 adds a memory built-in self-test of all eight SRAMs and a read
bypass for the stuck-at patterns to the low-power level and the compact
derivative (Spectrum Engine Specification, section 18; Spectrum Engine
Interface, section 12). Release 1.0, the ECO layout of release 1.1 and the
fast grade stay as released. The release is not signed off. What has landed
is given below, and section 3 lists what is open.

* RTL: a third patch, ``eco/memory_test.patch``, applied after the
  low-power patch, adds the controller and one collar per SRAM port behind
  the wrappers, the test registers and the read bypass. Each collar loads
  the expected word at each read's access and takes the compare in two
  cycles, and its compare logic is held still outside the test. Synthesis
  of the low-power level gives 37,232 cells and 517,730 um2 (release 1.6:
  32,663 and 462,506).
* Bench: the locked bench passes unchanged on the new RTL with the
  project's macro models (3,113 cycles a segment). The memory test bench
  (``tb/memory_test_tb.sv``) runs as the levels' second bench in the
  sign-off, 12 entries, two of them with a fault in every memory; 35 fault
  runs (``make memory-test-faults``) report the right memory, address, bit
  and background, and fail with the compare disabled. Mutants: 27 of 30 and
  19 of 20 caught on the low-power level (run r52), against 27 and 17 in
  release 1.6.
* Equivalence: the functional logic with the test logic held inactive is
  proved equal to the release 1.6 RTL of the level by induction in SBY
  (``make lp-test-equiv``, in CI), seen to fail on a changed bypass select.
* Layout: the low-power level is laid out again with the collars fenced
  along their macros' pin edges and the controller in the centre band. Its
  clock tree's leaves aim at 0.80 of the slew limit and its inner nets at
  0.68, and its workload power is 38.392 mW, within 38.6 (section 2.23).
  It signs off with every check passed (run r53), and every own check
  passed in run r53; but the clock slew check, which now reads the
  sign-off's extraction, finds
  ``u_spectrum_accumulator.u_product_gate.u_cell/CLK`` at 0.1112 ns
  against the clock path limit of 0.110 ns at the slow corner in all three
  modes, a known miss (run r54, section 4.46). Its stuck-at patterns reach 95.13% of the uncollapsed and 97.43%
  of the collapsed fault list and pass on the final netlist, and the memory
  test procedure passes on it. The compact derivative's new floorplan
  (channels of 85 and 265 um, release 1.6's pins) passes global routing
  and the last repair stage, but its crosstalk stage leaves one net over
  its margin, so it has no final layout yet (open item 3.11). Release 1.0,
  the ECO layout and the fast grade were not laid out again with this
  run's flow (section 3.12).

1.2 Release 1.6
---------------

Release 1.6 adds manufacturing test to every level (Spectrum Engine
Specification, section 17). A third mode, ``capture`` (``test_mode`` = 1,
``scan_en`` = 0, both clocks at 40 ns), is timed by the sign-off at every
corner on every level, and an own check times ``scan_en``'s transitions,
which every mode holds constant; both passed on the layouts of release 1.5
as they are (run r47), so every final DEF stays. The project's own pattern
generator and fault simulator (``flow/atpg/``) write stuck-at patterns for
each level's final netlist with their coverage by fault class, and the
patterns are simulated on that netlist in Verilator, with a sample of the
fault simulator's verdicts forced into it (run r48). Every views target
writes the level's test views: STIL patterns, chain description and
coverage report. The protocol was reviewed before the patterns were made
(Spectrum Engine Design Review, rows 98 to 111). The RTL, the bench and the
limits are those of release 1.5.

1.3 Release run of release 1.6
------------------------------

``make signoff`` from a clean checkout of commit 4bc3511 rebuilt and signed
off release 1.0, the ECO layout of release 1.1, the fast grade, the
low-power level and the compact derivative in the functional, shift and
capture modes. Each gave ``SIGNOFF PASS`` with every check of the project's
own passed, the scan enable check, the simulation of the level's stuck-at
patterns on its final netlist and the sampled fault check included (run
r49, 158 min). Every final DEF equals run r46's. The fast grade, the
low-power level and the compact derivative passed the release bars
(``--release``), and the views of release 1.1 and of those three levels,
with their test views, were written and read back, the capture mode's
constraints with the read-back of commit f38226a.

1.4 Release 1.5
---------------

Release 1.5 adds two checks of the project's own that the sign-off command
does not make, run in ``make signoff`` on the final layout of every level
(Spectrum Engine Specification, section 16): an electromigration check of
every grid piece and via array, every SRAM supply connection and every
routed wire and via at the fast corner with the workload's activity, and a
crosstalk check with setup timed with each coupling counted twice, hold
with none, and a bound of the coupled noise on the clock, reset, test-tree
and synchronizer input nets against the receivers' noise margins, which
``flow/noise_margin.py`` derives from the kit's transistor models.

On the layouts of release 1.4 no item was over its current limit, and
every level failed a crosstalk bound (run r43). Release 1.0 and the ECO
layout of release 1.1 keep their layouts and list their misses (section
3.4). The fast grade, the low-power level and the compact derivative take a
layout stage that repairs the bounds on the routed design: larger drivers
or double spacing on the quiet nets over their margins, and setup and hold
on the check's own parasitics (run r45). The compact derivative's clock
network now draws 4.38 mW, not 4.85, since its tree's leaf buffers are made
no larger than their slew aim needs, and the level recovers no power (run
r44). The RTL, the bench and the limits are those of release 1.4.

1.5 Release run of release 1.5
------------------------------

``make signoff`` from a clean checkout of commit 2f9026d rebuilt and signed
off release 1.0, the ECO layout of release 1.1, the fast grade, the
low-power level and the compact derivative. Each gave ``SIGNOFF PASS`` with
every check of the project's own passed, the electromigration and
crosstalk checks included, release 1.0's and the ECO layout's crosstalk
misses passing as open at their listed figures (run r46). Their final DEFs
equal those of run r42; the three repaired levels' equal those of run r45.
The fast grade, the low-power level and the compact derivative passed the
release bars (``--release``), and their views were written and read back.

1.6 Release 1.4
---------------

Release 1.4 adds the compact derivative ``spectrum_engine_compact``, the
release 1.3 function (the release 1.3 RTL and synthesized netlist) for a
floorplan without the front end's notch. Its outline is a rectangle of
1.911 mm2 at 1.4:1, sized by 70% utilization of cells and macros on the
release 1.3 netlist, against the 1.92 mm2 limit. The sample stream enters on
the north edge and the host bus on the west edge. The macros stand in four
rows flush with the east edge, with a free column on the west side for the
wires between the bands (Spectrum Engine Specification, section 15).

The plan was reviewed by a reviewer who had only the requirements, the
level's limits and that section, and its seven findings became rows 75 to
81 of the Spectrum Engine Design Review. The band heights and the placement
density target were set by four placement trials (run r40). The first full
layout signed off after one repair of the scan enable's nets (run r41). The
level's workload power is 38.32 mW against the 38.6 mW goal, 0.93 mW above
the low-power level.

The low-power level's own equivalence job now proves its final netlist:
each clock gate copy made in layout is checked against its original and
merged before the proof (run r39). The compact derivative's is proved the
same way. The README is short, and this document holds the release
history and the lists of closed, open and weak items.

1.7 Release run of release 1.4
------------------------------

``make signoff`` from a clean checkout of commit 45e5a8e rebuilt and signed
off release 1.0, the ECO layout of release 1.1, the fast grade, the
low-power level and the compact derivative. Each gave ``SIGNOFF PASS`` with
every check of the project's own passed (run r42). The final DEFs of the
four earlier implementations equal those of run r38, with equal sha256
sums, and the compact derivative's equals that of run r41. Its release bars
passed (``--release``), its views were read back, and its LEF has the
planned outline and pin edges.

1.8 Release 1.3
---------------

Release 1.3 adds the low-power level ``spectrum_engine_lp``. It is the
release 1.1 function at 8.51 ns and draws 37.40 mW on the workload, 12.9%
under release 1.1's 42.94 mW and under the 38.6 mW goal. It has the
outline, ports and pins of release 1.1, so the chip can take it in its place
(Spectrum Engine Specification, section 14).

The power of release 1.1 was first broken down by kind, unit and SRAM (run
r33). The SRAMs are enabled only for needed accesses, so the saving comes
from 20 clock gates on 1,504 data registers of six units that were clocked
while idle, and from the level's clock tree. The RTL change is one patch in
``eco/``, applied to a copy after the release 1.1 patch. Every gated
register keeps its release 1.1 value in every cycle. A lockstep simulation
against release 1.1 in every bench entry (run r34) and a proof for each
changed unit (run r36) hold this.

The Spectrum Engine Specification now derives the stream's schedule (3,146
and 3,115 cycles) phase by phase in section 5, and the overlap buffer's
proof has twelve covers (run r35). Release 1.2.1's fast grade
(specification, section 13) and release 1.1 (specification, section 12)
are unchanged, and their final DEFs rebuild to those of run r31.

1.9 Release run of release 1.3
------------------------------

``make signoff`` from a clean checkout of commit 0e6299d rebuilt and signed
off release 1.0, the ECO layout of release 1.1, the fast grade and the
low-power level. Each gave ``SIGNOFF PASS`` with every check of the
project's own passed (run r38). The low-power level's sign-off compared its
figures with those recorded in run r37 and checked the drop-in against
release 1.1's ports, pins and outline. Its release bars passed
(``--release``), its views were read back, and its LEF has release 1.1's
outline and pins. The final DEFs of release 1.0, 1.1 and the fast grade are
those of run r31, with equal sha256 sums.

The commits of release 1.3 that followed 0e6299d left its design,
constraints, bench and layout scripts unchanged. They changed documents and
the power breakdown script's grouping of the balance buffers.


2. Closed Items
===============

The items below are done and checked. Each names the run that shows it.

2.1 Documents
-------------

The Spectrum Engine Specification, the Spectrum Engine Interface, the
Spectrum Engine Design Review, the Spectrum Engine Integration Notes and the
Spectrum Engine Functional ECO Stage are in ``doc/``.

2.2 Reference model
-------------------

The bit-exact reference model with its tests is in ``model/`` and the bench
cases are in ``tests/cases/``. The CORDIC carries six guard bits on x and y
and seven on z, derived from an error analysis in the Spectrum Engine
Specification, section 3.2. ``CORDIC_ITERATIONS`` is 14, the count nearest
the 32,000-cell estimate by ``synth_cells`` (runs r06 to r08).

A model test pins the x and y guard width. Inputs just outside the windows
in which an iteration can take the wrong direction must give the phase of
exact arithmetic, which five guard bits fail (specification, section 3.2.2).
Seven guard bits pass it, and the register range checks reject them.

2.3 RTL
-------

The RTL of every unit and memory wrapper is at full size in ``rtl/``.

2.4 Testbench
-------------

The self-checking testbench in ``tb/`` has eleven runs, traced to the tests
that the requirements name (Spectrum Engine Specification, section 11). A
run of 32,769 segments lies outside the sign-off list (run r13).

2.5 Release 1.1 change
----------------------

In release 1.1 the fabric side takes a done event only for a run that it
started. It holds SEGMENTS_DONE at 0 until such a start, and it reads busy
1 until its synchronizer has refilled after a fabric reset. The two resets
thus need no order at power-up (Spectrum Engine Specification, section 12,
and Spectrum Engine Interface, section 8). The change was reviewed by a
reviewer who had only the requirements and the changed sections. The five
findings are fixed in the documents and tested (Spectrum Engine Design
Review, rows 32 to 36).

2.6 Release 1.1 patch and bench
-------------------------------

The release 1.1 patch and its bench are in ``eco/``, and ``make`` applies
them to a copy. The bench has twelve sign-off entries. In three of them the
``clk_dsp`` reset ends only after the fabric reset, from random start
states, and in one ``clk_dsp`` is stopped through the fabric reset. The new
entries fail on the release 1.0 RTL (run r18).

2.7 ECO stage
-------------

The ECO stage (``make eco-layout``) works on the routed release 1.0
database. It finds the changed registers by simulating both netlists and
patches their logic with 15 new cells. It then sweeps dead gates, places the
new cells with every start cell locked, routes the changed nets again, and
adds fill and writes the GDS. Its own sign-off configuration keeps ports,
pins, outline, placement and clock tree frozen and bounds the size of the
change (run r18).

2.8 Constraints and flow
------------------------

The constraints for both modes in ``constraints/`` carry a clock-path slew
limit. The flow in ``flow/`` holds synthesis, the L floorplan, macro and pin
placement, the power grid, scan chains, placement, clock trees, routing, the
ECO, fill and the GDS. Every step reads one cell library revision, the flow
platform's 0.1.3, which the sign-off command times with (run r09).

2.9 Release 1.2, the fast grade
-------------------------------

Release 1.2 is the fast grade at 133.3 MHz (Spectrum Engine Specification,
section 13), closed in runs r20 to r25. Its 7.50 ns budgets are derived from
the Liberty. A reviewer who had only the requirements, the grade's limits
and its sections reviewed them, and each finding is fixed in the plan or the
flow (Spectrum Engine Design Review, rows 37 to 43).

A full build of the release 1.1 RTL uses the block's scripts with the
grade's own settings and clock script (``flow/fast/``,
``constraints/fast/``, ``make fast-layout``). The read clocks of the overlap
buffer, the window table and the two accumulators come from earlier branches
of the tree, each through a buffer of its own, and are aimed at their
capture registers. The grade has its own sign-off configuration, which
checks the drop-in against release 1.1 with the sign-off's frozen table.
The sign-off and ``make fast-equiv`` check its equivalence with the release
1.1 RTL. Its hand-off views were read back, and its LEF equals release
1.1's in outline and pins.

2.10 Release 1.2.1
------------------

Release 1.2.1 closes the fast grade's open findings (Spectrum Engine Design
Review, rows 44 to 50).

The stream schedule in ``clk_dsp`` cycles is stated in the Spectrum Engine
Interface, section 3.6, and checked in every bench run with a steady source.
The check catches the accumulator busy-flag mutant that survived the fast
grade's draw, at any clock ratio (run r27). The workload run's poll of
SEGMENTS_DONE could fail a correct design at some ``clk_dsp`` periods,
8.50 ns among them, and is fixed (run r27).

The project's model of the overlap buffer's macro fails any run on a read
less than two cycles after the write of its address, or on a write over an
unread sample. It was seen to fail on altered RTL (run r28). A proof by
k-induction shows both orders on the RTL of the overlap buffer and its
control, and also covers a write over a sample that still owes its releasing
read (run r32).

The bench bounds the samples accepted by runs orphaned by a fabric reset
as well (run r29). A model test pins the CORDIC's guard width (section 2.2).

The register skew of each clock is measured on every layout. The fast
grade's registers are balanced within 150 ps at the clock stage and again on
the routed layout, judged on OpenROAD's extraction at the sign-off's maximum
RC (run r30). Its final netlist is again equal to the release 1.1 RTL by
the sign-off and by ``make fast-equiv``, and its views were read back (run
r31).

2.11 Release 1.3, the low-power level
-------------------------------------

Release 1.3 is the low-power level (Spectrum Engine Specification, section
14). Release 1.1's power is broken down by kind, unit and SRAM against the
floor of its accesses (run r33, ``flow/power_breakdown.py``). The plan of
measures with their estimates was reviewed by a reviewer who had only the
requirements and that section (Spectrum Engine Design Review, rows 51 to
65).

One RTL patch (``eco/low_power.patch``) adds 20 clock gates on 1,504 data
registers of six units. Each gate stands behind the ``clock_gate`` wrapper
with its test enable on ``scan_en``, and its enable comes from registers with
a reset that reset to 1. The release 1.1 bench passes unchanged on the
level's RTL, synthesized netlist and final netlist.

A lockstep comparison of every register and port with release 1.1 runs in
all twelve bench entries and holds each gate's open share in the workload to
its plan (``make lp-lockstep``, run r34). A proof for each changed unit shows
that every release 1.1 register keeps its value in every reachable state
(``make lp-gate-proof``, run r36). The overlap buffer's proof and covers run
on the patched RTL (``make overlap-proof-lp``, run r38).

The level has a layout of its own (``flow/lp/``, run r37). It has larger
sink clusters and power recovery, splits gates whose registers lie on both
sides of an SRAM, sets gates beside their trees' first buffers, and uses a
register balance that only delays early branches. Its own sign-off
configuration checks the drop-in against release 1.1's ports, pins and
outline. The segment schedule is derived phase by phase (Spectrum Engine
Specification, section 5), and the overlap buffer's proof has twelve covers
(run r35).

2.12 Sign-off of every release
------------------------------

Every release has a full sign-off with ``SIGNOFF PASS``, by the runs of
section 1. Run r42 signed off all five configurations from one clean
checkout, with the release bars on the compact derivative's configuration. The
project's own checks ran on each layout. They check the floorplan and scan
targets, that no shape lies on TopMetal2, the clock-tree slew against the
clock-path limit at each corner and mode, and the register skew of each
clock against 150 ps. They also run the scan shift through every chain of
the final netlist and the four-state reset check on the RTL and the final
netlist.

2.13 Hand-off views
-------------------

``make views`` writes LEF, a Liberty view and a SPEF for each corner, the
netlist, self-contained constraints for each mode and corner, and the GDS,
of release 1.1 and of the fast grade. The views were read back in fresh
sessions in run r14. This was repeated on the release build in run r17, on
the release 1.1 layout in run r19, on the fast grade's in runs r25 and r31,
on the low-power level's in run r38 and on the compact derivative's in runs
r41 and r42, whose LEF also passed the check of its planned outline and pin
edges (``make compact-lef-check``).

2.14 IR drop
------------

The IR drop was analysed with the chip's TopMetal2 straps 150 and 300 um
apart (runs r12 and r17). The cause of the gap between the flow's own IR
analysis and the sign-off's is found (run r12).

2.15 Hierarchy
--------------

Flat timing across a hierarchy does not apply, since the block is one flat
level.

2.16 Release 1.4, the compact derivative
----------------------------------------

Release 1.4 is the compact derivative (Spectrum Engine Specification,
section 15). Its plan sizes the rectangle, places the pins and the macros
from the data flow and budgets the advance enable, the broadcasts, hold,
wire, power and IR drop against the low-power level's figures (run r40).
Its floorplan script (``flow/compact/floorplan.tcl``) finds the macros and
ports by query, and its settings take the low-power level's over the
block's. The floorplan and scan check holds it to its own targets (70%
utilization, a rectangle of at most 1.92 mm2, stream pins north, host bus
and test ports west). The level signed off on its first full layout with
every own check passed (run r41): setup +0.442 ns, hold +0.086 ns, register
skew 0.118 ns, clock-path slew 0.092 ns, IR drop 0.353 mV, 38.32 mW.

2.17 Equivalence of the gate copies
-----------------------------------

The low-power level's own equivalence job left 26 compare points of its
final netlist undecided at 3,600 s, since layout copies clock gates
whose registers lie far apart. ``flow/gate_copies.py`` now checks each copy
against its original (same cell, each input traced through buffers and
inverters to the original's net, register counts as in the placement log)
and merges it, and the equivalence checker proves the merged netlist
against the patched RTL: 2,042 compare points in 50 s with 11 copies (run
r39). The check failed on a copy moved to another enable and on four other
bad inputs. The compact derivative's final netlist, with 12 copies, is
proved the same way (run r41).


2.18 Electromigration
---------------------

Every level's final layout is checked against the kit's average current
densities (``make check-em``, run in ``make signoff``): the grid fed at the
chip's TopMetal2 crossings 150 um apart, each SRAM's supply connection, and
every routed wire and via with the capacitance downstream of it, at 1.32 V
and the workload's activity, where the workload draws 1.27 to 1.28 times
its typical-corner power. No item was over its limit on the layouts of
release 1.4 (run r43) or of release 1.5 (run r46); the largest ratios are
0.14 on a Metal1 rail and 0.14 on a clock via of the fast grade. The check
failed on a layout with a strap narrowed to a thousandth of its width.

2.19 Crosstalk
--------------

Every level's final layout is extracted again with its coupling kept and
timed with each coupling counted twice for setup and not at all for hold,
in both modes, and its quiet nets are bounded for coupled noise (``make
check-crosstalk``, run in ``make signoff``). On the layouts of release 1.4
the setup bound missed by up to 0.662 ns, the hold bound by up to 0.041 ns,
and 4 to 21 test-tree nets a level were over their margins (run r43). The
three levels built on now pass every bound after the repair stage (runs
r45 and r46). The check failed on a clock net with its coupling multiplied
by 20, on a tiny margin and on a margin file without a receiving pin.

2.20 Clock network of the compact derivative
--------------------------------------------

The compact derivative's extra 0.69 mW of clock network came from leaf
buffers that the tree builder sized to ``sg13g2_buf_8`` for delay (322 of
573 leaves, against 140 of 592 on the L) and from a trunk two levels
deeper (run r44). The leaf buffers are now made as small as their
registers' slew aim allows (341 smaller), and the level recovers no power:
4.376 mW of clock network and 37.941 mW in all, setup +0.901 ns (run r45).

2.21 Production test
--------------------

Every level is timed in the capture mode at every corner by the sign-off,
and ``scan_en``'s transitions by the scan enable check (runs r47, r49).
Every level has stuck-at patterns from the project's own generator, with
every fault classed and the coverage reported; the patterns pass on the
level's final netlist in Verilator from two random start states, and a
sample of 250 of the fault simulator's verdicts agrees with the netlist
(runs r48, r49). The test views (STIL, chains, coverage) are written and
read back, and the integration notes give the test setup, the test time,
what the patterns leave out and each SRAM's production test (Spectrum
Engine Integration Notes, section 17). This closes the scan capture item
of release 1.5.

2.22 Register skew of the low-power level with the memory test
--------------------------------------------------------------

The first layout of the low-power level with the memory test spread
``clk_dsp`` over 0.189 ns between its registers at maximum RC (runs r50,
r51), over the 0.150 ns budget of the project's register skew check. The
clock balance now tries the branches below a root that no buffer could be
put in front of, keeps the largest buffers' loads at the end of its pass,
and holds its routed buffers to the routed slew aim (Spectrum Engine
Design Review, row 126). Run r52 reads 0.132 ns, and the row is gone from
``signoff/pending``.


2.23 Workload power of the low-power level with the memory test
----------------------------------------------------------------

The low-power level with the memory test drew 39.058 mW in the workload
(run r52), over its limit of 38.6 mW. The sign-off's power of each
instance showed the clock tree's leaves as the largest single growth over
release 1.6: the tree aimed every net at 0.68 of the clock slew limit, for
the inner nets of gated trees that run round macros, and 286 leaf buffers
took ``sg13g2_buf_8`` against 151. The leaves now aim at 0.80 of the limit
and only the inner nets at 0.68. The last repair stage reads the test
enables' nets, ``test_mode`` now among them, on the sign-off's kind of
extraction at maximum RC, and the crosstalk stage repairs slews on it once
its bounds hold, since both had left a pin just over the 1 ns slew limit
in the trials (Spectrum Engine Design Review, rows 129 and 130). Run r53
draws 38.392 mW. The row is gone from ``signoff/pending``. The margin is
small against the spread between layouts of one netlist (weakness 4.43).

3. Open Items
=============

The items below are open or not checked.

3.1 Fill and density rules
--------------------------

The density rules of the kit's DRC fail, because the block carries no metal
or Activ fill and TopMetal2 belongs to the chip. Fill is left to chip
assembly, and the Spectrum Engine Integration Notes, section 6, give the
rules and the block's density (runs r15 and r17). The kit's extra DRC rules,
which the sign-off configuration leaves out at this size, were run once
apart on each release GDS (runs r17 and r19). Only the density rules fail.

3.2 Test coverage on the uncollapsed fault list
-----------------------------------------------

The stuck-at test coverage meets 95% on the collapsed fault list of every
level (95.93 to 96.04%) but not on the uncollapsed list (93.87 to 94.24%,
run r49). The classes that hold it down
are SO (3.6 to 3.8% of the faults: logic that only SRAM input pins
observe), AB (1.1 to 1.2%: faults that act in shift, mostly scan-enable
pins stuck at 0, which the three-valued chain test cannot show from an
unknown start) and SC (0.9 to 1.0%: logic behind the SRAM outputs). The
smallest design change that lifts release 1.0 to 95% uncollapsed is given
in the Spectrum Engine Specification, section 17.11; it is not made in
this release.

3.3 The flow's own IR analysis
------------------------------

The flow's own IR analysis runs at the tool's default activity and reads
about 15 times the sign-off's drop. It bounds the logic, not the SRAMs (run
r12).


3.4 Crosstalk misses of release 1.0 and release 1.1
---------------------------------------------------

Release 1.0 and the ECO layout of release 1.1 stay as signed off in run
r42 and miss the crosstalk check (run r46): the hold bound by 0.0133 ns in
both modes at ``u_bank_a0``'s ``A_DIN[17]``, whose two long data nets lose
0.166 ns without their coupling; 6 nets of the ``scan_en`` tree over their
margin by up to 0.040 V; and ``u_dsp_crossing.segment_gray_q[23]``, a
synchronizer input on 192 um of Metal2 beside two switching nets, by
0.048 V. They pass as open through their rows in ``signoff/pending``, at
those figures.

3.5 Cut layers read per area
----------------------------

The electromigration check reads a cut layer's limit per cut, as the kit's
Process Specification states it. Read per square micron of cut, as the
LEF/DEF Language Reference defines the LEF's figure, single-cut vias of
clock nets are over their limit on every level, at up to 3.75 times: 326 to
440 a level on the layouts of release 1.4 (run r43), 305 to 415 on those of
release 1.5 (run r46). Mending them would take two or more
cuts on the clock tree's vias, which the router was not asked for.

3.6 Memory test
---------------

No SRAM array is tested by the stuck-at patterns. On the low-power level
and the compact derivative the item is being closed by release 1.7, whose
memory built-in self-test tests all eight memories through the macros'
BIST ports (Spectrum Engine Specification, section 18). It stays open on
release 1.0, the ECO layout of release 1.1 and the fast grade, because
those levels stay as released and their wrappers tie the BIST ports off.
There the window memory can be march-tested over the AHB port, the
accumulators only read there, and the four FFT banks and the overlap
buffer reached only through a run (Spectrum Engine Integration Notes,
section 17.4).

3.7 Delay faults
----------------

The patterns are stuck-at patterns applied at 25 MHz. No transition-delay
(at-speed) pattern is made, so no path is tested at the functional clock.

3.8 Reset bypass in test
------------------------

``test_mode`` is 1 in every pattern, so the synchronizer side of each reset
bypass multiplexer is never tested (class TM). A pattern that drops
``test_mode`` in a reset cycle with the clocks stopped would reach it.

3.9 Four-state simulation of the patterns
-----------------------------------------

The patterns are simulated in Verilator, in two states, from two random
start states. No four-state run shows the unknown bits directly.

3.11 Layout of the compact derivative
-------------------------------------

The compact derivative with the memory test has no final layout yet (run
r53). No wire crosses a bank row upright: the macros block Metal1 to
Metal4, and the supply straps over them take Metal5 in x. With the
collars' strips on the butterfly channel's edges the FFT's logic spilled
into the spectrum channel under ``u_bank_b1``, and its nets ran round the
bank: global routing left the multipliers 1.10 to 1.38 ns short through
wires of 0.23 to 0.62 pF at channels of 105 and 225 um (runs r52, r53),
and at 105 and 245 um the crosstalk stage's setup repair kept making such
nets (-0.23 to -0.29 ns over five rounds). Run r53 narrows the spectrum
channel to 85 um and widens the butterfly channel to 265 um, with the west
pins placed from release 1.6's channels, so every signal pin stays where it
was (``make compact-check-floorplan`` passes): no FFT register lands under
bank row B, global routing keeps +0.169 ns (the multipliers +0.491 ns), and
the last repair stage passes with +0.475 ns of setup. The crosstalk stage
then brings its quiet nets over their margin from 75 to one in five rounds,
but the last, a net of the scan_en tree behind a repeater that the stage
put in, keeps 62 fF of coupling and 0.07 V over its margin: a tree buffer
in the north band drives a collar's scan-enable pins south of bank row A,
so its wire runs round the bank; a trial with eight rounds left it so.
The stage stops there, so ``make
signoff`` stops there too. The release 1.6 layout stays the compact
derivative's signed-off layout. A scan_en tree that is built with the
macros in view, so that no tree net runs round a bank, is the measure in
view. The compact derivative's workload power with the memory test is not
known; its limit is the low-power level's 38.6 mW.

3.12 Release bars of the two levels
-----------------------------------

At ``--release`` the sign-off counts only the design's own bench for
coverage and mutants (its help says so of any second bench). On the two
levels this is the locked bench, which cannot start the memory test and
has its twelve runs in use, so the test logic's mutants survive there:
the low-power level's sign-off of run r52 reports 19 of 30 mutants
(63.3%) and 12 of 20 control mutants (60.0%) caught by the locked bench
alone, under the bars of 26 of 30 and 14 of 20. The memory test bench, the levels' second bench,
catches them in an ordinary run (27 of 30 and 19 of 20). No ``--release``
run was made. The release bars of these two levels are therefore not met
while the lock keeps the bench; the low-power level's clock tree pin over
the clock path limit (section 4.46) stands too; and the release run of release 1.7
(``make signoff`` from a clean checkout, ``--release`` and the views) has
not been made. The low-power level's views, its test views and memory
test procedure among them, were written and read back on the layout of
run r52, and again on that of run r53. Release 1.0, the ECO layout and
the fast grade were not laid out again with the flow of run r53: its
changes act only under the two levels' settings, and the crosstalk stage's
rounds still end as soon as every bound holds, but that their final DEFs
still equal run r49's was not checked with this flow.

4. Known Weaknesses
===================

The known weaknesses of the design, its checks and its flow are given
below, the compact derivative's first (section 4.1 and sections 4.23 to
4.26), then the low-power level's (sections 4.2 to 4.7); those of the
electromigration and crosstalk checks are sections 4.27 to 4.31, those of
the production test sections 4.32 to 4.37, and that of the memory test
section 4.38. Section 4.46 gives the low-power level's clock tree pin over
the clock path limit, and section 4.47 the clock slew figures read before
run r54.

4.1 Clock network of the compact derivative
-------------------------------------------

The compact derivative's clock network draws 4.376 mW, 0.22 mW more than
the low-power level's (run r45). The rest lies in a trunk two levels
deeper than the L's, whose first branch stands 340 um south of the clock
pin on the north edge; no setting of the level's own moved it. Driving
every leaf with ``sg13g2_buf_4`` saved about 0.57 mW in a trial but left
0.133 ns of skew after the balance against its 0.110 ns window (run r44).

4.2 Bench gap of release 1.3
----------------------------

The bench is locked. A gate enable one cycle short fails it only at the end
of the workload run, on one result word of 2,048, and passes the first host
entry (run r34). The lockstep check and the per-unit proofs see it at once.
The lockstep check's open-share limits bound each gate only from above and
only in the workload's window, where the gates of the crossing and of the
host memory port see no host access.

4.3 Assumptions of the per-unit proofs
--------------------------------------

The per-unit proofs assume equal power-up values of the registers without
reset and model the signals of neighbouring units. They take six registers
that load a product or sum in every cycle to hold when their sources hold,
which the proof script checks against the RTL's text (run r36). The top
level of release 1.3 is held only by the lockstep check.

4.4 Power estimate of the SRAMs
-------------------------------

The power figure is the sign-off's estimate, which takes the SRAM enable
pins as independent. Each macro's figure lies 9 to 25% under the floor of
its accesses (run r33), equally in release 1.1 and 1.3, since the pins
switch alike. A change of the read enable alone would move the estimate by
about 6 mW without a change of energy, and release 1.3 makes none.

4.5 Savings of the layout measures
----------------------------------

The layout measures saved less than planned. The larger sink clusters saved
0.33 mW and power recovery 0.04 mW, against 0.60 and 0.30 mW planned, and
the register balance costs clock power (run r37). The level's worst hold at
the fast corner is +0.071 ns, in shift mode (run r38).

4.6 Mutants of the low-power draw
---------------------------------

The low-power draw leaves the four survivors of run r17 alive, and a fifth,
the transform's stage shift register without reset. That register is loaded
at every load and stage start before any read, and it feeds only addresses
and twiddle indices taken while valid bits with a reset are high, so no port
sequence tells it apart (Spectrum Engine Design Review, row 74). No mutant
of the draw holds a gate open, and the lockstep check's open shares would
see one.

4.7 Duration of the test command
--------------------------------

``make ci`` takes about 15 minutes with the lockstep check, the gate proofs,
the overlap proof's covers and the compact derivative's bench, placement,
early run and floorplan check (14 min 11 s on commit 22842ab, the release
1.4 documents), and about 20 minutes with the pattern generator's tests of
release 1.6 (19 min 50 s on commit 8696b1b, on a loaded machine).

4.8 Mutants that survive the sign-off draw
------------------------------------------

Four mutants survive the sign-off draw of run r17, and the same four survive
the draws of run r19 and of the release 1.1 and fast grade configurations in
run r31. In the release 1.0 draw of run r31 a fifth survives as well, the
overlap buffer's write count without reset. The sign-off command set it
aside in run r25 and in the release 1.1 draw of run r31 as changing only a
RAM's pins while idle. It did not decide it for release 1.0 now that the
macro runs on the project's model. Every start clears the count before a
write (Spectrum Engine Specification, section 11).

Of the four, Gray-count bit 15 of the segment count crossing needs 2^15
segments, and the ``long_count`` run outside the sign-off list catches it
(run r13). The other three cannot be told from the design at the ports
within the Spectrum Engine Interface. The window memory's read enable held
on only drives written words onto an output that nothing reads before the
next read. The held segment count loaded every cycle differs only 40 ns
after a start is taken, while the ``clk_dsp`` side takes it within 34 ns.
The dsp-side "request seen" flag without reset takes 1 at the first clock
edge of any reset. The Spectrum Engine Specification, section 11, gives the
reasons.

4.9 Saturation of the separation unit
-------------------------------------

The 20-bit saturation of the separation unit cannot be reached by any input,
as a model test shows, so its RTL branch is never exercised.

4.10 Reset of the AHB data-phase flag
-------------------------------------

The data-phase flag of the AHB slave has no reset, so the first fabric reset
after power-up needs a cycle with ``ahb_hready`` high (Spectrum Engine
Interface, section 8.1). Release 1.1 drops the reset order rule of release
1.0. Software still must not start a run or access WINDOW or RESULT before
both resets have ended, since the ``clk_dsp`` domain holds an arbitrary
state until its first reset (Spectrum Engine Interface, section 8.2).

4.11 Register balance of the fast grade
---------------------------------------

The fast grade's register balance adds 224 cells and 1.4 mW of clock power,
and its worst hold at the fast corner is +0.098 ns on a multiplier path,
11 ps less than in run r25 (run r30). The balance is judged on OpenROAD's
extraction, which gave the sign-off's arrivals on the layouts of run r30. A
change of the sign-off's extraction would move the figure.

4.12 Register skew without derate
---------------------------------

The register skew is measured without the OCV derate, which scales every
arrival alike. With the late derate the fast grade's figure would read 5%
higher (Spectrum Engine Specification, section 6.1).

4.13 Schedule derived by hand
-----------------------------

The schedule's cycles in the Spectrum Engine Interface (3,146, then every
3,115) are derived from the RTL's phases by hand (Spectrum Engine
Specification, section 5). The bench checks them with constants of its own,
so a change of the RTL's phases fails the bench but is not traced to its
phase.

The accumulator's busy flag has 2,080 cycles of slack and never holds the
sequencer in a correct design. The draw's mutant 31, which inverts it, only
starts each later accumulation a cycle late, which only the schedule check
shows (run r27). ``bench_segment_cycles`` resolves a few cycles, 3,112 to
3,124 over 51 periods against the exact 3,115.

4.14 Checks of the overlap buffer
---------------------------------

The overlap buffer's model sees only the macro's pins. It checks that a
sample has been read at least once before it is overwritten, not that it has
had its releasing second read. One reset case, in the three cycles before a
run's first read, costs it one detection (run r28).

The proof of run r32 covers the releasing read on the RTL but treats both
ports as one ``clk_dsp`` edge, so neither the model nor the proof times the
fast grade's 0.40 ns read-clock lead. The proof's 33 invariants name internal
RTL signals. Its twelve covers are reached on one stream without stalls, not
in every way (run r35), and the target now takes about 5.5 minutes. A
schedule that moves by more than about 47 cycles needs the covers' skip and
depth moved.

4.15 Extra DRC rules on the fast grade
--------------------------------------

The kit's extra and density rules were run once on the fast grade's GDS
apart from the sign-off, in run r25 and on the layout of run r30, which run
r31 rebuilt to the same DEF. Only the same 14 density rules fail, and the
fill is left to the chip as before.

4.16 Mutants of the run-open flag
---------------------------------

Three hand-made mutants of the flag ``run_open_q``, new in release 1.1, pass
the whole release 1.1 bench. They alter its clear by dsp-alive, its clear
by the taken done, and its reset. No port sequence was found that tells them
apart, and none is in the sign-off draw (run r18).

4.17 Patch script of the ECO stage
----------------------------------

The ECO's patch script finds the changed registers and reuses nets by random
simulation, and the equivalence checks are the proof. Its frozen table names
the cells swept by this patch, so another patch needs the list taken anew.

4.18 Compare points on simulation
---------------------------------

219 of 13,097 compare points of the sign-off's check against the RTL rest on
random simulation, not on a proof. For release 1.1 they are 219 of 13,103,
all in the transform.

4.19 Random start state of bench entries
----------------------------------------

Three bench entries of release 1.0 and six of release 1.1 start from a
random two-state state (``+verilator+rand+reset+2``). The simulator keeps
the last such option, so in those entries the sign-off command's all-ones
start of its gate-level and mutant runs is replaced as well. The release 1.0
entries all started from one state, since the sign-off command puts its own
simulator seed in front. The release 1.1 entries name their own seeds.

4.20 Counters in the bench's class tasks
----------------------------------------

The simulator lost updates to local counters inside the bench's class tasks
in one place. The count there is used only in a printed note and is now kept
outside the task.

4.21 Floorplan and scan check of the release 1.1 layout
-------------------------------------------------------

The floorplan and scan check holds release 1.0's placed DEF to the
utilization target. The release 1.1 layout is held only to within 0.1 point
of release 1.0's final layout, with its chains traced through the hold delay
cells of the final DEF.

4.22 RC corners
---------------

The sign-off's maximum and minimum RC scale only the capacitance of the
nominal rules, by 1.12 and 0.88, so no corner with high wire resistance is
timed. The hand-off SPEFs are extracted the same way.


4.23 Congestion picture of the compact derivative
-------------------------------------------------

The congestion map in ``runs/images/compact_congestion.png`` is the open
router's global route of the global route stage's DEF with the flow's
layer adjustments, since the layout tool writes no heat map and the open
tool cannot read its database. It shows the same placement, not the flow's
own global route, whose figures are those of its log (18.63% used, no edge
over capacity, tightest tile 105%, run r40).

4.24 Test enables of the compact derivative
-------------------------------------------

The compact derivative's clock stage repairs the nets of ``scan_en`` with
its case analysis taken off, but not those of ``test_mode``, which passed
the sign-off while held, since repairing them too cost 0.46 ns of setup in
a trial (run r41). No later stage repairs either on the routed wires.

4.25 Gate copy check
--------------------

The gate copy check reads only the placement log, so a copy made in a
later stage fails it. A correct copy whose enable came from a separate but
equal cell, as a repair could make, would also fail it. The merge stands
for the copy's function only, and its timing is the sign-off's (run r39).

4.26 Shared netlist of the compact derivative
---------------------------------------------

The compact derivative lays out the low-power level's synthesized netlist
and runs the same twelve bench entries on the same RTL. A change of the
low-power level's synthesis changes both levels, and the derivative's
bench adds no coverage of its own.

4.27 Method of the glitch bound
-------------------------------

The bound takes every aggressor switching at once and in the same
direction, without timing windows, at its fastest 20 to 80% transition
taken as the whole ramp, against the driver's weakest holding resistance
and the receivers' DC margins. It is meant to lie on the safe side; it
takes no pulse width and no noise passed on through a gate into account.
The synchronizers' first stages are found by name patterns, 36 on each
level.

4.28 Inputs of the electromigration check
-----------------------------------------

The power session of the electromigration check reads the sign-off's
activity file and extraction, so it runs only after the level's sign-off.
In the open timer that reads the final DEF, 4,617 of 136,714 pins of
release 1.0 keep no activity (the drivers of 579 nets among them), so the
grid currents near those cells are somewhat low; the signal nets read their
rates from the activity file itself. The limits are the kit's at 105 C; the
slow corner's 125 C has no figure. Only the functional mode is analysed.
On a copy of the layout the grid solution gave a strap the same current at
its full width and at a tenth of it, so the bad-input run narrows it to a
thousandth (run r43).

4.29 Double spacing in the DEF
------------------------------

The crosstalk repair stage routes its spaced nets under a non-default rule
of double spacing, but the DEF and the hand-off views do not name the rule
on those nets (run r45), so a router that takes the DEF again would not
keep the spacing.

4.30 Noise margins
------------------

The margins are DC margins of the cells' first stages from the kit's cell
netlists (revision 0.1.4), while the cell LEF and Liberty are of revision
0.1.3; the script checks that the pins agree, not that the transistor sizes
do. The SRAMs' clock pins take the least margin of the standard cells, as
the kit gives no transistor model of the macros.


4.31 Headroom of the crosstalk bounds
-------------------------------------

The repair stage stops once every bound passes, so some figures pass by
little: on the low-power level the hold bound keeps +0.008 ns (it was not
repaired, as it passed) and one ``scan_en`` tree net 1.4 mV under its
margin, on the compact derivative one such net 1.3 mV, and on the fast
grade the setup bound keeps +0.019 ns (run r46). The
chip's own wiring over the block may take no more than these
(Spectrum Engine Integration Notes, section 16.2).

4.32 Unknowns in the chain test
-------------------------------

The fault simulator starts the chain test from an unknown state. A fault
that stops a flip-flop from loading leaves it unknown, so it is shown only
where a second and third run, with the first such flip-flop of each chain
at 0 and then at 1, both show it. About 2,600 collapsed faults of each level
(scan-enable pins stuck at 0 on flip-flops whose own data the chain keeps
unknown, and buffers of the ``scan_en`` tree) stay aborted although a tester
would most likely see them; the netlist simulation, from random start
states, detects some of them (run r48).

4.33 What the fault classes rest on
-----------------------------------

The solver's proofs (RE, TM, SC) hold within one capture frame from any
loadable state and use the same encoding of the cells as the generator's
own patterns; they are not checked by an independent tool. SO is found from
the structure alone. Three-valued simulation is pessimistic where an
unknown reconverges, so some SC and RE faults may be testable. The solver
frees ``test_mode`` and the SRAM outputs in separate tries, never together,
so a fault that needs both is classed RE: behind a test-mode bypass of an
SRAM, the bypassed output pins came out redundant in the coverage
estimate of section 17.11 of the specification. Collapsing is by
equivalence only, across no flip-flop or clock gate.

4.34 The fault sample
---------------------

The netlist check of the fault simulator runs 250 of about 273,000 faults a
level; a detected fault with its one detecting pattern, so a detection at
another bit than the one the generator named also agrees. The simulation
is zero-delay and two-state: it shows no hold, glitch or clock-gate timing
effect, and a bit that depends only on SRAM words written in the same
pattern's load would agree between its two runs.

4.35 Shift power
----------------

The SRAMs are clocked in every shift cycle, with enables and write data
from the chains, and every flip-flop toggles about half its cycles in
shift. The power and IR drop of shift at 25 MHz were not analysed; at
that rate they are expected to lie far below the functional workload's,
but no run shows it.

4.36 Scan enable hold
---------------------

The scan enable check counts ``scan_en``'s 0 ns minimum input delay from
the clocks' mean arrival at the registers, as every port budget does.
Counted from the clock port, hold would read -0.203 ns on release 1.0 and
-1.070 ns on the compact derivative at the slow corner (run r47). The test
cycle changes ``scan_en`` 10 ns after the edge, so the test itself has the
margin. Each SCE pin is timed against its own clock only, since both clocks
pulse on the same edge in every shift cycle; a bad input is checked for
setup only.

4.37 Limits of the fault simulator's model
------------------------------------------

The fault simulator models the rising clock edge only, re-evaluates only the
clock network in the pulse's high phase and takes the reset pins from the
low phase, gives a clock gate whose clock pin is not 0 before the pulse an
unknown latch, and treats ``scan_in`` as unknown during the unload. Its test
of which faults act in shift is structural and conservative. Faults on the
SRAM outputs always stay undetected. None of these shows in the design as
it is, whose clocks, resets and gates follow the protocol, but a change that
departs from it would need the model extended.

4.38 Coupling within a word in the memory test
----------------------------------------------

The memory test writes whole words, so the aggressor and the victim of a
coupling fault between two bits of one word change in the same write. The
test detects such a fault only where the coupling effect wins over the
value that the write puts into the victim, which is the model of the
bench's fault runs. A fault whose effect the victim's own write masks is
not detected (Spectrum Engine Specification, section 18.2).

4.39 Simulator of the memory test runs
--------------------------------------

The memory test bench at RTL, its fault runs and the tester procedure on
the final netlist run in Verilator in two states, as the sign-off's own
bench check does. The team's four-state simulator was not tried for these
steps, so no run shows unknown values reaching the test registers.

4.40 Wire length of the low-power level
---------------------------------------

The low-power level's release 1.7 layouts route 2.70 m (run r51) and
2.63 m (run r52) of signal wire against 1.85 m in release 1.6. In run r51
the memory test's own nets took about 0.18 m; the nets that the setup and
slew repairs create (their buffers' outputs) grew by 0.39 m and the
synthesized nets by 0.15 m, so most of the growth is the repairs' longer
buffered paths, not the test logic's wiring. Why the placement's repairs
buffer so much more (5,006 buffers after placement in run r52 against
3,694 in release 1.6) was not analysed further. Keeping the placement's
repairs out of the netlist (its timing-driven pass then leaves the netlist
alone) cut the repair buffers after the clock stage from 5,047 to 3,933
in a trial of run r53 but raised the workload power from 39.06 to
40.02 mW, as synthesis' own buffers stayed and more cells were sized up.
Run r53 routes 2.66 m.

4.41 Constant bits of the controller's read register
----------------------------------------------------

Bits 22, 23, 27, 29 and 30 of the memory test controller's read data
register always load 0, yet synthesis keeps them as five flip-flops,
since the flow keeps every register. They cost area and scan length but
no function.

4.42 Margin of the stuck-at coverage
------------------------------------

The low-power level's final netlist reaches 95.13% test coverage on the
uncollapsed list (run r53; 95.17% in run r52, 95.56% in run r51), over the
target of 95% but
under the aim of 95.5% that was set for the layouts' own changes. The
final layout loses about 0.8 points against its clock tree netlist, mostly
to the hold buffers on the SRAM input pins, whose faults only those pins
observe (class SO: 13,726 faults in run r53). A layout with more hold
buffers can fall
under the target. Letting the collars' compare also take the BIST write
data in test mode would add about 0.4 points (measured on the clock tree
netlists of run r51, not built).

4.43 Power spread between layouts of one netlist
------------------------------------------------

The low-power level's workload power moved by up to 0.97 mW between the
trials of run r52 (38.71 to 39.68 mW) with small changes of the netlist or
of the clock tree's slew aim, as the tree builder chose 9 to 13 levels and
853 to 984 buffers. Run r53 meets 38.6 mW by 0.21 mW (38.392 mW); its
trials drew 38.394 to 40.02 mW. A layout that meets the limit by a few
tenths can miss it after an unrelated change.

4.44 Arming of the collars' assertions
--------------------------------------

The collars' assertions arm at the first reset of the collar's own
registers: the reset's falling edge, or a gated clock edge while it is low.
In a two-state simulation that starts with the reset low and the collar's
gate closed they stay disarmed until the next reset or the next test. The
sign-off's locked-bench run ``handshakes,seed=2`` with random start values
failed ``compare_after_read`` at 13 ns before this rule (run r52); the
netlist did not change.

4.45 Test time of the low-power level's patterns
------------------------------------------------

The low-power level's release 1.7 patterns number 1,648 (run r53; 1,637 in
run r52) against 927 in release 1.6, and its longest chain holds 547
flip-flops, so the stuck-at patterns take 36.1 ms at 25 MHz against
18.7 ms (Spectrum Engine Integration Notes, section 17.4). The read bypass
makes the logic around the SRAMs testable, which adds faults to detect;
why the count grows by 78% was not analysed, and no pass to shorten the set
was made.

4.46 Clock tree pin of the low-power level over the clock path limit
--------------------------------------------------------------------

The low-power level's layout of run r53 misses the clock path limit of
0.110 ns (Spectrum Engine Specification, section 6.1; ``set_max_transition
-clock_path`` in the constraints) at one pin, at the slow corner in all
three modes (run r54):

* ``spectrum_engine_lp:electrical:slew/func/slow_1p08V_125C``: 1 pin over,
  ``u_spectrum_accumulator.u_product_gate.u_cell/CLK`` at 0.1112 ns
* ``spectrum_engine_lp:electrical:slew/shift/slow_1p08V_125C``: the same
  pin at 0.1112 ns
* ``spectrum_engine_lp:electrical:slew/capture/slow_1p08V_125C``: the same
  pin at 0.1112 ns

The pin is the clock input of a clock gate south of ``u_acc_cross``, fed
by a leaf buffer of the largest size north of the macro through 807 um of
wire round the macro's east end. The flow repaired the tree on the router's
extraction, which read the pin at 0.091 ns. Trials that repaired it on the
sign-off's kind of extraction in the last repair stage, with repeaters,
double-width wires or copies of the leaf buffer, put the gated registers
0.1 to 0.5 ns late or left the register balance over its budget; the one
that closed the pin (a copy of the leaf buffer after the balance, the gate
inputs up to 0.065 ns) left two other tree inputs on nets round
``u_bank_b1`` at 0.1307 and 0.1158 ns once the crosstalk stage had
rerouted them. None landed (run r54). The sign-off command's electrical check (version 1.6d)
passes the layout, since it holds pins to the design-wide limit and the
cells' own; the project's clock slew check fails on it. Release 1.7 is not
signed off while the pin stays over. A clock tree whose nets do not run
round macros, or a clock slew repair on that extraction after the
crosstalk stage as well, is the measure in view.

4.47 Clock slew figures before run r54
--------------------------------------

Until run r54 the project's clock slew check read the router's own
extraction, scaled by 1.12 and 0.88 for maximum and minimum RC, which reads
clock tree slew about a fifth lower than the sign-off's extraction. The
clock slew figures of earlier runs in these notes, the README and the other
documents were read that way. Run r54 read the released layouts again on
the sign-off's extraction: the worst pin at the slow corner is 0.0988 ns on
release 1.0 and on the ECO layout of release 1.1, 0.0926 ns on the fast
grade, 0.1032 ns on the low-power level of release 1.6 and 0.1058 ns on the
compact derivative of release 1.6, all within 0.110 ns.

5. Test and Sign-off Commands
=============================

5.1 Test command
----------------

The test command, which ``.ci/run`` calls, is ``make ci``. Its steps are
given below in their order.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Content
   * - 1
     - The model's tests, the sign-off command's ``lock``, ``design``,
       ``bench``, ``coverage`` and ``mutants`` checks, and the proof of the
       overlap buffer's access order with its covers, on release 1.0.
   * - 2
     - Synthesis and the flow through global placement, equivalence of the
       placed netlist with the RTL, the sign-off command's early run on the
       placed DEF, the floorplan and scan check, the scan shift simulation
       and the four-state reset check, on release 1.0.
   * - 3
     - The release 1.1 patch applied, and the ``lock``, ``design`` and
       ``bench`` checks of its configuration and of the fast grade's.
   * - 4
     - The release 1.3 RTL in lockstep with release 1.1 in every bench
       entry, with the open share of each new clock gate in the workload run
       held to its limit (``make lp-lockstep``, run r34).
   * - 5
     - The bench on the low-power level's configuration (``make lp-bench``).
   * - 6
     - For each unit that the low-power patch changes, the proof that every
       register and output of release 1.1 keeps its value in release 1.3 in
       every reachable state (``make lp-gate-proof``, run r36).
   * - 7
     - The gate copy check's tests on small netlists, passing and failing
       (``make gate-copies-test``, run r39).
   * - 8
     - The bench on the compact derivative's configuration, its floorplan
       and placement, the sign-off command's early run on its placed DEF,
       and its floorplan and scan check (``make compact-bench``,
       ``compact-early``, ``compact-check-floorplan``).
   * - 9
     - The pattern generator's, fault simulator's and pattern
       simulation's own tests on the small netlists of
       ``tests/cases/atpg/`` (``make atpg-test``).

The whole command takes about 20 minutes (section 4.7).

5.2 Sign-off build
------------------

``make signoff`` rebuilds release 1.0 from RTL to GDS and runs the whole
sign-off command on it and the project's own checks of its layout. It then
applies the release 1.1 patch, resynthesizes the patched copy, runs the ECO
stage on the release 1.0 database, and signs off the ECO layout the same way
with ``signoff/spectrum_engine_eco.toml``. Next it builds the fast grade
from synthesis at 7.50 ns to GDS in ``build/fast/`` and signs it off with
``signoff/spectrum_engine_fast.toml`` and the same own checks. It then
builds the low-power level from the twice-patched copy to GDS in
``build/lp/`` and signs it off with ``signoff/spectrum_engine_lp.toml`` and
the same own checks, and its equivalence job with the gate copies merged.
Last it lays out the compact derivative from the low-power level's netlist
in ``build/compact/`` and signs it off with
``signoff/spectrum_engine_compact.toml``, the same own checks with the
compact targets of the floorplan check, and its equivalence job.

Among the own checks, ``make check-clock-slew`` holds every clock tree
pin (clock ports, buffers, clock gates, and the clock pins of registers and
SRAMs) to the least of the constraints' ``set_max_transition`` limits on
its clock, at every corner and in every mode, on the sign-off's extraction
of the level, in OpenROAD. It fails on the low-power level's layout of run
r53 (section 4.46), so ``make signoff`` stops at that level's own checks.

``make check-register-skew`` holds each clock's
register skew on every layout to the 150 ps budget of the Spectrum Engine
Specification, section 6.1. It measures at the slow corner on the sign-off's
extraction and leaves out clock gates and SRAM clock pins. A miss would pass
only as open through a ``LEVEL.register_skew.CLOCK`` row in
``signoff/pending``, and none is listed.

The electromigration check (``make check-em``) and the crosstalk check
(``make check-crosstalk``) run on every level after its sign-off, since
they read its extraction and activity. A crosstalk miss passes only as
open through a ``LEVEL.crosstalk.ITEM`` row in ``signoff/pending`` at no
worse a figure; release 1.0 and the release 1.1 ECO layout have such rows
(section 3.4). The fast grade, the low-power level and the compact
derivative run the crosstalk repair stage between their last repair stage
and the fill. The scan enable check (``make check-scan-enable``) runs on
every level after its sign-off.

After the five sign-offs, ``make signoff`` runs ``make test-all``: for each
level side by side, the chain description, the stuck-at patterns, their
simulation on the final netlist from two start states, and the sampled
fault check (Spectrum Engine Specification, sections 17.8 and 17.9). In run
r49 this took about 50 minutes of the run's 158.

5.3 Hand-off views
------------------

The hand-off views are the LEF, a Liberty view and a SPEF for each corner,
the netlist, the GDS and the SDC of each mode and corner, and in ``test/``
the level's STIL patterns, chain description and coverage report. The
targets that write, read back and compare them are listed below; each
read-back also parses the STIL, simulates its patterns on the final netlist
and compares the chains with the netlist's own.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - ``make views``
     - The views of release 1.1 in ``build/views/`` and of the fast grade
       in ``build/views_fast/``.
   * - ``make fast-views``
     - The views of the fast grade only.
   * - ``make lp-views``
     - The views of the low-power level in ``build/views_lp/``.
   * - ``make compact-views``
     - The views of the compact derivative in ``build/views_compact/``.
   * - ``make views-readback``, ``make fast-views-readback``,
       ``make lp-views-readback``, ``make compact-views-readback``
     - The views read back in fresh sessions.
   * - ``make fast-lef-compare``, ``make lp-lef-compare``
     - A level's LEF compared with release 1.1's.
   * - ``make compact-lef-check``
     - The compact derivative's LEF against its planned outline and pin
       edges.

``make help`` lists the other targets. ``build/`` holds every product and
is not committed.
