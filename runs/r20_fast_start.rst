..
   ============================================================================
   r20_fast_start.rst : the release 1.1 layout timed at 7.50 ns
   ============================================================================

=======================================
r20: Release 1.1 Layout at 7.50 ns
=======================================

Run r20 timed the routed release 1.1 layout of r19 with ``clk_dsp`` at
7.50 ns, before any script of the fast grade was written, to find what the
133.3 MHz grade has to close. The layout flow's timer read the layout's own
extraction with propagated clocks, both corners loaded, and a scratch copy
of the constraints with the period and the crossing bound at 7.50 ns. It is
an estimate of the starting point, not a sign-off figure.


1. Result
=========

Setup at the slow corner misses by 67 ps on 10 endpoints, every one an SRAM
read. Hold at the fast corner keeps +0.130 ns. The worst path of each group
is listed below.

=========================================================  =========
Group                                                      Slack
=========================================================  =========
window SRAM read (``u_window`` to ``window_entry``)        -0.067 ns
overlap SRAM read (``u_overlap`` port A to ``sample_q``)   -0.055 ns
accumulator SRAM reads                                     +0.088 ns
FFT bank reads                                             +0.546 ns
paths into the SRAMs                                       +2.113 ns
``advance`` from ``iq_valid``                              +0.496 ns
multipliers                                                +0.199 ns
AHB                                                        +6.327 ns
=========================================================  =========

The worst path, from the report::

    1.268    1.268   clock network delay (propagated)
    6.655    7.923 ^ u_window.u_macro/A_DOUT[0] (RM_IHPSG13_1P_512x16_c2_bm_bist)
    0.265    8.189 ^ max_cap10688/X (sg13g2_buf_1)
    ...
   -0.371    8.123   library setup time
           -0.067   slack (VIOLATED)

The read data of port B of the overlap buffer is unused (port B is the
stream's write port), and the paths into each read port had 4.5 to 5.6 ns
in hand (3.1 ns into the FFT banks, whose ports also write). Hold out of
the SRAMs kept 1.81 ns or more at the fast corner. The SRAM clock pins
arrived at 1.268 to 1.317 ns, within the balanced tree.


2. Decision
===========

The grade needs no change of floorplan, macro places or power grid, only
synthesis at 7.50 ns and time taken from the paths into the SRAMs and given
to the reads, by clocking the read ports of the overlap buffer, the window
table and the two accumulators early. The budgets and the skew of each
group are derived in the Spectrum Engine Specification, section 13.2.
