==========================================
Spectrum Engine Functional ECO Stage
==========================================

Release 1.1 changes the fabric side of the host interface (the patch
``eco/reset_order.patch``). The change goes into the signed-off layout of
release 1.0 as a functional ECO: a scripted make stage that patches the
routed database, so that the release's placement, clock tree and wires stay
wherever the change does not reach. This note describes the stage, its
checks and the figures of its first run, e1 (commit 637e671, on the release
database rebuilt from the same commit's release flow).


1. Commands
===========

The stage is driven from the Makefile; each step is content-stamped and
saves its own database in ``build/eco/pnr/``, so a rerun starts at the first
step whose inputs changed. The targets are listed below.

=====================  ==================================================================
Target                 Result
=====================  ==================================================================
``make eco-synth``     patched RTL copy and its netlist, ``build/eco/synth/``
``make eco-patch``     layout edits and register report, ``build/eco/patch/``
``make eco-edit``      ``eco_1_edit.odb``: patch, sweep, placement, scan stitching
``make eco-route``     ``eco_2_route.odb``: incremental global and detailed route
``make eco-repair``    ``eco_3_repair.odb``: repair rounds on what the patch broke
``make eco-layout``    ``eco_4_final.odb``, ``final.def``, ``final.v``, ``final.pg.v``,
                       ``final.gds`` and ``eco.summary.rpt``
``make eco-equiv``     final netlist against the patched RTL, ``build/eco/equiv/``
=====================  ==================================================================

The start is the release flow's ``build/pnr/6_final.odb`` and its netlist
``build/pnr/final.v``; ``make finish gds`` builds them. The sign-off of the
ECO uses ``signoff/spectrum_engine_eco.toml``, whose ``[frozen]`` table
compares ``build/eco/pnr/final.def`` with the release's ``final.def``.


2. Method
=========

2.1 Patch
---------

``flow/eco_patch.py`` reads the release layout's netlist, the patched RTL's
netlist and the cell functions of the slow Liberty files (the SRAMs are
boxes). Both netlists are simulated on 8,192 random vectors in parallel bits,
with shared leaf values: input ports (``scan_en`` and ``test_mode`` held at
0), the registers' logical values and the SRAM outputs. A register that
resets to 1 on a flip-flop with only a clear stores its complement; the
polarity comes from the instance name and is checked against each
synthesis's register record. For every register (paired by instance name
without the ``$_...`` suffix) the script compares the logical next state
(clock-gate enable included), the clock port and the reset source and value.
The output ports and the SRAM inputs are compared as well.

Each changed or new register then gets its new data function, in this order
of preference:

