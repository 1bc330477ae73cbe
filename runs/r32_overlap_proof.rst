..
   ============================================================================
   r32_overlap_proof.rst : proof of the overlap buffer's access order
   ============================================================================

=====================================================
r32: Proof of the Overlap Buffer's Access Order
=====================================================

Run r28 checked both orders of the overlap buffer's reads and writes in
simulation, at the macro's pins. That model cannot tell a second read from
a first one, so a write over a sample that has had its first read but not
its second passes it. Run r32 proves both orders on the RTL for every state
reachable from reset, with the buffer's own release rule. The RTL is
unchanged.


1. Proof
========

The proof top (``formal/overlap_order.sv``) instantiates the clk_dsp side
of the host crossing, the sample input, the overlap buffer, the sequencer,
the window unit and the transform unchanged, and connects them as the
top level does. The stream, the hold and start requests of the host side,
the domain reset, the segment count, and the handshakes of the separation
unit and the accumulator are free inputs. The reset is held only in the
first cycle and may assert again in any later one. ``run_start`` comes from
the real crossing, so a start is accepted only while the sequencer is idle.

One address is chosen freely and held, so each property holds for all 512.
A shadow counts the reads that the sample at that address still owes the
load: one for a run's first 256 samples, two for every later one, since a
sample from 256 on is read as sample j + 256 of one segment and released as
sample j of the next (Spectrum Engine Specification, section 3.4). The
properties are checked in every cycle.

=======================  ======================================================
Property                 Statement
=======================  ======================================================
read after write         a read of the address comes at least two cycles
                         after the last write of that address
one edge                 no read and write of the address in one cycle
write after release      a write reaches the address only when its sample
                         owes no read (released, or never written in the run)
read of an owed sample   every read of the address finds a sample that still
                         owes a read
release on the read      the release pulse comes with a read exactly when it
                         is the sample's last owed read
=======================  ======================================================

The write enable is the sample input's own (``advance`` and the primed
flag), so the stream and the stalls are those of the interface. Only the
data are left out. The phase pipelines are clocked through the clock gate
cell, which the proof replaces by an empty module whose output is cut, so
their registers and the write data drop out of the model. No property
reads a data bit. The bank, window and buffer read data are free inputs
for the same reason.

Thirty-three invariants, written against the counts of the buffer, the
window unit's read position, the sequencer's state and segment count, the
sample input's remaining count and the transform's pass counters, make the
five properties inductive. The main ones are that the occupancy never
exceeds 512 and the full flag is exactly an occupancy of 512, that a load
keeps its releases in step with its read position and starts only with 512
samples in the buffer, that the transform's butterfly count keeps the
sequencer in the load state until the last read, and that the sample input
stops writing before the sequencer can return to idle.


2. Results
==========

``make overlap-proof`` ran the proof at commit 50e49c5 in its own build
folder. The engine is smtbmc with yices, in k-induction at depth 12.

==============================  ==================================
Figure                          Value
==============================  ==================================
result                          PASS, unbounded (k-induction)
base case                       passed, 12 cycles
induction                       passed, at step 6 counting from 12
run time                        24 s
assertions                      5 properties, 33 invariants
==============================  ==================================

::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

An attempt with PDR (abc pdr) on the five properties alone, without the
invariants, was stopped undecided at frame 177 after 20 minutes.


3. Seen to fail
===============

The proof was run on two copies of the RTL outside the project, each with
one change in ``overlap_buffer.sv``.

With the write address one ahead of the write count, ``make
overlap-proof`` failed in 1 s on its base case::

    summary:   failed assertion overlap_order.write_port at overlap_order.sv:349.7-349.63 step 1
    DONE (FAIL, rc=2)

With the full flag set at 511 samples, which starts each load one write
early, it failed in 2 s on its induction step, so the target stops::

    summary:   failed assertion overlap_order.full_flag at overlap_order.sv:348.7-348.72
    DONE (UNKNOWN, rc=4)

Both stop on an invariant first. To show that the properties themselves
catch the first change, a scratch copy of the proof top with the invariants
removed, one start of one segment and a sample in every cycle ran a
bounded check (abc bmc3) on the write address one ahead. It failed after
181 s at the first read of address 0, the releasing read of a sample that the 512th
write had put there and that still owed two reads::

    summary:   failed assertion overlap_order.release_read at overlap_order_pinned.sv:288.7-288.85 step 539
    DONE (FAIL, rc=2)

No property failed earlier in the trace, since the load makes no read
before the 512th write.


4. Not checked
==============

The proof treats both ports as clocked by one clk_dsp edge, as the RTL
does, and does not time the 0.40 ns by which the fast grade's read clock
leads. The full-flag change was not run to a failing trace of the
properties, which would need about 1,050 cycles with a stall before the
load's last read. The separation and accumulator handshakes are free, which
admits more orders than the design makes, and the proof holds for all of
them.
