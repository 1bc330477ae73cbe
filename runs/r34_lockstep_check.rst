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
Section 4 adds the count of the new gates' open cycles that section 14.6
also names (commit da756bc), run on the low-power patch of release 1.3.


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


4. Open shares of the new gates
===============================

Commit da756bc adds the count to the check. The register list now also
names every ``clock_gate`` instance: 34 in release 1.1, 54 in release 1.3,
so 20 gates are new, each matched to one line of
``flow/lockstep_open_limits.txt`` (its measure of specification section
14.3, the planned open share, the limit). In the workload entry the wrapper
writes, for every rising edge of ``clk_dsp``, whether each new gate's enable
or test enable was high just before the edge, and whether its gated clock
rose at that edge; the two must agree at every edge in the window. The
window is that of the sign-off's power analysis, the figures
``steady_from_ns`` and ``steady_to_ns`` that the workload run prints, which
the ``[power]`` section of the release 1.3 limits names: 150,918 to
256,878 ns, 12,451 edges, four segment periods.

Each limit is the planned share plus 2 points. The window runs from one
segment completion to another, so it holds whole periods of the schedule of
section 5, and a gate on the right enable measures its planned share or
less: the window unit's gates measure about three quarters of theirs, since
the window holds three loads in four periods (section 14.5). A gate on the
right enable exceeds its plan by the plan's rounding to whole percent (at
most 0.5 point) and by its enable pipeline's few cycles at each burst (the
accumulator's
write gate is open 6 cycles a segment more than its operands, 33.09%
against 32.90%). The 2 points, 62 cycles a segment, cover both; a gate also
open in one more FFT pass a segment (256 cycles) would be 8.2 points over
its plan.

The low-power patch at commit 194b80a, with an empty ``HOME``:

============================================  =======  =======  ==========  ========  =====
Gate                                          Measure  Planned  Open edges  Measured  Limit
============================================  =======  =======  ==========  ========  =====
``u_spectrum_accumulator.u_operand_gate``     R1       33%      4,096       32.9%     35%
``u_spectrum_accumulator.u_partial_gate``     R1       33%      4,100       32.9%     35%
``u_spectrum_accumulator.u_product_gate``     R1       33%      4,100       32.9%     35%
``u_spectrum_accumulator.u_write_gate``       R1       33%      4,120       33.1%     35%
``u_spectrum_accumulator.u_auto_word_gate``   R1       16%      2,048       16.4%     18%
``u_spectrum_accumulator.u_cross_word_gate``  R1       16%      2,048       16.4%     18%
``u_separation_unit.u_direct_gate``           R2       8%       1,024       8.2%      10%
``u_separation_unit.u_result_gate``           R2       8%       1,024       8.2%      10%
``u_window_unit.u_multiply_gate``             R3       16%      1,542       12.4%     18%
``u_window_unit.u_hold_gate``                 R3       8%       768         6.2%      10%
``u_fft_engine.g_bank[0].u_word_gate``        R4       37%      4,576       36.8%     39%
``u_fft_engine.g_bank[1].u_word_gate``        R4       37%      4,572       36.7%     39%
``u_fft_engine.g_bank[2].u_word_gate``        R4       37%      4,610       37.0%     39%
``u_fft_engine.g_bank[3].u_word_gate``        R4       37%      4,606       37.0%     39%
``u_fft_engine.u_twiddle_gate``               R5       74%      8,926       71.7%     76%
``u_fft_engine.u_difference_gate``            R5       74%      8,927       71.7%     76%
``u_fft_engine.u_partial_gate``               R5       74%      8,928       71.7%     76%
``u_fft_engine.u_result_gate``                R5       74%      8,929       71.7%     76%
``u_dsp_crossing.u_field_gate``               R6       1%       0           0.0%      3%
``u_host_memory_port.u_field_gate``           R7       0%       0           0.0%      2%
============================================  =======  =======  ==========  ========  =====

All 20 are under their limits, every gated clock agreed with its enable at
every edge, and all 12 entries passed the register comparison. The whole
target took 66.8 s (entries 62.7 s, the workload entry 2.1 s) on the shared
machine at a load of about 7; a run before the count took 65.6 s, its
workload entry 2.1 s, so the count costs no measurable time. The workload
entry's trace is 3.8 MB.

Seen to fail, each with a scratch patch or table in the build folder, never
committed:

=====================================  ==========================  ==========================================
Input                                  Register comparison         Open-share verdict
=====================================  ==========================  ==========================================
low-power patch, window data path      12 PASS                     FAIL: ``u_window_unit.u_multiply_gate``
gate's enable tied to 1                                            open at 12,451 of 12,451 edges, 100.0%
                                                                   against 18%; the target exits non-zero
low-power patch, window hold gate      12 PASS                     FAIL: ``u_window_unit.u_hold_gate``
on its own enable OR the data path                                 12.4% against 10%
gate's enable
limit table without the hold gate's    stops before the runs       "new clock gates without an entry in
line                                                               ...: u_window_unit.u_hold_gate"
limit table with a line for            stops before the runs       "entries of ... that name no new clock
``u_window_unit.u_spare_gate``                                     gate of release 1.3: ..."
release 1.3 limits naming the window   12 PASS                     FAIL: "the workload run ... prints no
figure ``steady_start_ns``                                         figure steady_start_ns, so the window of
                                                                   the open shares is not known"
=====================================  ==========================  ==========================================

The verdicts on an unknown edge and on a gated clock that disagrees with its
enable were seen only on a copy of the passing trace with one bit of each
changed, read by the same function; no simulation produced either.


5. Not checked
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
* The open shares bound each new gate only from above and only in the
  workload run's window. The limits follow the plan, not the measured
  shares, so where a gate measures well under its plan there is room for a
  wider enable to pass: the window data path gate may be open 5.6 points
  more (about 175 cycles a segment), the transform's four gates 4.3 points,
  the others 1.5 to 3.8 points. The crossing and memory port gates are 0% in the
  window, which holds no host access; a gate open too long after each host
  access is not bounded, nor is any gate in the other entries.
* New gates are found as instances of the module ``clock_gate``. A gate
  built otherwise, such as a kit gate cell instantiated directly, would be
  neither counted nor reported; the rules of section 14.3 ask for
  ``clock_gate`` instances.
* The shares are counted on the RTL without delays. They are not weighted
  by register count or converted to power; the netlist's gates, after
  synthesis and the clock tree, are not counted.
