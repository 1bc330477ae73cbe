..
   ============================================================================
   r43_em_crosstalk_analyses.rst : electromigration and crosstalk of release 1.4
   ============================================================================

====================================================
r43: Electromigration and Crosstalk of Release 1.4
====================================================

Run r43 is the first run of the two new checks, ``make check-em`` and
``make check-crosstalk`` (Spectrum Engine Specification, sections 16.1 to
16.4), on the five final layouts of the release run r42 (commit 45e5a8e),
with each level's sign-off folder of that run: the electromigration check
of commit e06443b and the crosstalk check of commit cb8a9e1, with the
noise margins of ``flow/noise_margin.tsv`` at commit a424f95, which holds
the skewed corners (the first crosstalk runs used a placeholder margin of
0.3 V). Each check took about 2 minutes a
level on 4 threads (the crosstalk check's four timing sessions and probe on
2 to 4).


1. Electromigration
===================

No item is over its limit on any level with the per-cut reading of the cut
layers. The worst ratios to the limit, by kind:

.. code-block:: text

   level    fast-corner power   grid M1  grid vias  SRAM conn.  signal via  clock wire  clock via
   base     54.594 mW (1.271)   0.103    0.011      0.010       0.029       0.120       0.120
   eco      54.601 mW (1.271)   0.103    0.011      0.010       0.029       0.120       0.120
   fast     62.932 mW (1.273)   0.138    0.014      -           0.030       0.135       0.135
   lp       47.845 mW (1.279)   0.084    -          -           0.022       0.125       0.125
   compact  48.893 mW (1.276)   0.076    0.011      0.009       0.025       0.109       0.109

The power is the workload's at the fast corner; the ratio in brackets is
against the sign-off's workload power at the typical corner. The worst
clock item of release 1.0 is ``clknet_6_16_0_clk_dsp`` at (1127.04,
549.78) um, 0.0479 mA through a single-cut Via1 to Via3 stack beside its
driver; the worst grid item is a VDD rail piece on Metal1 at (1581.6,
589.7) um, 0.045 mA. With the per-area reading of the cut layers (for
information; section 16.1), single-cut clock vias fail on every level:

.. code-block:: text

   level    clock vias over   clock nets   worst ratio
   base     371               104          3.32
   eco      371               104          3.32
   fast     415               106          3.75 (clknet_7_18_0_clk_dsp)
   lp       326               88           -
   compact  440               129          -

No grid, SRAM or signal item fails under either reading. On a copy of the
release 1.0 DEF with one TopMetal1 strap at a thousandth of its width and
one grid Via1 array cut to one cut (``make em-bad-input``), the check
failed with 30 TopMetal1 pieces over the limit and named the strap; the
strap at a tenth of its width still passed (ratio 0.034), and the one-cut
array passed per cut (0.040) and failed per area (1.096).


2. Crosstalk
============

.. code-block:: text

   level    setup func   (sign-off)   hold func   (sign-off)   hold shift   (sign-off)
   base     +0.5677      (+0.9276)    -0.0133     (+0.1179)    -0.0133      (+0.0994)
   eco      +0.5677      (+0.9276)    -0.0133     (+0.1179)    -0.0133      (+0.0996)
   fast     -0.0081      (+0.3074)    -0.0036     (+0.0978)    -0.0036      (+0.0978)
   lp       -0.1456      (+0.5154)    +0.0080     (+0.1074)    +0.0080      (+0.0710)
   compact  -0.6616      (+0.4417)    -0.0410     (+0.0977)    -0.0410      (+0.0855)

Setup in the shift mode kept more than 5.9 ns on every level. Highest bound
2 of the quiet nets by class, against the least margin of the net's
receivers (V):

