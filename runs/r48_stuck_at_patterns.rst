..
   ============================================================================
   r48_stuck_at_patterns.rst : stuck-at patterns of the release 1.5 layouts
   ============================================================================

==================================================
r48: Stuck-at Patterns of the Release 1.5 Layouts
==================================================

Run r48 is the first run of the production test targets (``make test-all``,
Spectrum Engine Specification, sections 17.7 to 17.9) on the five final
netlists of the release run r46, with the generator, fault simulator and
pattern simulation of commit 658a8ef at a conflict limit of 20,000 a try,
the five levels side by side on 3 threads each. It took about 50 minutes
in all, with other work on the machine.


1. Patterns and classes
=======================

Each level's generator run took 4 to 10 minutes: the model, about 115 s of
random patterns and their chain test, about 110 s of the solver for 3,100 to
3,400 faults, and the compaction, whose reverse simulation cut about 1,500
kept patterns to 855 to 976. Classes on the uncollapsed list:

.. code-block:: text

   level    faults   DT       DC      TI     TM  RE   SO      SC     AB     patterns
   base     272,092  210,611  36,201  9,267  4   188  10,244  2,574  3,003  885
   eco      272,176  210,677  36,223  9,267  4   189  10,244  2,574  2,998  855
   fast     273,708  210,956  38,030  9,267  4   223   9,748  2,364  3,116  911
   lp       273,916  211,727  36,746  9,267  8   219  10,154  2,439  3,356  962
   compact  274,442  211,643  37,050  9,267  4   220  10,378  2,677  3,203  976

Test coverage is 95.91 to 96.03% on the collapsed list and 93.86 to 94.24%
on the uncollapsed one; fault coverage 93.48 to 93.60% and 90.62 to 90.97%.
Of release 1.0's aborted faults 2,981 act in shift and the chain test does
not show them from its unknown start, and 22 stopped at the solver's
limit. The release run uses a limit of 200,000, which leaves 5.

A first run of the generator on release 1.0 with the first version of the
fault simulator's chain test gave 89.62% uncollapsed test coverage, with
14,444 aborted faults: a flip-flop whose clock pin was stuck stayed unknown
in a chain test from an unknown start, so no stuck clock was shown. The
chain test now runs such faults again from both values of the first
flip-flop of each chain that failed to shift, which moved 11,483 of 12,110
collapsed faults to DC.


2. Simulation on the final netlists
===================================

Every level's patterns passed on its final netlist in Verilator from two
start states, the second run in reverse order, with no compared bit
differing between the runs:

.. code-block:: text

   PASS pattern simulation: 885 patterns, 3070187 bits compared, 0 and 0 differ (seeds 1 and 2), build 278 s, runs 32 s
   PASS pattern simulation: 855 patterns, 2967515 bits compared, 0 and 0 differ (seeds 1 and 2), build 281 s, runs 34 s
   PASS pattern simulation: 911 patterns, 3155439 bits compared, 0 and 0 differ (seeds 1 and 2), build 335 s, runs 35 s
   PASS pattern simulation: 962 patterns, 3488946 bits compared, 0 and 0 differ (seeds 1 and 2), build 268 s, runs 34 s
   PASS pattern simulation: 976 patterns, 3536448 bits compared, 0 and 0 differ (seeds 1 and 2), build 328 s, runs 53 s

(release 1.0, the ECO layout, the fast grade, the low-power level and the
compact derivative). Release 1.0's run masked 251,712 bits, 115,704 of which
differed between the two runs.

The sampled fault check (200 detected and 50 undetected faults a level,
seed 1) passed on every level: every detected fault was detected by the
netlist, every tied, test-mode or redundant fault was not, and 4 to 9 a
level were listed as pessimistic verdicts, all aborted faults of a
scan-enable pin stuck at 0, such as

.. code-block:: text

   fault check: pessimistic: 229613 u_fft_engine.g_bank[0].word_q[41]$_DFF_P_/SCE stuck-at 0 AB patterns all:
       pattern 0 chain 1 position 497 flop u_fft_engine.g_bank[0].word_q[4]$_DFF_P_ expected 0 got 1
   PASS fault check: 250 faults, 246 agree, 4 listed as pessimistic or start-state dependent, build 134 s, runs 571 s

which the netlist's chain test shows from its random start states and the
fault simulator's three-valued one cannot (Spectrum Engine Release Notes,
section 4.32).


3. Checks on bad inputs
=======================

Each check was seen to fail once on release 1.0's netlist or in its own
tests on the small netlists: the patterns applied with ``scan_en`` held high
through the capture (10 protocol violations, 7,237 mismatches); a flipped
expected bit (reported with its pattern, chain, position and flip-flop); a
fault list with an undetected fault moved to DT; the chain description with
two flip-flops swapped; and a STIL file with a changed strobe time.
