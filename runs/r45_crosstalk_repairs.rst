..
   ============================================================================
   r45_crosstalk_repairs.rst : crosstalk repairs and sign-off of three levels
   ============================================================================

=====================================================
r45: Crosstalk Repairs of the Three Levels Built On
=====================================================

Run r45 is the first layout of the fast grade, the low-power level and the
compact derivative with the crosstalk repair stage
(``flow/spectrum_engine/xtalk.tcl``; Spectrum Engine Specification, section
16.6), the compact derivative also with the smaller clock leaves and
without power recovery (run r44). Each level was laid out with ``make
fast-layout``, ``make lp-layout`` and ``make compact-layout`` (8 threads),
signed off with ``--record`` and checked with the level's own checks
(``make fast-checks``, ``lp-checks``, ``compact-checks``), at commit
ac16b4a with the records committed as 2f9026d. All three gave ``SIGNOFF
PASS`` (30, 30 and 29 checks passed; the compact level's ``frozen`` is not
applicable) and passed every own check, the electromigration and crosstalk
checks included. The repair stage took 5 min 33 s on the fast grade and
about 4 min on the other two, the sign-offs 9 to 10 min each.


1. The repair stage
===================

Each level needed two rounds. Round 0 is the check on the last repair
stage's layout; in round 1 the stage resized drivers, gave double spacing
where no size was estimated to suffice and repaired setup and hold on the
check's parasitics; in round 2 it spaced the nets that a larger driver had
not brought under their margin.

.. code-block:: text

   level    round 0 (setup, hold, nets over)    round 1                      round 2
   fast     -0.0081, -0.0036, 4                 +0.0185, +0.0838, 1          +0.0185, +0.0838, 0
   lp       -0.1456, +0.0080, 14                +0.1733, +0.0080, 2          +0.1733, +0.0080, 0
   compact  -0.0623, -0.0379, 7                 +0.0967, +0.0531, 3          +0.1033, +0.0529, 0

The compact derivative's round 0 is its new layout of run r44, not that of
run r42 (-0.662 ns, -0.041 ns, 21 nets): the smaller leaves and the setup
slack that power recovery no longer spends left it 0.6 ns better. The
actions on the quiet nets, all of them nets of the ``scan_en`` and
``test_mode`` trees but one synchronizer input on the low-power level:

.. code-block:: text

   fast     resized inv_1 to inv_16, inv_1 to inv_8, inv_4 to inv_16, inv_1 to inv_4;
            spaced net7928 (inv_16 not enough)
   lp       resized 8 drivers (inv_1 to inv_4 / inv_8, inv_2 to inv_8 / inv_16,
            inv_4 to inv_16, buf_2 to buf_8 / buf_16); spaced 8 nets, among them
            u_dsp_crossing.alive_q (a flip-flop's Q into a synchronizer), 2,539 um of wire
   compact  resized 7 drivers (inv_1 to inv_8 / inv_16, buf_1 to buf_4 / buf_16,
            buf_2 to buf_16); spaced 3 nets, 1,963 um of wire

Cost of the stage, its database against the last repair stage's (cell
area without fill; signal wire from the DEF):

.. code-block:: text

   level    cells added   resized   cell area          wire
   fast     81            11        +686 um2 (+0.12%)  +600 um
   lp       0             14        +154 um2 (+0.03%)  +765 um
   compact  101           27        +963 um2 (+0.17%)  +2,710 um

The added cells are hold buffers (``sg13g2_buf_1``, 78 and 100) and delay
cells at SRAM data inputs, where the hold bound without coupling failed;
the resized ones are the quiet nets' drivers and the setup repair's
sizings. The double spacing holds one free track beside a spaced wire on
each side, over the 2.5 and 2.0 mm of spaced wire on the low-power level
and the compact derivative. The clock network is untouched: its power
moved by less than 0.001 mW on the fast grade and the low-power level.


2. Before and after
===================

The tables set each level's release run r42 (sign-off, own checks, and the
analyses of run r43) against this run. Register skew is the sign-off's
figure, equal to the own check's. Glitch figures are the highest bound 2 of
each class and the least margin of that net's receivers.

Fast grade:

.. code-block:: text

   ==================================  ==================  ==================
   Figure                              r42                 r45
   ==================================  ==================  ==================
   setup, func, slow (ns)              +0.307              +0.290
   hold, func, fast (ns)               +0.098              +0.098
   hold, func, slow (ns)               +0.361              +0.361
   setup, shift, slow (ns)             +6.024              +6.024
   hold, shift, fast (ns)              +0.098              +0.098
   hold, shift, slow (ns)              +0.341              +0.340
   register skew clk_dsp (ns)          0.120               0.120
   power (mW)                          49.426              49.457
   clock power (mW)                    7.615               7.616
   sequential power (mW)               12.710              12.710
   combinational power (mW)            7.221               7.252
   macro power (mW)                    21.880              21.880
   leakage power (mW)                  0.009               0.009
   signal wire (m)                     1.8166              1.8172
   cell area (um2)                     598,075             598,761
   IR drop (mV)                        0.394               0.399
   EM power fast corner (mW), ratio    62.932 (1.273)      62.970 (1.273)
   EM worst ratio, grid segment        0.138               0.138
   EM worst ratio, grid via array      0.013               0.013
   EM worst ratio, macro connection    0.012               0.012
   EM worst ratio, signal via          0.030               0.030
   EM worst ratio, clock wire          0.135               0.135
   EM worst ratio, clock via           0.135               0.135
   crosstalk bound setup, func (ns)    -0.0081             +0.0185
   crosstalk bound setup, shift (ns)   +5.9470             +5.9474
   crosstalk bound hold, func (ns)     -0.0036             +0.0838
   crosstalk bound hold, shift (ns)    -0.0036             +0.0838
   glitch bound 2 / margin, clock (V)  0.214 / 0.422       0.214 / 0.422
   glitch bound 2 / margin, reset (V)  0.248 / 0.395       0.248 / 0.395
   glitch bound 2 / margin, test (V)   0.673 / 0.422       0.386 / 0.422
   glitch bound 2 / margin, sync (V)   0.277 / 0.420       0.277 / 0.420
   quiet nets over margin              4                   0
   ==================================  ==================  ==================

