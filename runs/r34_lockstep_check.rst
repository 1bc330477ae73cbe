..
   ============================================================================
   r34_lockstep_check.rst : the lockstep check, seen to pass and to fail
   ============================================================================

================================================
r34: The Lockstep Check, Seen to Pass and Fail
================================================

Specification section 14.6 names an own check that runs the release 1.3 and
release 1.1 RTL side by side under the bench's stimulus and compares every
port and every register of release 1.1 in every cycle. Run r34 records that
check (``make lp-lockstep``, commit 915c342) before the low-power patch
exists: its register list, its run time, and its verdicts on test patches
of its own. The RTL, the bench and the locked patch are unchanged.


1. Check
========

``flow/lockstep.mk`` copies the release 1.1 tree (the reset order patch
applied, ``make eco-src``) and applies ``LP_PATCH`` (default
``eco/low_power.patch``) to a second copy. ``flow/lockstep.py`` lists the
registers of release 1.1 from the elaborated instance tree, which Yosys's
SystemVerilog reader dumps, with empty modules for the kit cells that take
their ports from the kit's models. It copies both trees with every module
renamed (``r11_``, ``r13_``) and writes a module ``spectrum_engine`` that
instantiates both with the same inputs and drives the bench from the release
1.3 copy. On each rising and falling edge of ``clk_dsp`` and ``clk_fabric``
it compares the sampled values (those held just before the edge) of every
compared signal with ``!==`` and stops at the first difference. Each entry
of ``eco/design.json`` runs with ``+period_ns=8.51`` added, as at the
sign-off, and passes only with its bench's pass line, the check's pass line
and exit status 0.

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
variables assigned in an always_ff          298
registers compared (array elements apart)   302, 3,827 bits
instances of release 1.1                    94
input pins of kit cells compared            246 (8 SRAMs, 34 gates)
output ports compared                       6
clock edges compared, 12 entries            7,837,599
==========================================  ==========================

The edges are those of the passing runs below; the simulated end time of
each entry equals that of the sign-off's bench run (``make eco-bench``), so
each entry ran its whole stimulus.

Six entries start with every variable unknown. The six with
``+verilator+rand+reset+2`` start with every variable at zero, since the
simulator draws a random start from each variable's full path and so cannot
start two copies alike. From zero the reset synchronizers start asserted,
so each domain resets at its first edges even where the bench holds the
reset port high.


2. Seen to pass and to fail
===========================

Each test patch applies to the release 1.1 tree with ``patch -p1`` and was
given with ``LP_PATCH``; none is part of the project. The gates tie
``scan_en`` low, since the units have no scan port.

=====================================  ============  ==========================================
Test patch                             Verdict       First difference, workload entry
=====================================  ============  ==========================================
window unit: hold register behind a    12 PASS       -
gate on its own enable ``pair_valid``
accumulator: partials and product      12 PASS       -
behind a gate on
``tag_valid_q[0] | tag_valid_q[1]``
accumulator: the same gate on          12 MISMATCH   ``u_spectrum_accumulator.product_q`` at
``tag_valid_q[0]`` alone, one cycle                  124,157.528 ns, clk_dsp cycle 14,590:
short for the product                                'h000000001bc against 'h0000000499d
window unit: sample, coefficient and   12 MISMATCH   ``u_window_unit.sample_q`` at 97,524.600 ns,
products behind a gate on                            clk_dsp cycle 11,460: 'hf7db05fc against
``window_enable``, without the                       'hf7bc0593
pipeline's depth
window SRAM wrapper: read enable       12 MISMATCH   kit cell pin ``u_window.u_macro.A_REN`` at
tied high                                            4.255 ns: 'hx against 'h1
window unit: hold register renamed     stops before  "1 registers or kit cell pins of release
                                       the runs      1.1 have no counterpart of the same path
                                                     in release 1.3: u_window_unit.value_hold_q"
no ``eco/low_power.patch``             stops         "the release 1.3 patch
                                                     eco/low_power.patch does not exist"
=====================================  ============  ==========================================

The first value is that of release 1.1. In the host entry with seed 1 the
window gate on ``window_enable`` shows ``u_window_unit.window_entry`` as
'h2070 against 'hxxxx at 90,512.360 ns: the host's read of the window table
changes the coefficient register of release 1.1 while the gate is closed.

The bench alone catches the one-cycle-short accumulator gate less well. Run
on the patched copy without the lockstep wrapper, the workload entry fails
at its end (607,857.528 ns) on one result word of 2,048, and the host entry
with seed 1 passes; the lockstep check fails both, the workload entry at
124,157.528 ns.

Sources that do not elaborate stop the check (seen with a test patch that
breaks a module's ``endmodule``), and so does an empty register list (seen
on a one-line module without registers). A construct that the register list
does not know, such as a variable of a procedural block, a task call or a
plain ``always`` procedure, stops it too; this was written but not seen.


3. Run time
===========

Per entry, in seconds of wall time, on a shared machine (load about 5):
the check with the passing window patch (each run compiles both copies),
the release 1.1 RTL alone in the same simulator from the same start, and
the sign-off's Verilator run of the bench (``make eco-bench``, wall time
that the run prints, without the 1.2 s build).

=====  =========================================  ========  =========  ========
Entry  Plusargs                                   Lockstep  RTL alone  Sign-off
=====  =========================================  ========  =========  ========
1      workload                                   2.1       0.8        0.29
2      stalls, seed 1                             2.7       1.1        0.62
3      stalls, seed 2, fabric alone               3.1       0.8        0.54
4      limits                                     1.9       0.8        0.44
5      host, seed 1                               1.9       1.0        0.51
6      host, seed 2, dsp first                    1.6       1.0        0.53
7      host, seed 3, fabric alone, late clk_dsp   2.5       0.9        0.54
8      resets, seed 1                             7.9       1.4        1.62
9      resets, seed 2, fabric alone               8.3       1.5        1.52
10     resets, seed 3, fabric first               4.2       2.0        1.49
11     handshakes, seed 1                         8.5       2.2        1.57
12     handshakes, seed 2                         5.8       2.2        0.89
total                                             50.5      15.7       10.5
=====  =========================================  ========  =========  ========

The whole target took 54 s with its elaborations and copies, and 51 s with
the accumulator patch; the same entries varied by up to a factor of two
between repeated calls on the loaded machine. The sign-off's bench group
took 18 s with its build. The check's entries take about five times the
sign-off's runs and three times the RTL alone in the same simulator; the
whole target takes three times the sign-off's bench group.


4. Not checked
==============

* Only the bench's stimulus: states that no entry reaches, and scan shift
  (the bench holds ``scan_en`` and ``test_mode`` low), are not compared.
* Values are compared only just before clock edges: a difference that
  comes and goes between two edges of either clock, such as a glitch, is
  not seen.
* Registers that only release 1.3 has, such as the new gates' latches, are
  compared only through what they drive. SRAM contents are compared through
  the macros' input pins.
* The entries with a random start run from zero, so their three seeds of
  start state are one start here, and the domains reset at their first
  edges; the bench's check of a domain that runs unreset is not repeated
  from a random state.
* An unknown bit passes where both releases hold it, so a difference that
  the unknown start hides in both copies is not seen.
* The comparison starts at time zero. Specification section 14.4 asks for
  equal registers from reset on, so a difference before a domain's first
  reset fails the check though the rule allows it.
* The count of each new gate's open cycles that section 14.6 names is not
  part of the check.
