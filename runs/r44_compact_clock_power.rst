..
   ============================================================================
   r44_compact_clock_power.rst : the compact derivative's clock network
   ============================================================================

=================================================
r44: Clock Network of the Compact Derivative
=================================================

Run r44 compares the clock trees of the low-power level and the compact
derivative of run r42 (commit 45e5a8e), finds why the compact one draws
0.69 mW more, and tries measures at the clock stage of the compact layout.
The trial layouts were built on 4 threads on top of commit b36cdac, the
measure was committed as 2e13caa, and the power recovery was taken out at
ac16b4a; the figures after the measure are the sign-off's on the layout of
run r45.


1. The two trees
================

The split of the sign-off's power by instance (``power/instances.tsv`` of
each level's sign-off in run r42, tree buffers, balance buffers and clock
gates summed) gives the sign-off's clock network figure on both levels
(4.156 and 4.847 mW). The buffer counts come from the clock stage run again
on the placement of run r42.

.. code-block:: text

   figure                                        low-power level   compact (r42)
   clock network (sign-off)                      4.156 mW          4.847 mW
     internal / switching                        2.434 / 1.721     2.975 / 1.871
   builder's output buf_2/4/8/16                 70/411/310/29     83/207/509/41
   final tree with balance buf_2/4/8/16          69/433/354/35     91/238/571/44
   leaf buffers, of them buf_8                   592, 140          573, 322
   slew at the buf_8 leaves (aim 82.5 ps)        48.6 ps           45.6 ps
   sinks a leaf; leaf span                       6.4; 57 um        6.6; 49 um
   leaf wire; its capacitance                    40.3 mm; 4.72 pF  35.1 mm; 4.35 pF
   clk_dsp wire; wire / pin capacitance          85.8 mm; 9.56 / 15.8 pF   81.3 mm; 9.58 / 17.1 pF
   buffer levels, pin to register                9 to 10           10 to 12
   mean latency; mean arrival at the gates       1.531; 0.938 ns   1.752; 1.177 ns
   ungated buffers of fanout 1 (padding)         21, 0.154 mW      52, 0.367 mW
   skew before / after the clock-stage balance   0.158 / 0.109 ns  0.173 / 0.110 ns
   balance buffers, clock stage / last stage     3 / 68            38 / 66

``clk_dsp`` by part (mW, low-power level to compact): full-rate inner
buffers 1.637 to 2.076, full-rate leaves 0.609 to 0.739, inner buffers
behind gates 0.514 to 0.548, leaves behind gates 0.985 to 1.101; the gates
about 0.19 on both, and ``clk_fabric`` 0.236 to 0.221. The energy a
transition of the tree buffers is 9.7, 18.4, 36.7 and 73.1 fJ for
``buf_2`` to ``buf_16``, against 21.6 fJ for a 30 fF leaf load.

Ruled out: longer leaf wires (13% shorter), a wider sink spread (tighter
clusters), gates far from their registers (the gated trees are 26.9 against
30.3 mm), the slew repair growing buffers (it took ``buf_8`` from 509 to
482, since it also makes loads smaller), one skewed macro row (the balance
buffers lie all over the die) and the clock wire's layers (Metal5 29.4
against 28.0 mm).

Cause: the tree builder drove 322 of 573 clusters with ``sg13g2_buf_8``
whose edges of 46 ps are far sharper than its aim; they sit on the latest
branches (output at 1.749 ns against 1.575 for the ``buf_4`` leaves), so
they were sized for delay. The larger cells' internal power is about 0.54
of the 0.69 mW. A trunk two levels deeper, whose first branch lies 340 um
south of the north-edge clock pin, adds about 0.4 mW in full-rate inner
buffers; that it follows from the north-edge pin and the bands is an
inference, not shown. The clock-stage balance adds 0.07 mW, the last
stage's is 0.09 mW cheaper.


2. Measures
===========

Three measures were tried at the clock stage on the placement of run r42;
the savings are estimates from transition rate times cell energy plus
half CV^2 (4.70 mW for the unchanged tree against the sign-off's 4.85):

.. code-block:: text

   measure                                             clock power     skew after balance
   leaf buffers down to the slew aim (adopted)         -0.40 (est.)    0.110 ns
   every leaf driven by buf_4 (builder option)         -0.57 (est.)    0.133 ns, over the 0.110 window
   every tree buffer smaller                           -0.85 (est.)    0.194 ns, over the 0.150 budget
   early branches slowed by smaller buffers            -               0.135 to 0.146 ns

The adopted measure (``flow/compact/clock_leaves.tcl``) made 341 leaf
buffers smaller. On its first layout the sign-off read 4.356 mW of clock
network and 37.728 mW in all, but setup at the slow corner fell from
+0.442 to +0.184 ns: the low-power level's power recovery, which on the
layout of run r41 took its result back, now kept it, saving 0.06 mW of
other logic (6.785 to 6.727 mW) and rebuilding 244 cones of logic. Without
power recovery the same layout stage gave +0.826 ns and 37.917 mW in a
scratch sign-off of the power and slack groups. The level recovers no
power since.


3. Result
=========

On the layout of run r45, with the crosstalk repairs too, the sign-off
reads 4.376 mW of clock network (4.847 in run r42) and 37.941 mW of
workload power (38.324), setup +0.901 ns (+0.442) and register skew 0.115
ns (0.118). The tree has 138/500/277/38 buffers of ``buf_2/4/8/16`` in
the first trial. The remaining 0.22 mW over the low-power level lies in the
deeper full-rate trunk, which no compact-only setting moved.
