..
   ============================================================================
   r30_fast_register_balance.rst : fast grade registers within the skew budget
   ============================================================================

================================================
r30: Fast Grade Registers within the Skew Budget
================================================

Run r30 brought the fast grade's ``clk_dsp`` register skew from 0.238 ns
(r25) to 0.120 ns, within the 150 ps budget of the Spectrum Engine
Specification, section 6.1, and signed the layout off with ``--record``.
It is the third attempt at the cause, after looser slew aims (r22) and a
tree without ``sg13g2_buf_2`` (r26). The scripts are those of commit
4dc2ac8. The layout was built in the working build, and the release 1.0 and
1.1 final DEFs that the same build rebuilt with the changed clock and repair
stages were equal to r25's (sha256).


1. Cause
========

The tree builder balances the registers within 150 ps, and the edge repair
that follows holds every tree pin to the clock slew aim. The register
arrivals of r25's clock stage, read by tree branch at the slow corner on
placement estimates, show where it spreads them::

    arrivals 1.348 to 1.610 ns, mean 1.504, 3,497 registers
    branch                    registers  arrival (ns)   driver
    clkbuf_7_1/2/4/5__f           82     1.348 to 1.375  grown to sg13g2_buf_8
    clkbuf_7_0/3__f               43     1.414 to 1.437  under clkbuf_4_0__f (buf_4)
    clkbuf_8_48/51/52/53/58__f   132     1.586 to 1.611  sg13g2_buf_4, under
                                                         clkbuf_4_5_0 shrunk to buf_4

The early branches hold the accumulators' read registers (``cross_word``,
``auto_word``) and the window unit's, whose drivers the repair grew for slow
edges. The late ones hang below ``clkbuf_4_5_0_clk_dsp``, which the repair
shrank to unload an ``sg13g2_buf_16`` that could not grow, and hold
accumulator address, sequencer, crossing and FFT registers.


2. Balancing at the clock stage
===============================

A balancing pass (``flow/fast/balance.tcl``) runs after the edge repair and
before the skew script (specification, section 13.2). The trials below were
judged at the clock stage, each from the same placement.

==========================================  ===========  ======  =========  ========
Trial                                       Spread (ns)  Grown   Inserted   Result
==========================================  ===========  ======  =========  ========
none (r25)                                  0.262        -       -          -
aim at the middle, latest pin only           0.101        0       119        [1]
late branches by band, aim at the middle    0.110        34      57         [2]
aim 20 ps inside the window                 0.103        34      77         [3]
with the band rule of the skew script       0.109        34      77         kept
==========================================  ===========  ======  =========  ========

[1] Growing the drivers above the single latest register lowered nothing,
since other branches sat within a picosecond of it. Every branch below the
window was delayed instead, which raised the mean latency by 60 ps.

[2] After routing the window multipliers lost 0.31 ns (-0.035 ns before the
last repair stage, +0.096 ns after it), since the window unit's read
registers, which launch them, had been delayed to the window's middle.
Aiming just inside the window keeps most of their lead.

[3] The skew script then hung ``u_acc_auto``'s read clock on a branch 1 ps
inside the stop rule's band, and legalization moved it out::

    Error: clock.tcl, 167 flow: u_acc_auto.u_macro/A_CLK arrives 0.241 ns
    before its capture registers, against 0.300 ns planned

The script now prefers a branch 20 ps inside the band (1.171 ns, skew
0.373 ns) to a closer one at its edge (1.295 ns).

The kept pass grew 34 buffers one size and put 77 in front of early
branches; the skew script's moves left the spread at 0.109 ns, within the
tolerance, so the pass did not run again. The groups kept their plan
(0.395, 0.455, 0.367 and 0.361 ns against 0.40, 0.40, 0.30 and 0.30).


3. Routed wires and the sign-off's extraction
=============================================

