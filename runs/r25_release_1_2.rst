..
   ============================================================================
   r25_release_1_2.rst : release run of release 1.2
   ============================================================================

=================================
r25: Release Run of Release 1.2
=================================

Run r25 built and signed off every level from a clean checkout of commit
4a0504f, with ``make signoff``, on 15 cores: release 1.0 from RTL to GDS,
the release 1.1 ECO on its database, and the fast grade from synthesis at
7.50 ns to GDS. It then ran the release bars on the fast grade's
configuration and wrote and read back the hand-off views of both grades.


1. Sign-off
===========

``make signoff`` took 33 min 54 s and ended with exit status 0::

    SIGNOFF PASS spectrum_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spectrum_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults

Each configuration compared its figures with ``runs/signoff.csv`` (the
``record`` check): release 1.0 with r16, the ECO with r18 and the fast grade
with r24. The fast grade's figures equal r24's. The project's own checks
passed on each layout. For the fast grade they were the floorplan and scan
check (38 items, 55.86% of the L core placed), no shape on TopMetal2, the
clock-path slew at all 5,604 ``clk_dsp`` and 381 ``clk_fabric`` tree pins
at three corners in both modes (worst 0.092 ns at the slow corner against
0.11 ns), the four-state check on the RTL and the final netlist, and the
scan shift through all 8 chains (499 to 500 flip-flops on ``clk_dsp``, 244
on ``clk_fabric``). ``make fast-equiv`` proved the fast grade's final
netlist equal to the release 1.1 RTL in the working build of r24 (EQUIVALENT).

The release bars on the fast grade's configuration (``signoff run
signoff/spectrum_engine_fast.toml --release``) are given in section 6.


2. Fast grade against release 1.1
=================================

Timing by path group, from the sign-off's own layout and extraction
(``flow/group_timing.py``), is given below for release 1.1 (r19, 8.51 ns)
and the fast grade (r25, 7.50 ns), in ns. ``every path`` in scan shift is
the scan figure.

========================  ==================  ==================  ==================  ==================
Setup, r19 / r25          func, slow          func, fast          shift, slow         shift, fast
========================  ==================  ==================  ==================  ==================
SRAM reads                +0.928 / +0.262     +5.571 / +4.680     +32.418 / +32.762   +37.061 / +37.180
paths into the SRAMs      +3.043 / +1.837     +4.138 / +3.056     +34.533 / +34.337   +35.628 / +35.556
``advance``               +1.445 / +0.705     +3.492 / +2.604     +32.935 / +33.205   +34.982 / +35.104
multipliers               +1.095 / +0.289     +5.402 / +4.472     +32.585 / +28.898   +36.892 / +29.405
AHB                       +6.307 / +6.161     +8.149 / +8.120     +26.307 / +26.161   +28.149 / +28.120
every path                +0.928 / +0.262     +3.492 / +2.604     +6.616 / +6.084     +7.788 / +6.927
========================  ==================  ==================  ==================  ==================

========================  ==================  ==================  ==================  ==================
Hold, r19 / r25           func, slow          func, fast          shift, slow         shift, fast
========================  ==================  ==================  ==================  ==================
SRAM reads                +5.026 / +4.938     +1.814 / +1.778     +5.026 / +4.938     +1.814 / +1.778
paths into the SRAMs      +0.368 / +0.370     +0.118 / +0.119     +0.368 / +0.370     +0.118 / +0.119
``advance``               +0.558 / +0.641     +0.148 / +0.190     +0.558 / +0.641     +0.148 / +0.190
multipliers               +0.467 / +0.457     +0.156 / +0.156     +0.467 / +0.352     +0.156 / +0.109
AHB                       +0.406 / +0.400     +0.133 / +0.131     +0.406 / +0.400     +0.133 / +0.131
every path                +0.368 / +0.370     +0.118 / +0.119     +0.313 / +0.352     +0.100 / +0.109
========================  ==================  ==================  ==================  ==================

The skew of each group, at the clock stage against the group's capture
registers, and on the worst read path of each SRAM at sign-off (the capture
register's clock arrival less the macro's, both late), is given below in ns.

=====================  ============================  ======  ===========  ===================  ==========
Group                  Pin                           Plan    Clock stage  Worst read path      Its slack
=====================  ============================  ======  ===========  ===================  ==========
``overlap_read``       ``u_overlap`` ``A_CLK``       0.40    0.459        0.431                +0.384
``window_read``        ``u_window`` ``A_CLK``        0.40    0.423        0.425                +0.624
``accumulator_reads``  ``u_acc_auto`` ``A_CLK``      0.30    0.353        0.308                +0.378
``accumulator_reads``  ``u_acc_cross`` ``A_CLK``     0.30    0.261        0.191                +0.262
balanced               the four FFT banks            0       -            -0.029 to 0.052      +0.564
=====================  ============================  ======  ===========  ===================  ==========

The other figures are given below.

