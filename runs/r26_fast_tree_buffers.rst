..
   ============================================================================
   r26_fast_tree_buffers.rst : a clock tree without the smallest buffer
   ============================================================================

================================================
r26: A Clock Tree without the Smallest Buffer
================================================

Run r26 tried to bring the fast grade's register skew, 0.238 ns in r25,
back within the 150 ps that the tree builder is given (Spectrum Engine
Specification, section 6.1). It was not adopted, and the layout of r25
stands; the working build was rebuilt to r25's final DEF (sha256 equal).


1. Cause
========

The spread arises in the tree's edge repair (r22, section 4). On the path
to the accumulators' capture registers the builder had used
``sg13g2_buf_2`` and ``sg13g2_buf_4`` on upper nets of seven loads and long
wires, whose slow edges the repair sharpened, and that branch came 0.13 ns
early. Without ``sg13g2_buf_2`` among the tree buffers the builder would
have to drive such nets harder from the start.


2. Trial
========

With the tree buffers limited to ``sg13g2_buf_4``, ``_8`` and ``_16`` in the
grade's settings, the edge repair resized 20 buffers instead of 40, and the
register arrivals at the clock stage spread over 0.149 ns (1.281 to
1.430 ns), and the skew groups held their plan. Setup read +0.362 ns at
the clock stage (r24: +0.242 ns) but only +0.170 ns on the flow's extraction
after routing (r24: +0.249 ns).

The last repair stage then stopped::

    Error: eco.tcl, 195 flow: after 3 rounds, 0 router violations, 0 antenna nets and misses
    setup 0.16891125488281247 hold 0.1378312072753906 ... slew_share 0.11798865578391335 ...

A gated tree's root, ``clkbuf_0__00420_``, now a ``sg13g2_buf_8``, took
0.097 ns of slew at its input from the clock gate, which has one size: 12%
of slew margin, under the 15% that the stage requires of every pin for the
sign-off's maximum RC, and the repairs do not touch clock nets. Making such
roots one size smaller where their own loads allowed it moved the worst pin
to ``clkbuf_6_66__f_clk_dsp/A`` at 0.107 ns (3% margin) after routing.


3. Decision
===========

The smallest buffer stays in the list. Each fix of the gated roots changed
the tree elsewhere, and a repair of the skew needs a balancing step after
the edge repair, which the flow does not have. The fast grade keeps 0.238 ns
of register skew, timed in every check, and the README lists it.
