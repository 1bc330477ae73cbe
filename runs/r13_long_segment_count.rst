..
   ============================================================================
   r13_long_segment_count.rst : 2^15 + 1 segments and the bench's sign-off
   ============================================================================

===================================
r13: Long Segment Count and Bench
===================================

This run takes bit 15 of the Gray-coded segment count across the clocks,
which no run of the sign-off list reaches, and records the bench, coverage
and mutant figures of the sign-off command at the same commit, with the
four-state reset check and the scan shift simulation.


1. Long segment count
=====================

The bench's long_count run was built from commit be2e80a with the sign-off
command's Verilator options (``--timing --x-initial unique --x-assign
unique``, the kit's SRAM models, ``-DFUNCTIONAL``) and run once outside the
sign-off list::

    bench +verilator+seed+1 +test=long_count +segments=32769 +period_ns=8.51

The run starts one run of 32,769 segments of the periodic case (256 samples
repeated, Hann window) with ``iq_valid`` high, reads SEGMENTS_DONE and STATUS
back to back throughout, and at the end compares all 2,048 RESULT words with
32,769 times the case's sums. A first version of 100 segments took 0.97 s
for 3.10 ms of simulated time, which predicted about 290 s. The figures of the
full run are listed below.

=============================================  ===================================
Figure                                         Value
=============================================  ===================================
verdict                                        BENCH PASS, 0 errors
simulated time                                 869.1 ms, about 1.02 x 10^8 ``clk_dsp`` cycles
wall time, processor time, memory              316 s, 275.5 s, 4.5 MB
SEGMENTS_DONE at the end                       32,769
steps of SEGMENTS_DONE between reads           0 or +1, never lower
RESULT words equal to 32,769 x the case        2,048 of 2,048
mean segment period, segments 3 to 32,767      3,115.0 ``clk_dsp`` cycles (limit 3,400)
largest accepted samples over 256 per segment  1,044 (bound 1,044)
=============================================  ===================================

The reads are about 100 ns apart and a segment takes about 26.5 us, so every
count up to 32,769 was read, the last two with bit 15 of the Gray code at 1.
The 64-bit sums reached 32,769 times a segment's sums without a mismatch.

The same run on the sign-off command's mutant build of commit be2e80a, with
mutant 5 switched on (``+signoff_mutant=5 +verilator+rand+reset+1``, bit 15
of the Gray count's fabric synchronizer stuck at 0), ended with
``BENCH FAIL`` after 615 s. The fabric side decodes the stuck code as 32,767
for a count of 32,768 and as 32,766 for 32,769, so the bench reported
``SEGMENTS_DONE reads 32766 after 32767`` and a final count of 0x7FFE instead
of 0x8001. This mutant is therefore caught by long_count, which the sign-off
list leaves out for its length.


2. Sign-off bench, coverage and mutants
=======================================

``make verify`` (the sign-off command's lock, design, bench, coverage and
mutants checks) at commit be2e80a ended with ``SIGNOFF PARTIAL`` and every
check passed. Its figures are listed below.

=============================================  ===================================
Figure                                         Value
=============================================  ===================================
bench runs                                     11 of 11 pass
simulated time of all runs                     5.9 s of processor time
``bench_segment_cycles``                       3,113
power window (``steady_from_ns``, ``to_ns``)   150,918 ns to 256,878 ns
lines covered                                  99.18% (850 of 857)
branches covered                               98.67% (445 of 451)
mutants caught, all                            90% (27 of 30, 3 more proved equivalent)
mutants caught, control                        85% (17 of 20)
=============================================  ===================================

The six survivors are those of the previous draw; the Spectrum Engine
Specification, section 11, gives the reason for each. The handshakes run
fails when one cycle of a handshake is left out of its sweep, which was seen
once on a bench with the last ``clk_dsp`` cycle dropped.


3. Four-state reset check and scan shift
========================================

``make xcheck scan-shift THREADS=4`` at commit f76b102, whose RTL and check
benches are those of be2e80a, synthesized and placed the block and passed
both checks in 48 s.

=============================================  ===================================
Check                                          Result
=============================================  ===================================
four-state reset check, RTL                    PASS, no unknown output in 420 ``clk_fabric`` cycles
four-state reset check, synthesized netlist    PASS, no unknown output in 420 ``clk_fabric`` cycles
scan shift, placed netlist                     PASS, 8 chains, 3,695 scan flip-flops, 1,006 shift cycles
=============================================  ===================================
