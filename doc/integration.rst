=====================================
Spectrum Engine Integration Notes
=====================================

The spectrum engine (``spectrum_engine``) is delivered to the chip as one flat
hard block of the IHP SG13G2 process. It holds the standard cells and the
eight SRAM macros of the Spectrum Engine Specification on an L-shaped outline,
has a single supply (VDD, VSS) with its pins on TopMetal1, and routes its
signals on Metal2 to Metal5. TopMetal2 is left to the chip. The ports, their
behaviour and the register map are given in the Spectrum Engine Interface.

Measured figures below come from the final layout of commit 0516bde, which
is signed off (run r05 in runs/), and the views of commit 45f07ce. The outline
and layout inputs are the same as at commit a0ba15d. The report file that
holds each figure is named with it.


1. Hand-off Views
=================

``make views`` writes the views of the final layout into ``build/views/``. It
depends on the final database, so make first brings the flow up to date, and
the content stamps of the flow redo a stage only where its inputs changed. The
views are listed below.

=============================================  ===============================================
File                                           Content
=============================================  ===============================================
``spectrum_engine.lef``                        abstract with signal and supply pins
``spectrum_engine_slow_1p08V_125C.lib``        timing view, slow corner
``spectrum_engine_typ_1p20V_25C.lib``          timing view, typical corner
``spectrum_engine_fast_1p32V_m40C.lib``        timing view, fast corner
``spectrum_engine.v``                          final netlist, without fill cells
``spectrum_engine.spef``                       extracted parasitics of the final layout
``spectrum_engine.gds``                        layout with the cell and SRAM layouts merged
``func.sdc``, ``shift.sdc``, ``common.sdc``    constraints of both modes, copies of ``constraints/``
=============================================  ===============================================

Each timing view is written in a session of its own with only its corner's
libraries loaded. With several corners in one session every view would take
the slow corner's clock-to-output, which hides hold misses at the chip. The
views are written from the functional-mode constraints without
``set_driving_cell``, since the timing model would otherwise count the driving
cell's delay into every arc. ``build/views/work/`` holds that copy of the
constraints and the log of each session. The libraries read for each corner
are listed below.

===================  ====================================  ==============================
View                 Cells                                 SRAM macros
===================  ====================================  ==============================
slow_1p08V_125C      ``sg13g2_stdcell_slow_1p08V_125C``    ``*_slow_1p08V_125C``
typ_1p20V_25C        ``sg13g2_stdcell_typ_1p20V_25C``      ``*_typ_1p20V_25C``
fast_1p32V_m40C      ``sg13g2_stdcell_fast_1p32V_m40C``    ``*_fast_1p32V_m55C``
===================  ====================================  ==============================

The SRAMs' fast view is characterized at -55 C, the nearest to the cells'
-40 C. The views read the cells from the flow platform's Liberty (revision
0.1.3), which the layout flow and the sign-off timing read too, and the SRAMs
from the kit's ``libs.ref``. The kit's own cell Liberty is a newer revision
(0.1.4) and gives about 0.12 ns less setup slack at the slow corner.

The timing views describe the functional mode only. ``scan_in``, ``scan_en``
and ``test_mode`` carry no check in them, because the mode holds these inputs
constant. Scan shift at the chip is timed flat, from the netlist, the SPEF and
``shift.sdc``. The flow extracts the wires once with the platform's rules for
every corner, so one SPEF serves all three corners. The SDC files source the
sign-off command's helper ``sdc.tcl``, which sets the port delays against the
mean clock arrival at the block's registers.

The model writer leaves out timing exceptions that name ``-to`` or
``-through``. In these constraints they are the bounds and removed hold checks
between the two clocks, which stay inside the block and give no port arc.


2. Outline
==========

The outline is the box below with a notch cut from its northeast corner. The
notch is left for the acquisition front end, and the sample stream pins lie
on its two inner edges. The figures come from ``build/pnr/outline.json``, in
um from the southwest corner of the die.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Box                        2,046.24 x 1,462.86 um
Notch                      (1,227.84, 805.14) to the northeast corner,
                           818.40 x 657.72 um
Core of the box            (10.08, 11.34) to (2,036.16, 1,451.52)
L-shaped core area         2.38 mm2
Utilization, planned       53.9% of the L-shaped core
=========================  ==========================================

The notch has no rows, and the block's database has a routing obstruction on
every metal layer over it. The block has no shape in the notch. The abstract
LEF is a rectangle of the box's size, as LEF requires, but its obstructions
leave the notch open on every layer, so the chip can route in the notch and
reach the stream pins. A placer that reads the abstract takes the whole box
as the block's, so the chip's floorplan must open the notch for the front end
by its own rows or placement region there.