=====================================  ==========================  ==========================
Figure                                 Release 1.1 (r19)           Fast grade (r25)
=====================================  ==========================  ==========================
``clk_dsp`` period                     8.51 ns                     7.50 ns
register skew of ``clk_dsp``           0.130 ns                    0.238 ns
``clk_dsp`` latency, slow corner       1.333 ns                    1.410 ns
worst clock-path slew, slow corner     0.089 ns                    0.092 ns
cells after synthesis                  32,558                      32,729
cells placed                           42,170                      42,286
cell area                              599,884 um2                 593,871 um2
placed utilization of the L core       57.97% (final)              55.86%
wire length                            1.869 m                     1.814 m
workload power                         42.94 mW at 117.5 MHz       48.06 mW at 133.3 MHz
activity window of the workload run    150,918 to 256,878 ns       147,858 to 241,338 ns
static IR drop, worst rail             0.381 mV (0.032%)           0.530 mV (0.044%)
segment period                         3,113 cycles                3,116 cycles
DRC markers, LVS                       0, clean                    0, clean
=====================================  ==========================  ==========================

The release 1.1 utilization is that of its final layout with the ECO, as
its floorplan check gives it; release 1.0's placed layout reads 55.92%.


The routed database missed hold by 6 ps at the fast corner (-0.006 ns in
both modes on the flow's extraction). The flow's scripted repair stage on
the routed database (``5_eco``) mended it in one round, with 658 nets
routed again and no router or antenna fault: hold +0.130 ns in the
functional mode and +0.115 ns in scan shift, setup unchanged at +0.253 ns,
the flow's own figures before the sign-off's extraction.


3. Worst paths
==============

The worst path of the functional mode reads the cross-spectrum SRAM, whose
clock comes 0.19 ns before its capture register's::

    Startpoint: u_acc_cross.u_macro
    Endpoint: u_spectrum_accumulator.cross_word[58]$_DFF_P_
        0.0530    0.0032    1.1383 ^ u_acc_cross.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        8.7018    0.0713    6.7769    7.9152 ^ u_acc_cross.u_macro/A_DOUT[58]
        0.0534    0.0005    7.9157 ^ u_spectrum_accumulator.cross_word[58]$_DFF_P_/D (sg13g2_sdfrbpq_2)
        0.0423    0.0002    8.7029 ^ u_spectrum_accumulator.cross_word[58]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                 -0.2500    8.4529   clock uncertainty
                  0.0497    8.5026   clock reconvergence pessimism
                 -0.3251    8.1775   library setup time
                            0.2618   slack (MET)

The next ones are the window multiplier, from
``u_window_unit.window_entry[0]`` to ``u_window_unit.product_0_q[29]``
(+0.289 ns), and ``advance``, from ``iq_valid`` to
``u_overlap_buffer.write_count_q[8]`` (+0.705 ns).


4. Layout
=========

``runs/images/fast_final.png`` shows the fast grade's final layout, taken by
``make fast-image`` from the layout of r24, which r25 rebuilt to the same
figures. The macros, pins and power grid are those of release 1.1.


5. Kit's extra and density rules
================================

The kit's extra and density rules ran once on the fast grade's GDS of r24,
apart from the sign-off, with a scratch copy of its configuration under its
own output folder (``--only drc``, 19 min 31 s): 862 rules, and only the
same 14 density rules as on release 1.0 and 1.1 fail (global density of
Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 um windows of
Activ and Metal1 to Metal5), since the block carries no fill.


6. Release bars and views
=========================

The release bars on the fast grade's configuration passed in 10 min 13 s
(``release: true``, nothing left open)::

    SIGNOFF PASS spectrum_engine_fast: 31 passed; not applicable: rebuilt, levels, faults

``make views``, ``make fast-views``, ``make fast-lef-compare`` and ``make
fast-views-readback`` then ran in the same build. The fast grade's LEF has
the outline and pins of release 1.1's, and only its obstructions differ::

    outline: SIZE 2046.24 x 1462.86 against 2046.24 x 1462.86, ORIGIN None against None
    pins: 181 against 181, 288 shapes in the reference
    obstruction rectangles: 10573 against 10840 (may differ)
    compare_lef: outline and pins equal

Read back in fresh sessions, every item of the fast grade's views passed:
LEF and Liberty in a scratch top at three corners (179 signal pins,
``iq_ready`` clock to output 1.801 ns at the slow corner, 2.043 ns in
release 1.1's views), the netlist with the hand-off SPEF and SDC within
1 ps of the sign-off at every mode and corner (setup +0.261780 ns and hold
+0.108928 ns at the worst), and the GDS against the LEF (181 pins, 288 pin
shapes, no shape in the notch, none on TopMetal2)::

    read_views: pass, every item


7. Open
=======

* The ``clk_dsp`` registers of the fast grade spread over 0.238 ns, above
  the 150 ps that the tree builder is given (r22, section 4).
* Mutant 31 of the fast grade's draw (the accumulator's busy flag inverted)
  survives; the workload run catches it at 8.51 ns. The bench is locked in
  this release. An inversion of the flag's output made by hand stalls the
  workload run at both periods (no sample accepted for 20,000 cycles), so
  the draw's mutant acts in a subtler way; it was not analysed further.
* No bench assertion holds the overlap buffer's read-after-write gap, which
  the earlier read clock shortens by 0.4 ns of at least 15 ns.
* Density rules need the chip's fill, as for release 1.0 and 1.1.
