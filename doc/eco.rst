==========================================
Spectrum Engine Functional ECO Stage
==========================================

Release 1.1 changes the fabric side of the host interface (the patch
``eco/reset_order.patch``). The change goes into the signed-off layout of
release 1.0 as a functional ECO: a scripted make stage that patches the
routed database, so that the release's placement, clock tree and wires stay
wherever the change does not reach. This note describes the stage, its
checks and its limits. The figures of its runs are in the run records
(runs/, record r18 and the release record that follows it).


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
by register; any difference stops the script (run record r18 shows it
failing on a patch with one register left out).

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


3. Limits and Weaknesses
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
- The frozen table's list of swept cells holds the names of this patch; another
  patch sweeps other cells, and the list must be taken anew from
  ``build/eco/pnr/eco.removed``.
- Should the patch break hold, the hold repair would also pad endpoints that
  the change did not touch.
- The stage's own timing reads 0.022 ns more setup and 0.017 ns less hold
  than the release's finish stage reported on the same database; the
  sign-off's figures are the ones to go by.