3. Pins
=======

Every signal pin is a stub 0.2 um wide and 1 um deep inside the outline, on a
routing track. A pin on a horizontal edge is on Metal4 and a pin on a vertical
edge on Metal3. The pin rows are listed below, with positions read from the
LEF along the edge (x on a horizontal edge, y on a vertical one, pin centres).

.. list-table::
   :header-rows: 1
   :widths: 40 22 8 20 10

   * - Pins, in order
     - Edge
     - Layer
     - Span (um)
     - Pitch (um)
   * - ``iq_valid``, ``clk_dsp``, ``rst_dsp_n``, ``iq_data[0]`` to ``[31]``
     - notch, lower edge (y = 805.14)
     - Metal4
     - x = 1,237.44 to 1,400.64
     - 4.80
   * - ``iq_ready``, ``iq_data[32]`` to ``[63]``
     - notch, west edge (x = 1,227.84)
     - Metal3
     - y = 814.80 to 962.64
     - 4.62
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
     - west (x = 0)
     - Metal3
     - y = 261.24 to 284.76
     - 3.36
   * - ``ahb_hresp``, ``ahb_hreadyout``, ``ahb_hrdata[0]`` to ``[31]``,
       ``irq``, ``clk_fabric``, ``rst_fabric_n``, ``ahb_hsel``,
       ``ahb_hwrite``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hwdata``, each bus from bit 0
     - west (x = 0)
     - Metal3
     - y = 552.30 to 861.42
     - 3.36
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``, ``test_mode``
     - west (x = 0)
     - Metal3
     - y = 868.14 to 878.22
     - 3.36
   * - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[6]``, ``scan_out[6]``
     - west (x = 0)
     - Metal3
     - y = 1,164.66 to 1,181.46
     - 3.36

Pins run from south to north on vertical edges and from west to east on the
notch's lower edge. ``clk_dsp`` is at x = 1,242.24 on the notch's lower edge
and ``clk_fabric`` at y = 669.90 on the west edge. The abstract carries the
antenna areas of every signal pin.


4. Supply
=========

4.1 Supply pins
---------------

VDD and VSS are pins on TopMetal1, formed by the block's own straps. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD, and their ``VSS!`` joins VSS,
inside the block. The straps are listed below, with the grid settings from
``flow/spectrum_engine/config.tcl`` and the shapes read from the LEF.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Direction                      upright (north to south)
Width                          3.6 um
Pitch of each net              37.92 um
First VDD strap centre         x = 28.08 um
First VSS strap centre         x = 47.04 um, half a pitch east of VDD
Length                         about y = 11 to 1,452 um west of the notch,
                               y = 11 to 803.5 um under it
Pin shapes                     53 on VDD, 56 on VSS
=============================  ==============================================

4.2 Connection to the chip grid
-------------------------------

The chip feeds the block from its TopMetal2 grid. TopMetal2 straps run east
to west across the block at a pitch of 150 um for each net, with VDD and VSS
half a pitch (75 um) apart. A TopVia2 array joins each TopMetal2 strap to
every TopMetal1 strap of its own net that it crosses. In OpenROAD this is a
macro grid for the block that holds only ``add_pdn_connect`` between
TopMetal1 and TopMetal2. The chip's TopMetal2 straps must also keep the kit's
spacing rule TM2.bR, 5 um between lines wider than 5 um that run side by side
for over 50 um.

The block's static drop was analysed with this feed (``make ir``, report
``build/pnr/ir/ir.rpt``). VDD straps lay at y = 37.5 um + k x 150 um and VSS
straps at y = 112.5 um + k x 150 um from the block's south edge, and each
crossing was a source at the supply voltage. The results are listed below.

======  ===========  ===========  ===========  =======
Rail    Feed points  Drop (mV)    Drop (%)     Limit
======  ===========  ===========  ===========  =======
VDD     446          6.26         0.521        2%
VSS     396          6.40         0.533        2%
======  ===========  ===========  ===========  =======

The analysis is at the typical corner (1.20 V) with the default switching
activity, at which the block draws 107 mW (``build/pnr/ir/power.rpt``). The
sign-off repeats it with the activity of the testbench's workload run, which
gives 41.92 mW, and passes (``build/signoff-full.log``). The 2% limit of each rail
holds for the block's own grid, fed at these crossings. The chip's TopMetal2
grid and its feed add their own drop on top of it, so the chip's IR budget must
be shared between the levels. A wider TopMetal2 pitch than 150 um gives fewer
feed points and is not covered by this analysis.

4.3 TopMetal2
-------------

