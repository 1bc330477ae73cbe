..
   ============================================================================
   r23_fast_capture_skew.rst : skew against the capture registers, sign-off pass
   ============================================================================

=========================================================
r23: Skew Against the Capture Registers, Sign-off Pass
=========================================================

Run r23 rebuilt the fast grade after the review of its plan (design review,
rows 37 to 43) and the failure of r22, and signed it off in the working
build with ``--record``.


1. Changes
==========

* Each skew group is aimed at the mean arrival of its own capture
  registers, which the script finds by walking the read data forward to the
  first registers (32 for the overlap read, 16 for the window, 64 for each
  accumulator), and the stage stops where a skew falls short of the plan by
  more than 0.05 ns or exceeds it by more than 0.15 ns.
* The clock stage gives every switching input its buffer back after its
  repairs, which ``rst_fabric_n`` needed (r22).


2. Results
==========

The clock stage reported 0.381, 0.429, 0.321 and 0.320 ns of skew against
the capture registers, with 0.056 to 0.076 ns of clock slew at the moved
pins, and one input buffered again. The sign-off passed every check::

    SIGNOFF PASS spectrum_engine_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Setup was +0.253 ns and hold +0.104 ns, and the project's own checks passed:
floorplan and scan (38 items, 55.86% of the L core placed), no TopMetal2,
the clock-path slew at every tree pin (worst 0.093 ns, slow corner), the
four-state check on the RTL and the final netlist, and the scan shift
through all 8 chains. The hand-off views of this layout were read back and
every item passed.


3. What it showed
=================

The worst read paths by SRAM, with the sign-off's layout and extraction
(``flow/group_timing.py``), put the accumulators first:

==================  ========  ================  =================  =======
SRAM                Slack     Clock at macro    Clock at register  Skew
==================  ========  ================  =================  =======
``u_acc_auto``      +0.253    1.139 ns          1.323 ns           0.183
``u_acc_cross``     +0.258    1.138 ns          1.326 ns           0.188
``u_overlap``       +0.288    1.068 ns          1.467 ns           0.399
``u_window``        +0.625    1.030 ns          1.456 ns           0.426
==================  ========  ================  =================  =======

The accumulators kept only about 0.19 ns of their 0.32 ns: the skew had
been set before the clock tree's edge repair, which then made the
accumulators' capture registers 0.13 ns earlier (r22, section 4). In the
sign-off's own report the worst path, ``u_acc_auto`` to
``u_spectrum_accumulator.auto_word[62]``, launched at 1.139 ns and was
captured at 1.197 ns with the early derate. The next run sets the skew on
the repaired tree (r24).