1. Keep the old gates: where the old data cone has the new cone's shape, gate
   for gate (pin permutations that keep a cell's function allowed), only
   the differing inputs are rewired.
2. Rewire one value: where the shapes differ, one value of the register's
   own old cone, and its complement, is replaced by a value that the layout
   or the patch already has, if that gives the new function.
3. Copy: the new cone is copied gate by gate, down to nets whose value
   vector (or its complement, through one inverter) a layout net already
   carries. Buffers are not copied; nets with fewer than 32 ones or zeros are
   never matched by value.

A register whose stored polarity flips keeps its scan connection on its
output; an inverter gives the old output net its old value for the
functional loads. A new register becomes the scan twin of its synthesized
flip-flop. The edits are written as layout commands (``patch.tcl``), applied
to a copy of the release netlist inside the script, and that copy is
simulated on 8,192 other vectors and compared with the new netlist, register
by register; any difference stops the script (section 4).

2.2 Layout
----------

The edit step removes the fill, applies the patch, and sweeps every
combinational or tie cell whose outputs drive nothing, with the antenna
diodes of its nets; registers, clock gates, clock-tree cells and SRAMs are
never swept. Each new cell goes to the centre of its connected pins. A new
register takes its clock from the nearest leaf net of its clock with fewer
than 8 loads, its scan enable from the nearest net of the scan-enable buffer
tree with a free load, its reset from the nearest register of the same clock
and reset with a free load, and its place in the chain of its clock just
before the nearest member. All start cells are locked while the new cells
are legalized.

The route step marks the nets whose pins changed, removes their wires, and
routes them again globally and in detail; no other net loses its wires. The
repair step extracts the wires and runs a repair only for a figure that is
missed (slew, capacitance, fanout, setup, hold with the settings' 0.10 ns
margin, shift hold with 0.05 ns), since the hold repair also pads endpoints
that meet their margin narrowly, which the release layout has and the patch
did not make. Repaired cells are legalized with the start cells locked and
their nets routed again. The finish step places the release's fill cells,
checks the router's rules and antennas, and writes the final views and
``eco.summary.rpt``. The chain lines of the edit and finish logs give the
chain lengths that the scan check reads.


3. Results of Run e1
====================

3.1 Registers
-------------

The patch report of run e1 gives 30 changed, 2 new and no removed registers.
They are listed below.

==========================================  =========  ===============================================
Register                                    Status     Change
==========================================  =========  ===============================================
``u_host_interface.done_q``                 changed    next state
``u_host_interface.irq_q``                  changed    next state
``u_host_interface.segments_done_q[24:0]``  changed    next state
``u_host_interface.u_sync_busy.stage_q``    changed    reset value 0 to 1, stored inverted (3 flops)
``u_host_interface.run_open_q``             new        scan flip-flop, chain 7
``u_host_interface.run_started_q``          new        scan flip-flop, chain 7
==========================================  =========  ===============================================

The patch keeps 55 old gates (33 inputs rewired) and makes 17 cells: the two
flip-flops, three inverters of the flipped synchronizer (two swept again,
since their old nets fed only the next stage), one inverter of a reused net
and 11 copied gates.

3.2 Layout changes
------------------

The figures of the sign-off's frozen check of run e1 are given below, with
those of the stage's own summary.

===================  =========  ==============  ====================================================
Figure               frozen     eco.summary     Note
===================  =========  ==============  ====================================================
cells added          19         19              15 of the patch, 4 fanout buffers of the repair
cells removed        7          7               swept: 6 synthesized gates, 1 repair inverter
cells resized        1          1               ``rebuffer3315``, on the rewired enable net
cells moved          0          0
nets rerouted        61         47              the stage counts nets whose pins changed
router DRC           -          0
antenna nets         -          0
===================  =========  ==============  ====================================================

The new registers sit on ``clknet_leaf_13_clk_fabric`` and
``clknet_leaf_3_clk_fabric``; chain 7 (``clk_fabric``) grew from 242 to 244
flip-flops, the other chains are unchanged.

3.3 Timing
----------

The sign-off's worst slacks of run e1 are given below next to release run
r17's (record "r16 and r17: Release Sign-off", section 1).

=================================  ============  ============
Figure (ns)                        r17           e1
=================================  ============  ============
setup, func, slow                  +0.928        +0.928
hold, func, fast                   -             +0.118
hold, shift, fast (worst hold)     +0.099        +0.0996
setup, shift, slow                 -             +6.616
=================================  ============  ============

On the stage's own extraction (``eco.summary.rpt``) the release database
read 0.965 ns of setup and 0.113 ns of hold in functional mode, and 6.701 and
0.101 ns in shift mode; the ECO layout reads 0.965, 0.113, 6.703 and 0.101
ns. No setup or hold repair ran; the repair step inserted the four fanout
buffers and resized one inverter.


4. Checks
=========

The checks run on the layout of run e1 and their last lines are listed
below.

``make eco-equiv`` (final netlist against the patched RTL)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``signoff run signoff/spectrum_engine_eco.toml --only frozen,equiv,structure,crossings``::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    7 of 7 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  frozen       6 of 6 items passed, 73 s
    SIGNOFF PARTIAL spectrum_engine_eco (not signed off): 4 passed; ...

``signoff run signoff/spectrum_engine_eco.toml --only slack,electrical,clocks,routing,antenna,placement``::

    PASS  placement    3 of 3 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        39 of 39 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 144 s
    PASS  routing      6 of 6 items passed, 169 s
    SIGNOFF PARTIAL spectrum_engine_eco (not signed off): 6 passed; ...

``make scan-shift SCAN_NETLIST=build/eco/pnr/final.v SCAN_LOG=build/eco/pnr/eco_4_final.log``::

    PASS scan shift: 8 chains traced and shifted

Each check was seen to fail on a bad input: ``make eco-equiv
ECO_EQUIV_NETLIST=build/pnr/final.v`` (the release netlist against the
patched RTL) ends ``NOT-EQUIVALENT (exit 1)``, and ``eco_patch.py --omit``
with ``segments_done_q[7]`` left unpatched stops with "the patched copy still
differs" and exit status 1.

Not run on the ECO: the whole sign-off, the bench and gate-level simulation
(the ECO bench is being reworked), drc, lvs, ir and power.


5. Limits and Weaknesses
========================

The following are known and not handled by the stage:

- The patch finds changes by random simulation. A register whose change
  shows on none of the 8,192 vectors would be left unpatched; the
  equivalence checks would then fail. Reused nets are matched by value on
  the same vectors and checked on others, not proved; the proof is the
  equivalence check.
- A change of a register's clock, reset source or clock-gate enable, a
  removed register, a changed output port or SRAM input stops the script
  with a message; such changes are not patched.
- The frozen table's list of swept cells holds the names of run e1; another
  patch sweeps other cells, and the list must be taken anew from
  ``build/eco/pnr/eco.removed``.
- Should the patch break hold, the hold repair would also pad endpoints that
  the change did not touch.
- The stage's own timing reads 0.022 ns more setup and 0.017 ns less hold
  than the release's finish stage reported on the same database; the
  sign-off figures of section 3.3 are the ones to go by.
