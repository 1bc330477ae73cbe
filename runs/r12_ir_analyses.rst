..
   ============================================================================
   r12_ir_analyses.rst : flow and sign-off IR analyses, chip strap pitch
   ============================================================================

=============================================
r12: The Two IR Analyses and the Strap Pitch
=============================================

The routed layout of r05 (last rebuilt from commit e8a37cc) was analysed
again for static IR drop, to find why the flow's own analysis (``make ir``)
and the sign-off command disagreed, and to give the chip the drop at two
pitches of its TopMetal2 straps. The flow's analysis was corrected in commit
70c12ea. No layout was rebuilt: the flow's step was rerun on the saved
``6_final.odb`` with ``make -o build/pnr/6_final.odb ir``.

1. The disagreement
===================

Both analyses fed each rail at the same crossings of the chip's TopMetal2
straps (150 um pitch) with the block's TopMetal1 straps, 446 points on VDD
and 396 on VSS. The flow's report and the sign-off run of r05 gave the
figures below.

==================  ============  ============  =========  =============
Analysis            VDD drop      VSS drop      Power      VDD per mW
==================  ============  ============  =========  =============
flow, before fix    6.26 mV       6.40 mV       107 mW     58.5 uV
sign-off (r05)      0.309 mV      0.278 mV      41.92 mW   7.37 uV
==================  ============  ============  =========  =============

The flow read 20 times the drop at 2.6 times the power, so 7.9 times the
drop per mW. Its report read::

    Static IR drop at the typical corner (1.20 V), TopMetal2 pitch 150.0 um
    rail    sources    drop mV   drop %    limit
    VDD         446       6.26    0.521     2.0% pass
    VSS         396       6.40    0.533     2.0% pass

and the sign-off run's ``ir`` items::

    drop/VDD  0.02575 % (at most 2), 0.309 mV at clkbuf_leaf_5_clk_dsp (1334.16, 189.507)
    drop/VSS  0.023167 % (at most 2), 0.278 mV at clkbuf_2_1_0_clk_dsp (729.36, 381.39)

2. What each side used
======================

The inputs of the two analyses are compared below.

=================  ==========================================  ====================================
Input              Flow (``make ir``, before the fix)          Sign-off ``ir`` check
=================  ==========================================  ====================================
Resistances        those stored in ``6_final.odb``: the        the kit's, set on every layer
                   platform's fitted wire values               before the solve (its ``VDD.tcl``)
Activity           the tool's default, 0.1 of each input       the workload run of the testbench,
                   per clock period                            106 us of steady operation
Wire loads         none (the extraction never reached power)   its own extraction
Power              107 mW, 13.1 mW of it in the SRAMs          41.92 mW, 19.3 mW in the SRAMs
Feed points        446 / 396 squares of 3.6 um on TopMetal1    the same points, as 3.6 um pin
                   (a source file per rail)                    boxes on TopMetal1
Solver             the router's grid solver                    OpenROAD's
=================  ==========================================  ====================================

Every stage of the flow sources the platform's ``setRC.tcl``. Its
``set_layer_rc`` values are fitted per length for signal-wire estimates, and
the database keeps them in its layers as sheet and cut resistances, so the
saved ``6_final.odb`` carries them. The sign-off script sets the kit's values
whatever ``set_layer_rc`` said (``set ::so::ohms [list "Cont" "22.0" "Metal1"
"0.135" "Via1" "20.0" ...]``), and they equal the technology LEF's
``RESISTANCE`` values. The two sets are listed below (ohm per square for
metal, ohm per cut for vias).

=========  =============  ===================  =========
Layer      Kit and LEF    ``6_final.odb``      Ratio
=========  =============  ===================  =========
Metal1     0.135          1.367                10.1
Metal2     0.103          0.507                4.9
Metal3     0.103          0.309                3.0
Metal4     0.103          0.126                1.2
Metal5     0.103          0.137                1.3
TopMetal1  0.021          0.021                1.0
Via1-Via4  20             2                    0.1
TopVia1    4.0            0.4                  0.1
TopVia2    2.2            0.22                 0.1
=========  =============  ===================  =========

The feed points are the same. The flow's source file was honoured: with one
point left in it, VDD dropped 164 mV. Fed over the whole TopMetal1 straps
(no source file) it dropped 3.96 mV against 4.12 mV at the crossings (kit
resistances, default activity), so at 150 um the drop lies almost wholly in
the rails and the via stacks beneath the straps.

3. The factors
==============

Each factor was measured by changing one input of the flow's analysis at a
time, in scratch runs on the same ``6_final.odb``. The workload's activity
was taken from the r05 sign-off run's pin annotation and applied with
``set_power_activity``, with the sign-off's typical-corner extraction. The
table gives VDD; VSS follows it within 10%.

====  ==========================================  =========  =========  =========  ========
Step  Change                                      VDD drop   Power      Per mW     Factor
====  ==========================================  =========  =========  =========  ========
A0    flow as it was                              6.256 mV   107.0 mW   58.5 uV    -
A1    kit resistances                             4.123 mV   107.0 mW   38.5 uV    1.52
A2    workload activity and wire loads            0.397 mV   38.0 mW    10.4 uV    3.69
A3    sign-off (r05)                              0.309 mV   41.92 mW   7.37 uV    1.42
====  ==========================================  =========  =========  =========  ========