Routing moved each register's arrival by -0.059 to -0.138 ns against the
clock stage's estimate (standard deviation 13 ps), and the layout of the
kept pass spread over 0.161 ns on the router's extraction and 0.170 ns in a
sign-off run of the ``clocks`` group (``clock_skew_ns``). A first
repair-stage balance judged on the router's extraction reached 0.116 ns
there, yet the sign-off's slow extraction read the same layout at
0.161 ns, and its ``clocks`` group at 0.154 ns::

    extraction                                  earliest  latest   spread
    router's own                                1.399     1.516    0.116
    sign-off, nominal (typ SPEF)                1.415     1.553    0.138
    sign-off, maximum RC (slow SPEF)            1.445     1.606    0.161
    OpenROAD, same rules, capacitance x 1.12    1.445     1.606    0.161

OpenROAD's extraction of the DEF with the platform's rules, its capacitance
scaled by 1.12, gave the sign-off's arrivals within 0.1 ps at all 3,497
registers. The last repair stage now writes its DEF, has OpenROAD extract
it that way (``flow/fast/extract_max.tcl``), and balances where the spread
exceeds 0.13 ns, with a window of 0.11 ns. A trial with three rounds and no
limit went from 0.177 to 0.126, 0.132 and 0.127 ns and grew 186 buffers in
its second round, so the stage stops at 0.13 ns and after two rounds. In
r30 one round took the spread from 0.177 to 0.126 ns: 7 buffers grown, 106
in front of early branches, 783 nets routed again, no router or antenna
fault. The whole layout took 2 min 31 s on 8 threads.


4. Sign-off
===========

``make signoff-fast SIGNOFF_FLAGS=--record`` gave ``SIGNOFF PASS`` (30
checks passed, ``record`` not applicable while recording), and every own
check passed::

    SIGNOFF PASS spectrum_engine_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    pass  spectrum_engine_fast.register_skew.clk_dsp: 0.120 ns (func), budget 0.150 ns
    pass  spectrum_engine_fast.register_skew.clk_fabric: 0.036 ns (func), budget 0.150 ns
    pass  func   slow  clk_dsp       5970 pins, worst 0.090 ns at clkbuf_leaf_160_clk_dsp/A

The register skew of the own check equals the sign-off's figure
``clock_skew_ns`` (0.120 ns). The table compares r30 with r25, both
sign-off figures on its extraction (group slack by ``flow/group_timing.py``).

=========================================  ==============  ==============
Figure                                     r25             r30
=========================================  ==============  ==============
register skew, ``clk_dsp``                 0.238 ns        0.120 ns
register skew, ``clk_fabric``              0.039 ns        0.036 ns
setup, functional, slow                    +0.262 ns       +0.307 ns
setup, scan shift, slow                    +6.084 ns       +6.024 ns
hold, worst of both modes, fast            +0.109 ns       +0.098 ns
SRAM reads, slow                           +0.262 ns       +0.381 ns
paths into the SRAMs, slow                 +1.837 ns       +2.010 ns
``advance``, slow                          +0.705 ns       +0.883 ns
multipliers, slow                          +0.289 ns       +0.307 ns
AHB, slow                                  +6.161 ns       +6.488 ns
clock-path slew, worst tree pin, slow      0.092 ns        0.090 ns
``clk_dsp`` latency at the registers       1.41 ns         1.49 ns
workload power at 133.3 MHz                48.06 mW        49.43 mW
clock power                                6.22 mW         7.61 mW
static IR drop, worst rail                 0.530 mV        0.394 mV
cells placed                               42,286          42,510
cell area                                  593,871 um2     598,075 um2
wire                                       1.814 m         1.817 m
=========================================  ==============  ==============

The balance costs 224 cells and 1.4 mW, all of it in the clock network
(6.22 to 7.61 mW), and the mean latency grew by 78 ps. The worst hold at
the fast corner fell by 11 ps to +0.098 ns, now on a multiplier path in
both modes (r25: +0.156 ns in the functional mode). The planned read skews
at the final layout are 0.405 and 0.382 ns for the accumulators, 0.502 ns
for the overlap buffer and 0.535 ns for the window table, against their
capture registers' arrivals.


5. Not checked
==============

The release 1.0 and 1.1 DEFs were compared here only in the working build;
the release run compares them from a clean checkout. The hold margin of
the multiplier paths is the smallest of the grade; no trial aimed at it.
