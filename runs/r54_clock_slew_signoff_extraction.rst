..
   ============================================================================
   r54_clock_slew_signoff_extraction.rst : clock tree slew on the sign-off's extraction
   ============================================================================

==========================================================
r54: Clock Tree Slew on the Sign-off's Extraction
==========================================================

Run r54 reads the slew at every clock tree pin of the low-power level's
layout of run r53 and of the five released layouts on the sign-off's own
extraction, and finds one pin of the low-power level over the clock path
limit of 0.110 ns (Spectrum Engine Specification, section 6.1) at the slow
corner, in all three modes. The project's clock slew check had passed that
layout: it read the router's own extraction. The check now reads the
sign-off's (commit be5249d). Trials of repairs in the last repair stage did
not close the pin without breaking the register balance or putting other
tree pins over the limit, so the layout of run r53 stays, with the pin a
known miss (Release Notes, section 4.46).


1. What was run
===============

The layouts were built from committed files in build folders of their own
at 4 layout threads, each to the ``final.def`` of its run:

.. code-block:: text

   layout                           built at   final.def          run of the layout
   low-power level, release 1.7     7a7147b    9b5e4c49aff7671b   r53
   release 1.0                      7a7147b    38ce7aa520ecf04f   r17 (rebuilt in r49)
   ECO layout, release 1.1          7a7147b    c57212a009fa0bb5   r19 (rebuilt in r49)
   fast grade, release 1.6          7a7147b    318f621e609d5636   r46 (r49)
   low-power level, release 1.6     4bc3511    938766c9ad0db2c7   r46 (r49)
   compact derivative, release 1.6  4bc3511    43ea875b1b36cd12   r46 (r49)

The sign-off's extraction of each came from ``signoff run CONFIG --only
parasitics`` (for the low-power level ``--only electrical,parasitics``) with
an ``--out`` folder of its own: OpenROAD's extraction with the kit's rules
and the sign-off's cut resistances, capacitance scaled by 1.12 at the slow
corner. The clock slew check of commit be5249d
(``flow/check_clock_slew.py``, ``make check-clock-slew``) then read each
layout's DEF with those extractions in OpenROAD, in the three modes at the
three corners.


2. Results
==========

Worst clock tree pin of each layout at each corner (the three modes read
the same), against 0.110 ns:

.. code-block:: text

   layout            clock        slow               typical   fast     pins
   low-power, 1.7    clk_dsp      0.1112 ns (over)   0.0823    0.0651   6,156
                     clk_fabric   0.0848             0.0541    0.0363     375
   release 1.0       clk_dsp      0.0988             0.0735    0.0593   5,302
                     clk_fabric   0.0761             0.0506    0.0345     369
   ECO, release 1.1  clk_dsp      0.0988             0.0735    0.0593   5,302
                     clk_fabric   0.0785             0.0506    0.0345     371
   fast grade        clk_dsp      0.0926             0.0668    0.0515   5,970
                     clk_fabric   0.0836             0.0534    0.0359     381
   low-power, 1.6    clk_dsp      0.1032             0.0780    0.0635   5,350
                     clk_fabric   0.0786             0.0566    0.0467     373
   compact, 1.6      clk_dsp      0.1058             0.0700    0.0516   5,496
                     clk_fabric   0.0790             0.0518    0.0388     367

The check on the low-power level's layout of run r53:

.. code-block:: text

   FAIL  func   slow  clk_dsp  6156 pins, worst 0.1112 ns at
         u_spectrum_accumulator.u_product_gate.u_cell/CLK, limit 0.1100 ns
         (set_max_transition -clock_path), 1 over
   FAIL  shift  slow  clk_dsp  (the same pin and figure)
   FAIL  capture slow clk_dsp  (the same pin and figure)
   check_clock_slew: FAIL, 3 clock tree pins over the limit

This is the check's failing run on a bad input; the five released layouts
are its passing runs. The earlier form of the check, on the router's
extraction scaled by 1.12, read the same pin at 0.0913 ns and its worst pin
at 0.094 ns (``clkbuf_3_5__f_clk_dsp/A``), and passed. The sign-off
command's electrical check (version 1.6d) passes the layout: it holds pins
to the design-wide limit of 1.0 ns and the cells' own, not to the
constraints' clock path limit.


3. The pin over the limit
=========================

``u_spectrum_accumulator.u_product_gate.u_cell`` is a clock gate
(``sg13g2_slgcp_1``) south of ``u_acc_cross`` at (555, 875) um. Its clock
input is on the net of ``clkbuf_leaf_18_clk_dsp``, an ``sg13g2_buf_16`` at
(701, 1,143) um north of the macro, whose other loads are two balance
buffers beside it and the clock gate ``u_partial_gate.u_cell_copy`` at
(725, 864) um (0.1089 ns). The macro blocks Metal1 to Metal4 and its
supply straps take Metal5, so the net's 807 um of wire run round its east
end. The driver has the largest
size. On the sign-off's extraction the leaf's output reads 0.080 ns and the
gate's input 0.1112 ns.