The three factors multiply to 7.9, the whole disagreement. The first two
interact. Taken in the other order, the workload activity alone gives
1.573 mV at 38.0 mW (41.4 uV per mW, factor 1.41), and the kit resistances
then give the factor 3.96. At the default activity the current is spread
evenly and flows through the via stacks, whose fitted resistance is ten
times too low, which offsets most of the tenfold Metal1: the kit's Metal1
alone gave 1.25 mV, the kit's vias alone 8.90 mV, Metal2 to Metal5 alone
6.13 mV. Under the workload the worst point sits on the Metal1 rail beside
a large clock buffer (``sg13g2_buf_16``, 38 uW), halfway between two
TopMetal1 straps, where the Metal1 resistance alone sets the drop.

The default activity puts 94 mW into the standard cells against 22.6 mW in
the workload, and less into the SRAMs (13.1 against 19.3 mW). Since the worst
drop sits among the cells, the drop per mW of the whole block is 3.7 times
higher at the default activity.

The residual A3 is the solver. Given the same instance powers (identical to
0.01% on the clock buffers) the router's solver reads 0.397 mV at
``clkbuf_2_1_0_clk_dsp`` where sign-off reads 0.284 mV, while the mean drop
per mW agrees within 3% (1.09 against 1.12 uV per mW). The flow's power
is 9% lower on the same activity, nearly all of it in the scan flip-flops
(6.6 against 10.1 mW in ``sg13g2_sdfrbpq_1``). A cross-check in OpenROAD,
from ``final.def`` with the kit's LEFs, the same source files, extraction and
activity, gave 0.308 mV on VDD and 0.267 mV on VSS at 41.5 mW, within 4% of
the sign-off figures.

4. The correction
=================

The flow's step (``flow/lib/power.tcl``) now gives every routing and cut
layer the technology LEF's resistance before the solve, and lists both
values in ``ir.rpt``; it stops if the LEF lacks one. It writes and reads back
its extraction, so that power sees the wire loads, and it reports the power
and the drop per mW. Both apply to any rebuild, since they run in ``make
ir``. The report of the corrected step on this layout::

    Static IR drop at the typical corner (1.20 V), TopMetal2 pitch 150.0 um
    Power 127.00 mW at the default activity, wire loads extracted
    rail    sources    drop mV   drop %  uV per mW    limit
    VDD         446      4.784    0.399      37.67     2.0% pass
    VSS         396      4.642    0.387      36.55     2.0% pass

The activity stays the tool's default, since no workload reaches the flow.
With the workload's activity applied in a scratch run, the corrected step
gives 0.397 mV on VDD and 0.402 mV on VSS at 38.1 mW, 1.3 and 1.4 times the
sign-off figures. At the 300 um pitch of section 5 it gives 0.383 and
1.284 mV, 1.1 and 0.69 times sign-off's: there the worst VSS point is beside
the SRAM ``u_bank_a1``, which the router's solver reads lower (the
OpenROAD cross-check read 1.61 mV there, sign-off 1.87 mV). On equal
activity the two analyses therefore agree within a factor of 1.5 either way.
At the default activity the flow reads 15 times sign-off's drop at 150 um.
Its figure bounds sign-off's in the logic, but not at the SRAMs, which draw
more in the workload.

5. The chip's strap pitch
=========================

The chip's TopMetal2 straps were taken 150 um and 300 um apart, each net's
straps half a pitch from the other's, VDD a quarter pitch above the block's
south edge (VDD at y = 37.5 and VSS at 112.5 um + k x 150 um; VDD at 75 and
VSS at 225 um + k x 300 um). The feed points came from ``make ir
IR_PITCH=300 IR_DIR=build/pnr/ir_300`` and the 150 um run of the same
generator. Each sign-off run used a scratch copy of
``signoff/spectrum_engine.toml`` whose include names the scratch point file
(``build/ir_scratch/spectrum_engine_ir150.toml`` and ``_ir300.toml``, not
committed), with ``--only layout`` and ``-j 4``. Both ended ``SIGNOFF
PARTIAL`` with 7 checks passed, the workload at 41.92 mW. The results are
listed below; the limit is 2% (24 mV).

======  ============  ===================  ===================  =============================
Pitch   Feed points   VDD drop             VSS drop             Worst point
======  ============  ===================  ===================  =============================
150 um  446 / 396     0.309 mV (0.026%)    0.278 mV (0.023%)    clock buffers, logic
300 um  223 / 204     0.340 mV (0.028%)    1.87 mV (0.156%)     VSS: beside ``u_bank_a1``
======  ============  ===================  ===================  =============================

At 300 um the lowest VSS strap lies 225 um above the south edge, so the
block's south part, with the SRAM ``u_bank_a1``, is fed over up to 214 um of
TopMetal1 from one side; VDD's
lowest strap at 75 um keeps its drop near the 150 um figure. The runs took
285 s and 312 s. The sign-off figures at 150 um equal r05's.

6. Commands
===========

The commands of the runs are listed below, from the project's root.

.. code-block:: sh

   make -o build/pnr/6_final.odb ir PNR_THREADS=4 THREADS=4
   make -o build/pnr/6_final.odb ir IR_PITCH=300 IR_DIR=build/pnr/ir_300 PNR_THREADS=4 THREADS=4
   signoff run build/ir_scratch/spectrum_engine_ir150.toml --only layout -j 4 --out build/signoff-ir150
   signoff run build/ir_scratch/spectrum_engine_ir300.toml --only layout -j 4 --out build/signoff-ir300

7. What was not checked
=======================

* The flow has no workload activity, so its step gives an upper bound in the
  logic and none at the SRAMs; the factor runs of section 3 applied the
  sign-off run's activity by hand.
* The chip's own TopMetal2 straps, vias and bumps are not modelled: each
  crossing is an ideal source, so their drop adds to these figures.
* Current density is not judged by either analysis.
* Only the phase of the straps given in section 5 was run at 300 um; another
  phase moves the VSS figure.
