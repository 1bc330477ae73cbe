..
   ============================================================================
   r27_mutant_busy.rst : the accumulator's busy flag and the stream schedule
   ============================================================================

=================================================
r27: The Accumulator's Busy Flag and the Schedule
=================================================

Mutant 31 of the sign-off draw, ``spectrum_accumulator.sv:213:
u_spectrum_accumulator.busy inverted``, survived every entry of the fast
grade at 7.50 ns in r25 and was caught by the workload run at 8.51 ns.
Run r27 traced what it changes, cycle by cycle, added the check of the stream
schedule that tells it apart at any clock ratio, and ran the sign-off
command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
groups of all three configurations. The RTL and the draw are unchanged.


1. What the mutant changes
==========================

The draw inverts the net ``busy`` as the sign-off command reads the RTL, the
flag's register output. That net feeds the sequencer and also the register's
own hold path (``busy`` keeps its value when neither ``start`` nor ``done``
acts), so with the mutant on the register loads its own inverse and toggles
in every cycle between a start and a done, while the sequencer sees the
inverse. An inversion of the output alone, made by hand, leaves the register
at 0 after reset, so the sequencer sees 1 for ever and stalls at both
periods, as noted in r25.

The sequencer reads the flag only in its wait for the accumulator, and in
the design the flag is always 0 there: the wait begins after the next
segment's eight stages, which start only when the accumulation before has
read its pair, 2,081 cycles after that accumulation's last sums. No
accumulation and no host access ever meets a busy accumulator, because
WINDOW and RESULT accesses are refused during a run by the sequencer's own
busy. With the mutant the toggling flag reads 1 at odd cycle counts after a
done, and 2,081 is odd, so every accumulation after the first waits one
cycle, and so does the whole schedule behind it. The first accumulation
counts from the end of the ``clk_dsp`` reset, whose distance to the start
depends on when the start write crossed; with seed 1 it is on time at
8.51 ns and one cycle late at 7.50 ns. The sums stay bit-exact, since the
read-modify-write pass of a segment only moves as a whole.

A scratch copy of the bench that printed the sequencer's state and the flag
from the mutant build gave the cycles below, counted from the edge that
accepts sample 0 of the workload run.

==========  =================  ==================  ==================
Segment     Accumulation       Mutant, 8.51 ns     Mutant, 7.50 ns
            starts (design)
==========  =================  ==================  ==================
1           3,142              3,142               3,143
2           6,257              6,258               6,259
3           9,372              9,374               9,375
4           12,487             12,490              12,491
5           15,602             15,606              15,607
6           18,717             18,722              18,723
last sums   19,750             19,755              19,756
==========  =================  ==================  ==================


2. Why the ratio hid it
=======================

The ``clk_dsp`` domain behaves alike at both periods apart from the first
accumulation. The bench saw the mutant only through its throughput figure.
``finish_run`` polled three SEGMENTS_DONE reads and one STATUS read per
frame of six ``clk_fabric`` cycles and stopped reading the count once STATUS
showed done with busy. The count follows about six edges after the last
sums, so whether the last increment was read depended on where the last sums
fell in the frame, as below (fabric edges of the workload run).

=============  ==========  ===============  ================================
Build          Last sums   Count 6 first    STATUS that first shows done
                           read
=============  ==========  ===============  ================================
8.51 ns        12,835      12,841           12,843: done
8.51, mutant   12,838      after 12,843     12,843: done and busy, polls stop
7.50 ns        12,057      12,063           12,066: done
7.50, mutant   12,059      12,064           12,066: done
=============  ==========  ===============  ================================

At 8.51 ns the mutant's 42.6 ns of delay moved the sixth count past the
frame's count reads, and the run ended with::

    257257.528 ns  ERROR  segment completion times incomplete, no figure

At 7.50 ns the 45 ns of delay stayed inside the frame. The same artefact
failed the correct design: the workload run of the r25 bench ended the
same way at 19 of 51 ``clk_dsp`` periods from 7.00 to 9.50 ns in steps of
0.05 ns, 8.50 and 8.55 ns among them.


3. Checks added
===============

The stream shows the schedule in ``clk_dsp`` cycles, independent of
``clk_fabric``. ``iq_ready`` rises after a full buffer when the load of the
next segment begins, a fixed number of cycles after the previous
accumulation started. The Spectrum Engine Interface, section 3.6, now gives
the cycles of those releases with ``iq_valid`` held high and hold clear:
the first at 3,146, then every 3,115 (the period of 3,115.0 cycles that r13
measured over 32,765 segments). The base bench checks each release in every
run with such a source, so the release 1.1 patch carries the check as well.
``finish_run`` now polls past done until SEGMENTS_DONE shows the run's
count, and fails if it does not within 32 cycles of done.

=================================================  ===========  ===========
Run                                                r25 bench    r27 bench
=================================================  ===========  ===========
mutant 31, release 1.0 draw, 8.51 ns               caught       caught
mutant 31, release 1.1 draw, 8.51 ns               caught       caught
mutant 31, fast grade draw, 7.50 ns                survived     caught
mutant 31, workload at 6.2, 9.1, 10.3 and 12.0 ns  -            caught
workload, design, 51 periods from 7.00 to 9.50 ns  19 fail      all pass
=================================================  ===========  ===========

The mutant's runs of the sign-off command now end with lines such as::

    116613.750 ns  ERROR  full buffer released at clk_dsp cycle 3147 of the run, expected 3146 (release 1, iq_valid held high)
    139983.750 ns  ERROR  full buffer released at clk_dsp cycle 6263 of the run, expected 6262 (release 2, iq_valid held high)

The rest of the periods came from the fast grade's mutant build of this run
(``+period_ns=N +signoff_mutant=31``). With the r25 draw's mutant build
and the new bench, the whole release 1.1 list also fails in the resets and
handshakes entries at both periods. The guard on the count was seen to fail
once, on a scratch bench that expected one segment more::

    257597.528 ns  ERROR  SEGMENTS_DONE reads 6 37 cycles after done was read, expected 6


4. Sign-off groups
==================

``lock`` had no locked copies to compare in that checkout (N/A). ``design``,
``bench``, ``coverage`` and ``mutants`` passed for each configuration, the
release 1.0 one at commit cadfa5d and the other two at 6320257, whose
release 1.0 bench is the same.

==============================  =============  =============  =============
Figure                          Release 1.0    Release 1.1    Fast grade
==============================  =============  =============  =============
mutants caught, all             28 of 30       28 of 30       28 of 30
                                (93.3%)        (93.3%)        (93.3%)
mutants caught, control         18 of 20       18 of 20       18 of 20
                                (90%)          (90%)          (90%)
lines covered                   99.17%         99.53%         99.53%
branches covered                98.62%         99.10%         99.10%
``bench_segment_cycles``        3,113          3,113          3,116
processor time of the runs      8.3 s          7.0 s          7.6 s
==============================  =============  =============  =============

In each draw 4 of the 30 mutants were proved equivalent and one was set
aside, and one of the 20 was proved equivalent. The survivors are the four of r17 and r19, whose reasons
stand in the Spectrum Engine Specification, section 11: bit 15 of the Gray
count (the long_count run catches it), the window memory's read enable held
on, the held segment count loaded in every cycle but the start's, and the
"request seen" flag without reset. No new survivor appeared.

Not run here: the gate-level runs of the bench (``gatesim``), which repeat
the entries on the netlists, and the long_count run.