TopMetal2 and TopVia2 hold nothing of the block. The GDS was checked for shapes
on either layer (``flow/check_no_topmetal2.py``, none found), and the abstract
has neither pins nor obstructions on TopMetal2. The chip may route and strap
freely on TopMetal2 over the block.


5. Routing Layers
=================

Signals of the block use Metal1 to Metal5, and TopMetal1 carries only the
supply straps. The final layout has signal wire on Metal2 to Metal5 only, with
Metal1 used by the cells' pins and the rails (``build/pnr/6_final.log``). The
abstract obstructs Metal1 to Metal5 and TopMetal1 over the block's own shapes,
so chip wires cross the block only on TopMetal2.


6. Clocks, Resets and Modes
===========================

6.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints are listed
below.

==============  ==========  ===========  ===============  ================
Clock           Function    Shift mode   Setup            Hold
                                         uncertainty      uncertainty
==============  ==========  ===========  ===============  ================
``clk_dsp``     8.51 ns     40 ns        0.25 ns          0.05 ns
``clk_fabric``  20 ns       40 ns        0.60 ns          0.05 ns
==============  ==========  ===========  ===============  ================

The constraints apply 5% on-chip variation to cell and net delays. Each clock
has its own tree inside the block, which the timing views give as the clock
tree path of its clock port. The late arrival at the block's registers in the
final layout is listed below (``build/pnr/6_final.clock.rpt``).

==============  ===========  ===============  ==========
Clock           Mean         Range            Registers
==============  ===========  ===============  ==========
``clk_dsp``     1.302 ns     1.233 to 1.367   3,453
``clk_fabric``  0.617 ns     0.605 to 0.640   242
==============  ===========  ===============  ==========

The port budgets count from the mean arrival at the registers (section 7), so
the chip's clock tree must allow for this latency at the ports that it times
against the block. The eight SRAM clock pins are clocked 0.03 to 0.11 ns
before the mean of ``clk_dsp``.

Every crossing between the clocks is bounded inside the block by
``set_max_delay -ignore_clock_latency`` of one ``clk_dsp`` period (8.51 ns) in
each direction, with its hold check removed. No crossing path reaches a port.

6.2 Resets
----------

``rst_dsp_n`` and ``rst_fabric_n`` are active low and may be asserted and
released asynchronously. Each reaches its domain through a two-flop reset
synchronizer in functional mode. Each reset must last at least 80 ns (4
``clk_fabric`` cycles), and both clocks must run during either reset. The first
fabric reset after power-up must include a rising edge of ``clk_fabric`` with
``ahb_hready`` high. The constraints bound the path from each reset port to one
period of its own clock, with no hold check. The timing views turn that bound
into a setup check against the port's clock. Since the synchronizer samples
the port as data, the chip can treat the reset as asynchronous.

6.3 Modes
---------

The two modes are set by the static inputs below.

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``test_mode``  Constraints
=========  ===========  =============  ===================================
func       0            0              ``func.sdc`` with ``common.sdc``
shift      1            1              ``shift.sdc`` with ``common.sdc``
=========  ===========  =============  ===================================

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
path from them is timed. The chip must hold them at 0 in operation and change
them only between modes, never during a transfer or a run. In ``test_mode``
both reset synchronizers are bypassed and each reset port drives its domain
directly.


7. Port Timing Budgets
======================

The specification shares each clock period between the block and its
environment as listed below. An input delay is the time after the clock edge
at which the environment drives the input. An output delay is the time that
the environment needs before the next edge. Both count from the mean clock
arrival at the block's registers.

======================================  ==========  ==============  ============  ===========
Ports                                   Clock       Mode            Input delay   Output delay
======================================  ==========  ==============  ============  ===========
``iq_valid``, ``iq_data``               clk_dsp     func            0 to 3.4 ns
``iq_ready``                            clk_dsp     func                          0 to 3.4 ns
AHB inputs                              clk_fabric  func            0 to 10 ns
AHB outputs                             clk_fabric  func                          0 to 10 ns
``irq``                                 clk_fabric  func                          0 to 9 ns
``scan_out[6:0]``                       clk_dsp     func                          0 to 3.4 ns
``scan_out[7]``                         clk_fabric  func                          0 to 3.4 ns
``scan_in[6:0]``, ``scan_out[6:0]``     clk_dsp     shift           0 to 10 ns    0 to 10 ns
``scan_in[7]``, ``scan_out[7]``         clk_fabric  shift           0 to 10 ns    0 to 10 ns
======================================  ==========  ==============  ============  ===========

The constraints drive every input through ``sg13g2_buf_4`` and load every
output with 10 fF. They limit transition to 1.0 ns and fanout to 8. Every
output is driven from a register or one gate after registers. ``ahb_htrans[0]``
is not read, so the views hold no check on it.

