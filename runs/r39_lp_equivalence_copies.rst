..
   ============================================================================
   r39_lp_equivalence_copies.rst : low-power equivalence with gate copies merged
   ============================================================================

======================================================
r39: Low-Power Equivalence with the Gate Copies Merged
======================================================

The project's own equivalence job left 26 compare points of the low-power
level's final netlist undecided at its 3,600 s budget (Spectrum Engine
Specification, section 14.6), where the layout had copied 11 clock gates.
Run r39 checks each copy against its original, merges it into the original
and proves the merged netlist against the patched RTL. The layout and its
final netlist are unchanged.

The method is commit 9b503f3. The figures below are from ``make lp-equiv
THREADS=4`` at 9b503f3 on the layout of release 1.3 (run r38), copied into
the build folder. The content stamps found the patched copy, synthesis and
every layout stage up to date, so nothing was rebuilt.


1. Method
=========

After the first global placement the gate split of the level's settings
(``flow/lib/clocks.tcl``) gives a gate whose registers lie in two groups more
than 220 um apart a copy, ``NAME_copy`` on the net ``NAME_copy_clock``, with
the same cell on the same enable, test enable and clock nets, and moves the
further group to it. The placement log records one line for each copy, with
the registers moved and the gate's count before the split, and a closing
count. Later stages buffer the copy's inputs on their own trees.

``flow/gate_copies.py`` reads the final netlist, the placement log and the
Liberty files, and passes only where all of the following hold.

* Every statement is one of the forms that the layout writes (module,
  ports, wires, cell instances with named pins, plain assigns), every net
  is declared, every cell and pin is in the Liberty files, and no net has
  two drivers.
* The copies in the netlist (gates named after another gate with
  ``_copy``) are exactly those of the log, and their count is the log's.
* Each copy is the same cell as its original, and each input (``CLK``,
  ``GATE``, ``SCE``) traces back through buffers and inverters to the same
  net as the original's input on that pin, through an even count of
  inverters on both sides or an odd count on both. Buffers and inverters
  are the Liberty's one-input cells with the function ``A`` or ``!A``.
* The registers behind each copy and its original, counted through the
  clock tree's buffers, are those that the log moved and kept.

It then writes the netlist with each copy and its gated clock net removed
and the copy's tree hung on the original's gated clock, reads that netlist
back, and fails unless every other pin is on the same net as before. The
equivalence checker proves the merged netlist against the reference from
the patched RTL with the job and budget of the other levels; only its
exit status 0 passes, and an undecided proof fails the target.

The steps are a make define, ``level_equiv`` in ``flow/level_equiv.mk``,
with the level's name, RTL files, patched copy and layout target, over the
folders ``BUILD/NAME/synth``, ``BUILD/NAME/pnr`` and ``BUILD/NAME/equiv``.
The low-power level calls it in one line, and a later level on the same
folder pattern does the same. A level without a gate split passes the check
with no copy, and its netlist goes to the proof unchanged.


2. Results
==========

The figures of the run are given below.

==========================================  ==================================
Figure                                      r39
==========================================  ==================================
command                                     ``make lp-equiv THREADS=4``
whole target, wall                          61.9 s
copy check                                  about 10 s
proof, wall (checker's report)              50.2 s, 117 s of CPU, 845 MB
clock gates in the final netlist            79
copies in the log and in the netlist        11 and 11, all checked and merged
compare points                              2,042, all compared
verdict                                     equivalent, exit status 0
==========================================  ==================================

The same job on the final netlist as written had left 26 of the 2,042
compare points undecided at 3,592 s, in 4,382 MB, on the layout of run
r37, which run r38 rebuilt to the same DEF. The 11 copies
are listed below with the registers behind the copy and behind its original,
which equal the log's figures. In every copy the clock traces to
``clk_dsp`` and the test enable to ``scan_en``. The enable of 7 copies
traces through one inverter that also drives the original's enable, and of
4 straight to the original's net.

==============================================  ========  ===========  ========
Gate (copy: NAME_copy)                          On copy   On original  Apart
==============================================  ========  ===========  ========
``u_dsp_crossing.u_field_gate``                 46        41           258 um
``u_fft_engine.u_difference_gate``              41        90           349 um
``u_fft_engine.u_partial_gate``                 62        106          578 um
``u_fft_engine.u_result_gate``                  68        29           894 um
``u_separation_unit.u_direct_gate``             37        11           243 um
``u_spectrum_accumulator.u_auto_word_gate``     32        32           409 um
``u_spectrum_accumulator.u_cross_word_gate``    32        32           410 um
``u_spectrum_accumulator.u_operand_gate``       42        39           227 um
``u_spectrum_accumulator.u_product_gate``       8         33           299 um
``u_spectrum_accumulator.u_write_gate``         33        79           292 um
``u_window_unit.u_multiply_gate``               101       45           1,193 um
==============================================  ========  ===========  ========

The checker's report also says that the synthesis hints served as data only
and that its pass guided by them left 10 points open. The fast grade's
passing job notes the same (256 points); the verdict is that of the whole
proof, which compared all 2,042 points.


3. Seen to fail
===============

A scratch copy of the final netlist, ``build/scratch_r39/bad_gate.v``, had
the enable of ``u_fft_engine.u_partial_gate.u_cell_copy`` moved from its own
net ``_00824_`` to ``_00823_``, the enable of the result gate. The check was
run on it with the arguments of the make define:

.. code-block:: text

   python3 flow/gate_copies.py --netlist build/scratch_r39/bad_gate.v \
       --log build/lp/pnr/3_place.log --liberty ... --top spectrum_engine \
       --out build/scratch_r39/merged.v --report build/scratch_r39/bad.rpt
   gate_copies.py: FAIL: build/scratch_r39/bad_gate.v: copy
   \u_fft_engine.u_partial_gate.u_cell_copy pin GATE traces to _00027_
   (inverted 1, 1 stages), its original \u_fft_engine.u_partial_gate.u_cell
   to _00028_ (inverted 1, 1 stages)
   exit status 1

No merged netlist was written, so the target stops before the proof. Four
more bad inputs failed the same way (exit status 1): the test enable of the
window unit's copy on that gate's enable net, a log without one split line,
the synthesized netlist (no copies) against the log of 11, and an assign
with an AND added to the netlist, which the check does not read. ``make
gate-copies-test`` runs the check on small netlists of kit cells: a copy
behind a buffer and one behind two inverters pass, and a copy on another
enable, behind one inverter, missing from the log, with a moved count off
by one, a statement not read, a second driver and a missing Liberty file
fail (10 tests, 3.6 s). With the inverter parity left out of the comparison
the inverter test failed.


4. Weaknesses and not checked
=============================

* The merge stands for the copy's function only. The copy's own timing
  (its enable's setup at the latch, its tree's skew) is checked by the
  sign-off's timing, not here.
* A copy whose input reaches the same function through another cell, such
  as an enable gate cloned by repair, fails the check though it is correct;
  the check then needs a proof of that cone.
* The proof is that of the other levels: functional mode (``scan_en`` and
  ``test_mode`` at 0), clock gates read as register enables, glitches and
  crossings not checked, the RTL's power-up state free, and 848 antenna
  diodes that only load a net set aside. In shift mode the copies are held
  only by the trace of their test enable to ``scan_en``.
* The merged netlist was not proved against the synthesized netlist; the
  proof against the RTL decided first.
* The log is read from the placement stage. A gate copied in a later stage
  would fail the check as a copy not in the log.
