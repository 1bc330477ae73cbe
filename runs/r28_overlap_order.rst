..
   ============================================================================
   r28_overlap_order.rst : order of reads and writes in the overlap buffer
   ============================================================================

====================================================
r28: Order of Reads and Writes in the Overlap Buffer
====================================================

The fast grade clocks port A of ``u_overlap`` (reads) 0.40 ns ahead of port
B (writes). The macro's Liberty has no arc between ``A_CLK`` and ``B_CLK``,
so no timer checks a read against the write of its address, and the
Spectrum Engine Specification, section 13.2, derived the gap from the RTL
only (design review, row 41). Run r28 puts the check into simulation. The
RTL and the bench are unchanged.


1. Check
========

The overlap buffer's macro runs on a model of the project's own
(``tb/overlap_sram_model.sv``), written from the macro's function at its
functional pins: bit-masked writes, reads registered at the clock edge, read
data held between reads, the old word returned when a read and a write of
one address share an edge. The three sign-off configurations name it under
``[[macro]] model``, so the bench, both gate-level netlists and every mutant
run of release 1.0, release 1.1 and the fast grade use it. The model counts
``clk_dsp`` edges at ``A_CLK`` and fails the run with an error on the cases
below.

==========================  ===================================================
Case                        Failing condition
==========================  ===================================================
read after write            a read less than 2 cycles after the last write of
                            its address
write after read            a write to an address whose sample has had no read
                            at an earlier edge, since its write in this run
one edge                    a read and a write of one address at one edge
read ahead of the write     a read, once the run has written, of an address not
                            written in this run, or of a sample already
                            released (a run's first 256 samples by their one
                            read, every later sample by its second)
==========================  ===================================================

The model sees only the pins, so it finds each new run from the addresses.
A start and a reset return the write address to 0, and a reset returns the
read address to 0 as well. Every earlier sample is dropped when the write
address moves other than by a write, when the read address moves while no
read is made, or when a load ends before its 512th read. The write address
stands still at a start only after a run whose write count is a multiple of
512, and every sample of a finished run has been read once, so no sample
needs dropping then. The read address stands still at a reset only before
the first load after the previous reset, so the one reset that neither
address shows is one in the three cycles between a first segment's 512th
write and its first read. The next write then finds all 512 samples unread,
as a 513th write would. The model takes it as the first write of a new run
and fails the run if a read comes before the next write, since a new run
reads only after 512 writes. No write reaches the macro before the design's
first reset, because the bench holds ``iq_valid`` low until it starts a run.


2. Results
==========

``signoff run CONFIG --only lock,design,bench`` passed on all three
configurations at commit db9eb0d, and ``--only gatesim`` on release 1.0 with
the synthesized and final netlists of run r25. ``lock`` read N/A, since the
working copy has no lock folder beside it. The figures of the model were
read by running each bench entry once more with ``+overlap_gaps``, which
prints them at the end.

==============================  ===========  ===========  ==========
Figure                          Release 1.0  Release 1.1  Fast grade
==============================  ===========  ===========  ==========
bench entries passed            11 of 11     12 of 12     12 of 12
period                          8.51 ns      8.51 ns      7.50 ns
reads checked                   141,824      148,480      148,480
writes checked                  97,113       103,259      103,286
shortest read after write       259 cycles   259 cycles   259 cycles
shortest write after read       1 cycle      1 cycle      1 cycle
new runs and resets found       132          141          147
gate-level runs passed          22 of 22     not run      not run
==============================  ===========  ===========  ==========

The shortest read after write is sample 256 of a segment, which the load
reads on its second cycle, three cycles after the 512th write, when the
samples arrive back to back. A write follows the read that released its
address by one cycle. On the final netlist the workload, resets (seed 3)
and handshakes (seed 1) entries gave the same figures.

The fast grade's coverage and mutant checks with the model
(``--only coverage,mutants``) gave the figures below, against run r25 with
the kit's model. The draw and its five survivors are those of r25.

==============================  ============  ============
Figure                          r25           r28
==============================  ============  ============
lines covered                   99.53%        99.53%
branches covered                99.10%        99.10%
mutants caught, all             27 of 30      27 of 30
mutants caught, control         18 of 20      18 of 20
==============================  ============  ============


3. Seen to fail
===============

The bench was run on three copies of the RTL outside the project, each with
one change in ``overlap_buffer.sv``, with the release 1.0 configuration.

The write address one ahead of the write count failed all 11 entries. The
workload entry stopped at 93.17 us, at the first write after the first
release::

    %Error: overlap_sram_model.sv:218: Assertion failed in spectrum_engine_tb.dut.u_overlap.u_macro:
    write to address 1, whose sample written at edge 10433 was not read

A full flag set at 513 samples failed 9 entries on the model, and the two
host entries on their watchdog::

    %Error: overlap_sram_model.sv:180: Assertion failed in spectrum_engine_tb.dut.u_overlap.u_macro:
    write to address 0 at edge 10945 while all 512 samples were unread, then a read at edge 10948

A full flag set at 511 samples starts each load one write early. The load
reads the missing sample last, about 510 cycles later, so the order holds
whenever the stream keeps up, and 10 of the 11 entries passed. The stalls
entry of seed 2, whose stream pauses there, failed on the model at
200.0 us. Without the read ahead case it had failed only on a result word,
at 418.2 us::

    %Error: overlap_sram_model.sv:202: Assertion failed in spectrum_engine_tb.dut.u_overlap.u_macro:
    read of address 511, whose sample written at edge 16761 was released

The read after write case cannot be reached by a change of one line without
a write over an unread sample failing first, so it was seen to fail on a
short bench of the model alone, outside the project: a write of address 3
followed by its read on the next edge gave ``read of address 3 1 cycle(s)
after its write, at least 2 needed``, and the same with one idle cycle
between them passed.


4. Not checked
==============

The model takes both ports on the edges of ``A_CLK``, which holds because
one clock drives both pins, and it does not time the 0.40 ns itself. A
write over a sample that has had its first read but not yet its second,
which releases it, passes the write after read case, and the next load then
reads the new sample in its place, so only the bench's sums would show it.
The pins do not tell a second read from a first one that a new run left
unreleased. The one reset that neither address
shows (section 1) is taken as a new run, so a 513th write followed by a
further write is not failed at that write. No formal proof of either order
was made.