Other tree inputs at the end of long wires round macros read up to
0.1092 ns (``clkbuf_leaf_0__00457_/A``, round ``u_bank_b1``'s east end) and
0.1068 ns (``clkbuf_leaf_16__00435_/A``, along the core's west edge past
``u_acc_cross``); 15 pins read more than 0.0935 ns, the last repair
stage's 15% slew guard.


4. Trials
=========

Each trial changed the low-power level's last repair stage, which reads the
tree on the sign-off's kind of extraction (``flow/fast/extract_max.tcl``,
which reads 0.1112 ns at the pin, as the sign-off does), and ran it on run
r53's routed database in a build folder of its own. None landed.

.. code-block:: text

   trial                                          outcome
   repeater (sg13g2_buf_8) halfway to each tree   9 repeaters before the balance; registers
   input over 0.0935 ns, before the balance       1.853 to 2.413 ns (r53: 1.642 to 1.873);
                                                  stopped
   double width and spacing on each clock net     the router took clknet_4_3__f__00435_ from
   with a pin over 0.0935 or 0.099 ns, after      892 to 1,829 um of wire; far pins 0.24 to
   the balance                                    0.63 ns; stage stopped on 14 and 8 slew misses
   repeaters for input groups, at the side of     5 and 3 repeaters; registers up to 1.992 ns;
   the macro that the routed wire passes, over    215 to 268 balance buffers; after the
   0.099 or 0.1045 ns, before and after the       balance new inputs over, such as 0.109 ns on
   balance                                        a first-level net; stopped
   a copy of the driver on its input net,         4 and 2 copies; registers up to 1.999 and
   halfway to its late inputs, over 0.099 or      2.015 ns; after the balance pins up to
   0.1045 ns                                      0.166 ns on the copies' nets and the nets
                                                  before them; stopped
   the same, only for nets with a clock gate      1 copy of clkbuf_leaf_18_clk_dsp; registers
   among the late inputs, over 0.1045 ns          1.642 to 1.886 ns before the balance, whose
                                                  rounds then ended at 0.172 and 0.200 ns of
                                                  spread (budget 0.150) with tree inputs up to
                                                  0.141 ns; stopped
   copies after the balance only, in two passes,  0.1045 ns: 3 copies; clkbuf_leaf_0__00457_/A
   over 0.1045 or 0.099 ns                        0.1545 ns in the final layout, behind a copy;
                                                  0.099 ns: stage stopped on 8 slew misses
   copies after the balance only, for nets with   final layout (27bee6b0f0b0f3c5): the gate
   a clock gate among the late inputs, over       inputs up to 0.065 ns, skew 0.135 ns; but
   0.1045 ns, in two passes                       clkbuf_3_0_0__00457_/A 0.1307 ns and
                                                  clkbuf_leaf_0__00457_/A 0.1158 ns, over

A repeater in the leaf's wire adds a stage to the gated trees, whose
registers were among the latest (``product_q``, 1.741 to 1.775 ns against
the latest of 1.793 ns), and the register balance of the low-power level
only delays early branches, so every other branch had to follow. The
balance's own buffers then load tree nets further. A copy of the leaf
buffer after the balance took the two gate inputs from up to 0.110 ns to
up to 0.065 ns without moving the register spread past 0.135 ns, but
other tree nets that
run round macros sit near the limit and move with any reroute: the
crosstalk stage rerouted ``clknet_2_0_0__00457_``, from below ``u_bank_b1``
round its east end to ``clkbuf_3_0_0__00457_`` above it, from 660 to
731 um, and its far input went from 0.0958 to 0.1307 ns; and
``clkbuf_leaf_0__00457_/A``, 0.1127 ns at the end of the last repair stage
in run r53 and 0.1091 ns after its crosstalk stage, read 0.1158 ns. Closing
the pin for good needs a tree whose nets do not run round macros, or a
clock slew repair on the sign-off's kind of extraction after the crosstalk
stage too, which the flow does not yet have.


5. Open
=======

* The pin ``u_spectrum_accumulator.u_product_gate.u_cell/CLK`` at
  0.1112 ns against 0.110 ns, slow corner, in the functional, shift and
  capture modes, is a known miss (Release Notes, section 4.46).
  ``make lp-checks`` stops at ``check-clock-slew`` on this layout; its
  other checks passed on the same layout in run r53.
* The clock slew figures of runs before r54 were read by the earlier form
  of the check.