Clock-path slew (own check, slow corner): 0.090 ns before and after.

Low-power level:

.. code-block:: text

   ==================================  ==================  ==================
   Figure                              r42                 r45
   ==================================  ==================  ==================
   setup, func, slow (ns)              +0.515              +0.516
   hold, func, fast (ns)               +0.107              +0.107
   hold, func, slow (ns)               +0.326              +0.326
   setup, shift, slow (ns)             +6.856              +6.856
   hold, shift, fast (ns)              +0.071              +0.071
   hold, shift, slow (ns)              +0.274              +0.274
   register skew clk_dsp (ns)          0.120               0.123
   power (mW)                          37.398              37.397
   clock power (mW)                    4.156               4.156
   sequential power (mW)               7.430               7.429
   combinational power (mW)            6.522               6.520
   macro power (mW)                    19.291              19.291
   leakage power (mW)                  0.009               0.009
   signal wire (m)                     1.8515              1.8523
   cell area (um2)                     599,639             599,793
   IR drop (mV)                        0.334               0.334
   EM power fast corner (mW), ratio    47.845 (1.279)      47.843 (1.279)
   EM worst ratio, grid segment        0.084               0.084
   EM worst ratio, grid via array      0.011               0.011
   EM worst ratio, macro connection    0.010               0.010
   EM worst ratio, signal via          0.022               0.022
   EM worst ratio, clock wire          0.113               0.114
   EM worst ratio, clock via           0.125               0.125
   crosstalk bound setup, func (ns)    -0.1456             +0.1733
   crosstalk bound setup, shift (ns)   +6.7625             +6.7625
   crosstalk bound hold, func (ns)     +0.0080             +0.0080
   crosstalk bound hold, shift (ns)    +0.0080             +0.0080
   glitch bound 2 / margin, clock (V)  0.223 / 0.422       0.219 / 0.422
   glitch bound 2 / margin, reset (V)  0.229 / 0.395       0.371 / 0.419
   glitch bound 2 / margin, test (V)   0.820 / 0.422       0.421 / 0.422
   glitch bound 2 / margin, sync (V)   0.434 / 0.420       0.260 / 0.420
   quiet nets over margin              14                  0
   ==================================  ==================  ==================

Clock-path slew (own check, slow corner): 0.096 ns before and after.

Compact derivative:

.. code-block:: text

   ==================================  ==================  ==================
   Figure                              r42                 r45
   ==================================  ==================  ==================
   setup, func, slow (ns)              +0.442              +0.901
   hold, func, fast (ns)               +0.098              +0.108
   hold, func, slow (ns)               +0.344              +0.283
   setup, shift, slow (ns)             +6.872              +6.811
   hold, shift, fast (ns)              +0.086              +0.065
   hold, shift, slow (ns)              +0.284              +0.243
   register skew clk_dsp (ns)          0.118               0.115
   power (mW)                          38.324              37.941
   clock power (mW)                    4.847               4.376
   sequential power (mW)               7.387               7.354
   combinational power (mW)            6.785               6.915
   macro power (mW)                    19.305              19.295
   leakage power (mW)                  0.010               0.009
   signal wire (m)                     1.7573              1.7635
   cell area (um2)                     608,169             602,802
   IR drop (mV)                        0.353               0.295
   EM power fast corner (mW), ratio    48.893 (1.276)      48.426 (1.276)
   EM worst ratio, grid segment        0.076               0.076
   EM worst ratio, grid via array      0.011               0.011
   EM worst ratio, macro connection    0.009               0.009
   EM worst ratio, signal via          0.025               0.028
   EM worst ratio, clock wire          0.109               0.110
   EM worst ratio, clock via           0.109               0.110
   crosstalk bound setup, func (ns)    -0.6616             +0.1033
   crosstalk bound setup, shift (ns)   +6.7513             +6.6269
   crosstalk bound hold, func (ns)     -0.0410             +0.0530
   crosstalk bound hold, shift (ns)    -0.0410             +0.0529
   glitch bound 2 / margin, clock (V)  0.102 / 0.422       0.217 / 0.398
   glitch bound 2 / margin, reset (V)  0.267 / 0.395       0.383 / 0.395
   glitch bound 2 / margin, test (V)   0.659 / 0.398       0.421 / 0.422
   glitch bound 2 / margin, sync (V)   0.386 / 0.420       0.294 / 0.420
   quiet nets over margin              21                  0
   ==================================  ==================  ==================

Clock-path slew (own check, slow corner): 0.092 ns in run r42, 0.098 ns
here, at ``clkbuf_2_0__f__00450_/A``, against the 0.110 ns limit. The
compact level's goals hold: die 1,911,254 um2, power 37.941 mW against
38.6 mW, 3,113 cycles a segment.


3. Notes
========

- The layout tool's DEF writer leaves the ``NONDEFAULTRULE`` off the spaced nets:
  their wires were routed under the rule (the router reports the pieces
  near pins that could not keep it as taper), but the DEF and the hand-off
  views do not name the rule, so a router that takes the DEF again would
  not keep the spacing.
- The tree builder's 24 root nets already carry its own non-default rule
  ``CTS_NDR_0`` on every level; the crosstalk stage gave no clock net a
  rule, as none was over its margin.