The timing views give what the layout needs at each port. In the slow view,
the largest setup requirement against the clock port is 2.14 ns on
``iq_valid`` and 2.59 ns on the AHB inputs (``ahb_haddr[14]``). The largest
hold requirement is 0.94 ns on ``iq_data`` and 0.37 ns on the AHB inputs.
These hold figures are positive because the registers see the clock after the
block's tree, so the chip's data must stay stable that long after the edge at
the block's clock pin.


8. Scan Chains
==============

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
location after the first global placement. Chains 0 to 6 shift on ``clk_dsp``
and chain 7 on ``clk_fabric``, so no chain crosses between the clocks. Every
clock gate is open in shift, since its test enable is on ``scan_en``. The chain
lengths below are from the placement stage's log (``build/pnr/3_place.log``).

=======  ==============  ===============  ===========
Chain    Clock           Ports            Flip-flops
=======  ==============  ===============  ===========
0        ``clk_dsp``     ``[0]``          493
1        ``clk_dsp``     ``[1]``          493
2        ``clk_dsp``     ``[2]``          493
3        ``clk_dsp``     ``[3]``          494
4        ``clk_dsp``     ``[4]``          493
5        ``clk_dsp``     ``[5]``          493
6        ``clk_dsp``     ``[6]``          494
7        ``clk_fabric``  ``[7]``          242
=======  ==============  ===============  ===========

The chains hold 3,695 flip-flops in all. ``scan_in[k]`` enters chain k and
``scan_out[k]`` leaves it. ``make scan-shift`` simulates a shift through
every chain of the placed netlist. There is no capture test and no test
pattern set.


9. Checks
=========

The checks below were run on the final layout and its views. The first rows
come from the layout flow and the sign-off command, the others from the views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Result
     - Source
   * - Setup, slow corner, functional mode, platform cell Liberty
     - +1.025 ns
     - ``6_final.summary.rpt``
   * - Hold, fast corner, functional mode
     - +0.133 ns
     - ``6_final.summary.rpt``
   * - Hold, fast corner, scan shift
     - +0.083 ns
     - ``5_eco.summary.rpt``
   * - Router design rules, antenna rules
     - 0 violations, 0 nets
     - ``6_final.summary.rpt``
   * - Static IR drop, VDD and VSS
     - 0.521% and 0.533%
     - ``ir/ir.rpt``
   * - No shape on TopMetal2 or TopVia2 in the GDS
     - none found
     - ``check_no_topmetal2.py``
   * - Sign-off command, full run on ``final.def`` and ``final.gds``
       (run r05, commit 0516bde)
     - SIGNOFF PASS, 29 checks, among them slack, corners, IR drop, DRC and
       LVS
     - ``runs/r05_signoff.rst``
   * - Sign-off slack, setup and hold
     - +1.028 ns and +0.079 ns
     - ``runs/r05_signoff.rst``
   * - Setup and hold in the view sessions: slow, typical, fast
     - +1.025 / +0.361, +3.009 / +0.215, +3.643 / +0.127 ns
     - ``build/views/work/*.log``
   * - LEF read by OpenROAD's ``read_lef`` with the kit's technology LEF
     - 179 signal pins, VDD and VSS on TopMetal1
     - ``spectrum_engine.lef``
   * - Each Liberty view read by OpenSTA's ``read_liberty``
     - 179 ports, names and directions equal to the netlist's
     - ``spectrum_engine_*.lib``
   * - Clock-to-output, fast against slow view
     - fast below slow in all 176 tables
     - ``spectrum_engine_*.lib``
   * - Copies of the netlist, SPEF, GDS and SDC
     - identical to their sources
     - ``build/views/``

The view sessions give the flow's own setup slack at the slow corner, with
the driving cell left out of the constraints.

As an example of the clock-to-output check, ``iq_ready`` takes 2.365 ns after
``clk_dsp`` in the slow view, 1.491 ns in the typical one and 0.985 ns in the
fast one, at the least input transition and load (early arc, rising).

The following has not been checked:

* Timing of the chip with the block in place, flat or with the views.
* The views against flat timing of the block. The sign-off does not judge a
  block's Liberty against its layout.
* Scan shift timing through the views, which model the functional mode only.
* The abstract's pin shapes against the GDS. The pins were counted and
  named in the abstract, and the sign-off's LVS compares the block's own GDS,
  not the abstract.
* A placement of the chip with the notch in use, and the chip's TopMetal2
  grid over the block.
* Metal density and the kit's extra DRC rules, which the sign-off left out
  at this size, and the inside of the SRAM macros, which it takes as black
  boxes.