.. code-block:: text

   level    clock            reset            test trees       sync inputs      over margin
   base     0.158 / 0.398    0.230 / 0.395    0.459 / 0.419    0.467 / 0.419    6 test, 1 sync
   fast     0.214 / 0.422    0.248 / 0.395    0.674 / 0.422    0.277 / 0.420    4 test
   lp       0.223 / 0.422    0.229 / 0.395    0.820 / 0.422    0.434 / 0.420    13 test, 1 sync
   compact  0.102 / 0.422    0.267 / 0.395    0.659 / 0.398    0.386 / 0.420    21 test

The nets whose coupling is the largest share of their capacitance, at
maximum RC (share, total and coupling in fF, largest aggressor):

.. code-block:: text

   base     _01468_   0.767   53.4   41.0   u_spectrum_accumulator.cross_word[6] 16.2
            net9229   0.753   66.5   50.1   net1724 14.0
   fast     _01288_   0.770   46.6   35.9   _01301_ 11.3
            _00641_   0.767   57.0   43.7   _00645_ 20.0
   lp       net6631   0.795    8.3    6.6   _10966_ 3.3
            _00630_   0.761   64.3   48.9   net9603 26.6
   compact  _00552_   0.761   36.2   27.5   _02316_ 9.3
            _00564_   0.750   49.5   37.1   u_spectrum_accumulator.cross_word[24] 18.5

Each level's full list of twenty is in its ``crosstalk/coupling_share.tsv``.
The worst paths and nets, with their causes, are in section 16.5 of the
specification. On release 1.0 the failing hold path is

.. code-block:: text

   FAIL  spectrum_engine.crosstalk.hold_func: hold bound in func: worst slack -0.0133 ns,
         u_fft_engine.butterfly_second_q[17]$_DFFE_PP_/Q -> u_bank_a0.u_macro/A_DIN[17]

It has +0.1525 ns with coupling counted once: ``_00593_`` (108 um of Metal3
and 85 um of Metal5, 32.2 fF of coupling against 14.7 fF of ground) and
``_00594_`` (302 um of Metal3, 28.4 against 44.5 fF) lose 0.166 ns together
when their coupling is taken away. On the compact layout the setup path
``difference_imag_q[20]`` to ``partial_imag_low_q[32]`` loses 1.10 ns when
the coupling counts twice, in four ``inv_1`` and ``inv_2`` stages, one of
them on 250 um of Metal5 with 43.7 fF of coupling against 26.1 fF of ground.

The check was seen to fail on three bad inputs on the release 1.0 layout:
one clock net's coupling multiplied by 20 (``make check-crosstalk-mutant``:
``clknet_leaf_126_clk_dsp`` named with bound 2 of 0.36 V against the SRAM
clock pin's margin), a margin of 0.02 V on the scan flip-flop's ``CLK`` (66
clock nets named), and a margin file without ``sg13g2_slgcp_1/SCE`` (exit
status 2, the pin named). Its first run on a bad input found that SRAM pins
inside Liberty bus groups were not read, so a clock net into an SRAM passed
with no margin at all; that was mended before these figures.


3. Noise margins
================

``make noise-margins`` wrote the margins of all 136 input pins of the 54
cell types in the five layouts in 11 min on 5 threads. Over the three
timing corners the least margin was 0.452 V on both sides (``nor4_1`` D
low, ``buf_4`` A high), at the slow corner; the kit's skewed corners sf and
fs at 1.08 V and 125 C took it to 0.393 V low and 0.391 V high, and the
table keeps the least over all five. On ``sg13g2_inv_1`` at the typical
corner the script's VIL of 0.530 V and VIH of 0.678 V agree with a reading
of the transfer curve (0.53 and 0.675 V). The script failed, writing no
table, on an unknown cell, without ngspice, on a netlist whose inverter had
its PMOS source cut from VDD and on one without a VDD port.


4. Decision
===========

Release 1.0 and the release 1.1 ECO layout stay as signed off; their misses
are listed in ``signoff/pending``. The fast grade, the low-power level and
the compact derivative are repaired by a layout stage after the last repair
stage (run r45).
