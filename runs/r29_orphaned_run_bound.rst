..
   ============================================================================
   r29_orphaned_run_bound.rst : accepted samples of an orphaned run
   ============================================================================

===========================================
r29: Accepted Samples of an Orphaned Run
===========================================

The bench bounds the samples that a run has accepted by its completed
segments, 256 (c + 4) + ``CORDIC_ITERATIONS`` + 4, with c read from
SEGMENTS_DONE. In release 1.1 a run orphaned by a fabric reset goes on while
SEGMENTS_DONE reads 0, so the release 1.1 bench of r18 left the bound out in
such runs. Run r29 closed that gap in the release 1.1 patch at commit
6320257.


1. Bound
========

The count is hidden, but the schedule limits how many segments can have
completed by a given cycle. The load reads one sample a cycle, each of the
eight later stages takes one butterfly a cycle and the accumulation four
cycles a bin, and stage 2 of a segment waits until the accumulation before
has read its pair. The n-th segment of a run therefore completes no earlier
than 4,096 + 3,072 (n - 1) ``clk_dsp`` cycles after sample 0 is accepted.
The Spectrum Engine Interface, section 3.6, now states this and the bound
on accepted samples. The design completes its segments at 4,175 + 3,115
(n - 1) with a steady source (r27), 79 cycles and more after the earliest.

In every cycle in which the count is hidden, from a fabric reset until the
next start of the bench's own, the bench takes the most segments that can
have completed since sample 0 in place of c. It applies to the orphaned runs
of the resets entries and to the runs of start writes cut by a fabric reset
in the handshakes entries. The closest that a run came to the bound, at
8.51 and at 7.50 ns, is given below.

=================================================  ========  ========================
Orphaned run                                       Segments  Samples under the bound
=================================================  ========  ========================
fabric reset in mid-run (resets)                   6         0
fabric resets with start writes behind (resets)    12        0
start write cut by a fabric reset (handshakes)     2         256
=================================================  ========  ========================

The margin of 0 is reached before the first completion, when two loads have
released 512 samples and the buffer is full again at 1,042 samples, the
same point at which the bound of the other runs is met (largest count over
256 per segment: 1,042, bound 1,042).


2. Check on a bad input
=======================

A scratch copy of the release 1.1 RTL with the buffer's almost-full
compare at 767 instead of 511, which lets the stream run 256 samples ahead,
fails the resets entry at once in its first, orphaned run::

    120071.845 ns  ERROR  1043 samples accepted 3402 clk_dsp cycles into a run orphaned by a fabric reset, bound 1042

The r25 bench on the same copy ran until its watchdog at 8 ms. All twelve
release 1.1 entries pass with the patched RTL at 8.51 and 7.50 ns, and the
sign-off command's release 1.1 and fast grade groups passed with this bench
(r27, section 4).

The bound is looser than the one read from SEGMENTS_DONE by up to 256
samples in the cycles between a segment's earliest possible completion and
its real one, 79 cycles for the first segment and 43 more for each later
one with a steady source. A source that stalls only widens that window.
