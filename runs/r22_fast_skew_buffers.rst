..
   ============================================================================
   r22_fast_skew_buffers.rst : skew buffers and the first sign-off run
   ============================================================================

================================================
r22: Skew Buffers and the First Sign-off Run
================================================

Run r22 built the fast grade from synthesis to GDS with the second approach
to the planned skew: each skewed SRAM clock pin gets a buffer of its own,
``sg13g2_buf_8``, fed from the chosen ancestor net and placed beside that
net's driver, so that the branch sees one buffer input and the new buffer
drives the wire to the macro (Spectrum Engine Specification, section 13.2).
The whole layout took 58 s on 8 threads. The sign-off command then ran on
it in the working build.


1. Clock tree
=============

Counted against the mean of all registers, the groups reached 0.412 ns
(``overlap_read``), 0.384 ns (``window_read``) and 0.269 and 0.263 ns
(``accumulator_reads``), every pin on a branch of its own choosing. The
register arrivals spread from 1.421 to 1.545 ns before the moves and to
1.549 ns after them, so the moves themselves no longer disturbed the
registers. The tree edge repair that follows (40 buffers resized) widened
the spread to 1.348 to 1.610 ns, as it did in r21 and in a trial without
any skew move, see section 4.


2. Results
==========

The flow's final report and the sign-off figures are given below.

=====================================  ============  =============
Figure                                 Flow          Sign-off
=====================================  ============  =============
setup, functional, slow corner         +0.249 ns     +0.257 ns
setup, scan shift, slow corner         -             +6.027 ns
hold, worst of both modes, fast        +0.129 ns     +0.103 ns
SRAM reads, slow corner                +0.249 ns     -
``advance``                            +0.729 ns     -
multipliers                            +0.380 ns     -
register skew of ``clk_dsp``           0.253 ns      0.248 ns
cells placed                           42,307        42,307
cell area                              593,920 um2   593,920 um2
workload power at 133.3 MHz            -             48.0 mW
router and DRC markers                 0             0
=====================================  ============  =============

The sign-off failed on two checks. ``record`` had no figures of this
configuration to compare with yet. ``electrical`` found one input without a
buffer::

    FAIL  electrical   18 of 19 items passed, 160 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fabric_n

Every other check passed, among them ``frozen`` (ports, pins and outline
equal to release 1.1's), ``equiv``, ``slack``, ``clocks``, ``ir``, ``drc``
and ``lvs``.


3. Cause and fix
================

A probe of the clock stage, printing the loads of ``rst_fabric_n`` after
each command, showed that the port met only the placement's slew buffer up
to ``repair_design``, and that ``repair_timing -setup`` then hung
``u_reset_fabric.first_q/D`` on the port net itself. Release 1.0's build
has no such case. The clock stage now gives every switching input its
buffer back after the repairs, and counts hold repair's delay cells as
buffers, since they are. In release 1.0 and the release 1.1 ECO the step
adds nothing, and both rebuild to the same DEFs (sha256 compared). The fix
runs in r23.


4. Register skew
================

The tree builder balances the registers within its bound of 150 ps, and
the tree edge repair then holds every tree pin to the clock slew aim of
0.0825 ns. Here it resizes about 40 buffers, against 15 in release 1.0's
build: on the path to ``u_spectrum_accumulator.cross_word`` it grew
``clkbuf_4_0__f_clk_dsp``, ``clkbuf_6_0_0_clk_dsp`` and
``clkbuf_7_1__f_clk_dsp``, whose loads arrived slowly, and those 82
registers came 0.13 ns earlier; it shrank ``clkbuf_4_5_0_clk_dsp`` and
``clkbuf_6_10_0_clk_dsp`` to unload a ``sg13g2_buf_16`` that could not
grow, and 265 FFT registers came 0.09 ns later. Trials of the clock stage
alone showed the same spread without any skew move (1.348 to 1.611 ns).
A looser slew aim for the builder and the repair (shares of 0.85 and 0.95
of the limit) kept the spread at 0.16 and 0.11 ns, but left the clock pins
with only 12% of slew margin after routing, under the 20% that the flow
keeps for the sign-off's maximum RC, and its last repair stage stopped on
that. A tighter aim for the builder alone (0.55 and 0.65) still needed 48
and 36 resizes and spread 0.23 and 0.17 ns. The skew of 0.248 ns is timed
in every check, and setup keeps +0.257 ns and hold +0.103 ns with it. It
stays, and is listed as a weakness of the grade.
