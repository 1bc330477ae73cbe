..
   ============================================================================
   r35_overlap_covers.rst : covers of the overlap buffer's proof
   ============================================================================

=============================================
r35: Covers of the Overlap Buffer's Proof
=============================================

The proof of run r32 showed that its five properties hold, but not that the
cases on which they rule ever occur: a property about reads holds on a
design that never reads. Run r35 adds twelve covers and reaches every one
from reset, so that none of the properties holds only because its case is
missing. It also replaces the proof's empty clock gate cell by a model of
the cell, so that registers behind the low-power patch's gates keep their
gating in the proof, and lets the proof run on a patched copy of the RTL.
The RTL is unchanged.

The commits are 3c5111a (clock gate model) and 61ced2e (covers, cover
tasks, log check and RTL folder). The figures below are from ``make
overlap-proof`` at 61ced2e with ``THREADS=4``, and from trial runs of
earlier forms of these files in the build folder.


1. Covers
=========

The covers stand in ``formal/overlap_order.sv`` after the invariants. They
follow the same freely chosen address as the properties, with a few
registers of their own (whether this run wrote the address, whether that
sample is one of the run's first 256, whether the run released it, the
cycles since its write, and whether an unreleased sample of an earlier run
sits there). The step is the first cycle, counted from reset, in which the
cover holds.

==================  ==============================================  ====================  ==============  =====
Cover               Case                                            Property              Task            Step
==================  ==============================================  ====================  ==============  =====
full_set            the buffer sets its full flag                   all (the load's        cover_load      538
                                                                    start)
read_written        a read of a sample of this run, two or more     read after write      cover_load      540
                    cycles after its write
read_gap_259        the same, 259 cycles after the write, the       read after write      cover_load      541
                    shortest gap with samples back to back
read_with_write     a read of the address in a cycle that writes    one edge              cover_load      541
                    another address
write_with_read     a write of the address in a cycle that reads    one edge              cover_load      541
                    another address
release_first       one of the run's first 256 samples released     release on the read   cover_load      540
                    by its one read
read_first_of_two   a later sample's first read, which does not     release on the        cover_load      541
                    release it                                      read, owed sample
write_released      a write after this run has released the         write after release   cover_load      541
                    address's sample
write_first         the run's first write of the address            write after release   cover_reset     26
write_after_reset   a write over a sample that a run cut short by   write after release   cover_reset     66
                    a reset left unreleased
release_second      a later sample's second read, which releases    release on the        cover_second    3,153
                    it                                              read, owed sample
write_next_run      a write over a sample that the previous run,    write after release   cover_next_run  3,431
                    ended without a reset, left unreleased
==================  ==============================================  ====================  ==============  =====

The gap of 259 cycles confirms the figure of specification section 13.2
(run r28). The depth needed to reach every cover is 3,431 steps, set by
``write_next_run``: a run of one segment ends after its transform, and the
next run writes over the unreleased sample 256 of the first at step 3,431.
A sample's second read comes first at step 3,153, at the start of the
second segment's load.


2. Cover tasks
==============

SymbiYosys checks a cover task step by step, and each check at step k
solves the whole trace up to k, so the time grows with the square of the
depth. The trials below (all on this machine, one solver thread each) set
the design of the tasks.

============================================================  ============================================
Trial                                                         Result
============================================================  ============================================
every input free, every step checked                          step 147 after 30 min (about 40 s a step);
                                                              no cover reached after step 49
stream fixed, reset and start free, every step checked        7 s a step at step 80
one stream, address, one more reset and one or two segments   the first-load covers by step 541 in 9 min;
free, every step checked                                      step 1,148 after 40 min
the same with the first 3,000 steps skipped                   2 and 9 min for the checks after step 3,000
one stream with every choice fixed, steps to 3,100 skipped    4.5 min to step 3,100, then 7 s a check;
                                                              ``release_second`` at step 3,153
bit-level bounded check (abc ``bmc3``) of one cover as an     502 steps in 30 min
assertion, address, reset and segments free
============================================================  ============================================

