..
   ============================================================================
   r06_cordic_guard_bits.rst : guard-bit CORDIC and its iteration count
   ============================================================================

=====================================================
r06 to r08: Guard-Bit CORDIC and the Iteration Count
=====================================================

The CORDIC of both phase pipelines was changed to six guard bits on x and y,
seven on z and a 23-bit angle table (Spectrum Engine Specification, section
3.2). The change touches the cell count, so the whole design was synthesized
again at 14, 15 and 16 iterations, and the count was set anew by the rule of
section 3.2: the value from 12 to 16 whose cell count comes nearest the
estimate of 32,000.

1. Trial syntheses
==================

Each run synthesized the RTL of commit 62386e3, with the top module's
``CORDIC_ITERATIONS`` set to the count (``make synth``, the cell library of
revision 0.1.3 that sign-off times with, slow corner, 8.51 ns), and then ran
the sign-off size check on the netlist. The cell count compared with the
estimate is the size check's ``synth_cells``, which counts every synthesized
cell, buffers and ties included. ``logic_cells`` leaves buffers and ties
out. Flip-flops, cell area and slack come from the synthesis summary. The
last row is a reference: the RTL before the change (commit 967e664, two
guard bits) synthesized at 16 iterations on the same library.

The figures of the three runs are given below.

=============  ====  ===========  ===========  ==========  ===========  ==========  ==========
Iterations     Run   synth_cells  logic_cells  Flip-flops  Cell area    Slack,      Slack,
                                                           (um2)        estimate    ideal
                                                                        (ns)        (ns)
=============  ====  ===========  ===========  ==========  ===========  ==========  ==========
14             r06   32,565       31,700       3,739       459,859.8    +0.112      -0.710
15             r07   33,118       32,268       3,853       470,031.4    +0.090      -0.869
16             r08   33,635       32,688       3,965       480,979.0    +0.216      -0.669
16, reference  -     31,591       30,696       3,695       450,319.5    +0.228      -0.743
=============  ====  ===========  ===========  ==========  ===========  ==========  ==========

The guard bits cost 2,044 cells and 30,660 um2 at 16 iterations against the
reference. Each iteration adds about 535 cells, so even 14 iterations lie
above the estimate, and 14 is the nearest (+565, against +1,118 at 15 and
+1,635 at 16). ``CORDIC_ITERATIONS`` is set to 14 (commit 62386e3). No cells
or functions were added or removed to approach the estimate.

The estimate slack is synthesis' own layout estimate. Its
worst paths are the butterfly products, the window multiply and the
accumulator at every count; no CORDIC path is among the four worst. The
ideal-clock report, with wires by fan-out, reads its worst on the CORDIC x
and y adders of iterations 0 to 3, where the sign of y selects add or
subtract across x, y and z. The reference reads -0.743 ns there too, and at r01
and r03 placement did not confirm such readings (Runs, note [1]). The
spread of the estimate slack between counts (+0.090 to +0.216 ns, on the
same FFT and window paths) is the variation of synthesis, not the CORDIC.

2. Phase error at each count
============================

The model's CORDIC (``model/spectrum_model.py``, ``cordic_phase``) gives the
errors below, in phase LSB, against the bounds of section 3.2.2. "Model
tests" is the worst over the point sets of ``model/test_model.py`` (48,010
points at or beyond full scale, 40,000 at -40 dBFS or above). "All inputs" is
the worst over every one of the 2^32 inputs at or above that amplitude.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Iterations  Bound, full  Model tests  All inputs   Bound, -40   Model tests  All inputs
            scale        full scale   full scale   dBFS         -40 dBFS     -40 dBFS
==========  ===========  ===========  ===========  ===========  ===========  ===========
14          1.84         1.777        1.794        5.76         2.645        3.266
15          1.21         1.136        1.156        5.43         2.347        2.593
16          0.89         0.828        0.855        5.41         2.174        2.370
==========  ===========  ===========  ===========  ===========  ===========  ===========

The run over all 2^32 inputs used a C transcription of ``cordic_phase``,
which gives the model's phase at 12 to 16 iterations for 50,000 random
inputs, and which is not kept in the repository. At 12 to 16 iterations it
also found:

* every x and y within the register ranges of section 3.2.3;
* every input with r >= 1 within its bound E_N(r), with at least 0.029 LSB
  to spare (at 16 iterations);
* the phase codes and frequency values of section 3.3: 65,536, 51,524,
  25,827, 12,955 and 6,503 codes and 65,536, 65,536, 65,536, 65,520 and
  56,812 values at 16, 15, 14, 13 and 12 iterations.

3. Bench at 14 iterations
=========================

The bench cases were regenerated at 14 iterations and ``make verify`` ran on
commit 62386e3 (RTL and cases as in r06). The figures are given below.

=====================  ====================================
Item                   Result
=====================  ====================================
lock, design, bench    pass, 13 of 13 bench items
lines                  98.81%
branches               98.16%
mutants, all           93.3%
mutants, control       90.0%
segment cycles         3,113
=====================  ====================================

The branch figure is 0.07 point below the 98.23% of the same run at 16
iterations on commit ad0112f, before the angle table became a constant
array (commit 8a4cf2b): the 16 case arms of the former table function, all
covered, left the count. The 8 uncovered items are the same as before, none
in the CORDIC. With the table function at 14 iterations, its arms 14 and 15
were unreached and the figures read 98.60% of lines and 97.78% of
branches. The
RTL agrees with the model bit for bit at 12 to 16 iterations on 20,000
inputs, (0, 0) and -32,768 components included, in a unit simulation of
``cordic_vector``.

4. Commands
===========

The commands of each run are listed below, N = 14, 15, 16 for r06, r07 and
r08.

::

    # rtl/spectrum_engine.sv: parameter int CORDIC_ITERATIONS = N
    make synth THREADS=4
    signoff run signoff/spectrum_engine.toml --only size --out build/size_N
    # then CORDIC_ITERATIONS = 14 in rtl/spectrum_engine.sv, rtl/sample_input.sv,
    # model/spectrum_model.py and tb/spectrum_engine_tb.sv
    python3 model/generate_cases.py
    make verify THREADS=4

The netlist of r06 was proved equal to the RTL at 14 iterations by the
equivalence check of the flow (``make equiv
NETLIST=build/synth/spectrum_engine.v``). Not covered by these runs:
placement and the clock tree, hold, the fast corner and the shift mode.