The cover tasks therefore narrow the free inputs to one stream (the
assumptions of section "Stimulus of the cover tasks"): the stream is never
stalled, scan is off, the host asks for a start whenever no run is in
progress, and the separation unit and the accumulator never hold the
sequencer. The address stays free. An assumption only removes traces, so
every trace that reaches a cover is also a trace of the prove task. The
covers are split among four tasks, each with its own stimulus and a skip
that lies a few steps before its first reach; no cover of a task can be
reached before its skip, which trial runs with lower skips showed (the
first-load covers first at steps 538 to 541 with every step checked,
``release_second`` at 3,153 with a skip of 3,130, ``write_next_run`` at
3,431 with a skip of 3,400).

==============  =====================================  ======  =====  ========
Task            Stimulus                               Skip    Depth  Time
==============  =====================================  ======  =====  ========
prove           every input free (scan_en low)         -       12     20 s
cover_load      runs of two segments                   520     580    40 s
cover_reset     a second reset in cycle 40             0       120    4 s
cover_second    runs of two segments                   3,150   3,200  4 min 21 s
cover_next_run  runs of one segment                    3,428   3,480  5 min 13 s
==============  =====================================  ======  =====  ========

``make overlap-proof`` runs the five tasks four at a time and took 5 min
19 s (11 min 48 s of processor time) against 24 s for the proof alone in
r32. Each deep task spends about 4 min building the trace through the
skipped steps. With the address free, a cover is reached again over a span
of later steps (a second read every other step for 512 steps, a write over
the previous run's samples for 256 steps), so a schedule that moves a few
cycles earlier still reaches it after the skip. One that moves more than
about 47 cycles later leaves the deep covers unreached, and the target
fails until the skip and depth are moved.

The split proposed for continuous integration: ``make ci`` runs the proof,
``cover_load`` and ``cover_reset`` (about 45 s wall), and the two deep
tasks (about 5.3 min) run before a release. The target does not offer this
yet, since the log check compares the covers reached with every labelled
cover of the proof; a subset needs its own list of covers.


3. Log check
============

SymbiYosys itself ends a cover task with an unreached cover as ``DONE
(FAIL, rc=2)`` and prints ``Unreached cover statement``, so the task's exit
status already fails the target. ``flow/check_covers.py`` reads every cover
task's log and exit status on top of that and fails on: an exit status
other than 0 (124 is reported as a timeout), a missing log or model, a log
line that is not one of the lines of a passing cover run, an ``Unreached``
line, no ``DONE (PASS, rc=0)`` line, a cover of the model not reached, a
model without covers, and a labelled cover of ``formal/overlap_order.sv``
that no task reaches. The last catches a cover that the model's optimization
removed or a task that lost its covers. The proof's own check is unchanged
(exit status 0, ``successful proof by k-induction``, status ``PASS``); the
target judges both before it stops.


4. Seen to fail
===============

Each check below was run on a copy outside the project's files.

Unreachable cover. A copy of the proof top with one more cover in
``cover_load``, a read and a write of the address in one cycle, which the
property one edge rules out. The task ran to its depth in 80 s::

    engine_0: ##   0:01:19  Unreached cover statement at overlap_order: g_cover_load.read_and_write
    summary: unreached cover statements:
    summary:   overlap_order.\g_cover_load.read_and_write at overlap_order.sv:530.9-530.56
    DONE (FAIL, rc=2)

and the log check failed with 17 faults (exit status 2, the unreached
cover, the failing lines, no ``DONE (PASS``, and the covers of the other
tasks, which were not run).

Full flag never set. ``make overlap-proof OVERLAP_PROOF_RTL_DIR=...`` on a
copy of ``rtl/`` whose ``overlap_buffer.sv`` ties ``buffer_full`` to 0. No
load ever starts, so no property has a read to judge. The proof stopped on
an invariant in its induction step in 2 s::

    summary:   failed assertion overlap_order.full_flag at overlap_order.sv:360.7-360.72
    DONE (UNKNOWN, rc=4)

``cover_load``, ``cover_second`` and ``cover_next_run`` ended ``DONE (FAIL,
rc=2)`` with all ten of their covers unreached, ``cover_reset`` passed (its
two covers need no full buffer), and the target failed after 9 min with
69 faults of the log check.

Timeout. ``make overlap-proof OVERLAP_PROOF_TIMEOUT=60`` passed the proof,
``cover_load`` and ``cover_reset`` and stopped the two deep tasks; the log
check failed on their exit status 124 and on the line ``SBY ---- Keyboard
interrupt or external termination signal ----``.

Altered logs. On a copy of the passing run folder, one added line of an
unknown form failed the check (``unparsed line``), and a deleted log failed
it (``no log``, and ``release_second`` reached by no task).


5. Clock gates
==============

The proof of r32 read ``sg13g2_slgcp_1`` as an empty module whose output
it cut. That passed because the only gated registers, the phase pipelines,
feed only the write data, which no property reads, so they dropped out. The
low-power patch puts gates in front of registers of the window unit, the
transform, the sequencer's segment count and the crossing, some of which
the properties depend on. A trial copy of ``rtl/`` with the sequencer's
segment count behind a ``clock_gate``, correct enable, stopped the r32
proof with an error instead of a result::

    prep: ERROR: derived signal \u_sequencer.remaining_clock driven by ... ($anyseq) ... is used
    as clock, derived clocks are only supported with clk2fflogic.
    DONE (ERROR, rc=16)

so the cut did not hide a failure, but would have stopped the proof on the
patched RTL. A model whose gate is always open would hide one: on a second
copy whose gate enable misses the load at a start (the register keeps its
own load conditions), that model passed the proof in 44 s.

The proof now reads ``formal/sg13g2_slgcp_1.sv``, the cell's function: a
latch open while ``CLK`` is low holds ``GATE`` or ``SCE``, and ``GCLK`` is
``CLK`` and the latch. After flattening, ``formalff -declockgate`` folds
each gate into the registers that it clocks, which take ``clock`` with the
gate's enable as a clock enable. Two checks follow: no register may be left
on a clock other than ``clock``, and no latch may remain, since the later
step of the flow would clock every register on every edge without a
warning. ``read_slang`` now also fails on an unconnected input port. On the
two copies, the correct enable passed the proof in 21 s and the enable that
misses the start failed it in 1.6 s::

    summary:   failed assertion overlap_order.input_refill at overlap_order.sv:390.9-391.121 step 6
    summary:   failed assertion overlap_order.segment_link at overlap_order.sv:381.9-381.101 step 6

What the proof assumes about a gated register:

* it loads at exactly the rising edges of ``clock`` in whose cycle its
  gate's ``GATE`` or ``SCE`` is high, which is the gate's function when the
  enable meets the latch's timing; that timing is the clock-gating check of
  the sign-off's timing analysis, not the proof's;
* ``scan_en`` is low: in the RTL it only holds the gates open, and the scan
  chains it selects exist only after synthesis. The proof now assumes it,
  where r32 left it free without effect;
* a register without a reset starts with any value, behind a gate as
  before it, until its first load;
* every register of the model is on ``clk_dsp``; the proof has one clock.

The proof top connects the units by hand as the top level does. A patch
that changes the connections between these units in ``spectrum_engine.sv``
is not seen by the proof unless the proof top is changed too. A new input
port of one of these units now stops the elaboration, and a new file must be
added to ``formal/overlap_order.f`` and the ``[files]`` of the ``.sby``.


6. Release 1.1 patched copy
===========================

``make eco-src`` followed by ``make overlap-proof
OVERLAP_PROOF_RTL_DIR=build/eco/src/rtl
OVERLAP_PROOF_DIR=build/formal/overlap_order_eco`` passed: proof by
k-induction in 24 s, the twelve covers at the same steps as on ``rtl/``,
5 min 19 s in all. The release 1.1 patch changes ``host_interface.sv`` and
the bench only, so the eleven RTL files that the proof reads are
byte-identical to ``rtl/``; the run shows that the variable reaches the
copy (the logs copy each file from ``build/eco/src/rtl``), not a new
result.


7. Not checked
==============

* The cover tasks reach each case in one stream without stalls, holds or
  handshake waits. They show that each case occurs, not every way in which
  it occurs; the prove task covers all of those.
* The skip of each task rests on the trial runs above; the check cannot see
  a cover that a later change makes reachable before the skip, only one
  that is no longer reached after it.
* Specification section 14.4 keeps every register with an asynchronous
  reset in the proof's cone as in release 1.1, while its measure R8 gates
  the sequencer's segment count, which is such a register. With the gate
  model the proof handles that register; the plan's two statements
  disagree and one must change.
