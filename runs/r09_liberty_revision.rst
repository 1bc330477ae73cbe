..
   ============================================================================
   r09_liberty_revision.rst : one cell Liberty revision from synthesis on
   ============================================================================

=========================================
r09: One Cell Liberty Revision Everywhere
=========================================

Until commit bee38dc, synthesis and the equivalence job read the kit's cell
Liberty (revision 0.1.4) and the kit's technology and cell LEF, while
placement, clock tree, routing, the hand-off views and the sign-off timing
read the flow platform's (revision 0.1.3). Since bee38dc every step reads the
platform's cell Liberty, technology LEF and cell LEF, and the kit's SRAM
views. The sign-off times the 256x48 and 512x64 SRAMs with its own copies of
the platform's views, which equal the kit's byte for byte (``diff`` of all six
files), and the SRAM LEF views of kit and platform are equal too.

1. The other revision on the signed-off layout
==============================================

Before the switch, the routed layout of r05 was timed with each revision in
one timing session a revision, from the sign-off's own database and SPEF of
that layout, with the SRAMs' kit views and ``constraints/func.sdc`` after the
tree (``set ::clock_tree_built 1``). The session script read, in order::

    read_liberty $CELL_LIB                      ;# 0.1.3 or 0.1.4
    read_liberty .../sg13g2_sram/lib/RM_IHPSG13_*_$MACRO_CORNER.lib
    read_db build/signoff/spectrum_engine/layout/final.odb
    read_spef build/signoff/spectrum_engine/parasitics/$CORNER.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    worst_slack -max; total_negative_slack -max; worst_slack -min

and was run as ``openroad -exit -no_init -threads 4 time_revision.tcl`` with
``CELL_LIB`` set to ``$FLOW_HOME/platforms/ihp-sg13g2/lib`` or
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``. The results are below
(functional mode).

=====================================  ==============  ==============
Figure                                 0.1.3 (flow)    0.1.4 (kit)
=====================================  ==============  ==============
setup WNS, slow corner                 +1.028 ns       +0.866 ns
setup TNS, slow corner                 0.000 ns        0.000 ns
hold WNS, slow corner                  +0.361 ns       +0.332 ns
setup WNS, fast corner                 +3.650 ns       +3.598 ns
hold WNS, fast corner                  +0.123 ns       +0.105 ns
=====================================  ==============  ==============

The 0.1.3 column equals the sign-off figures of r05 (+1.028 ns, +0.123 ns),
so the session reproduces the sign-off timing. With 0.1.4 the same layout
has 0.162 ns less setup slack at the slow corner, and the worst path moves
from the ``u_overlap`` read to the window unit's ``sample_q[6]``
(SRAM access, 0.1.3) to a butterfly product,
``u_fft_engine.difference_real_q[16]`` to ``partial_imag_low_q[27]``
(0.1.4). The earlier documents gave this difference as about 0.12 ns.

2. Synthesis with the signed-off revision
=========================================

``make synth THREADS=4`` on commit bee38dc (7 s) gave the figures below,
against those of the 0.1.4 netlist that r05 was built from.

=====================================  ==============  ==============
Figure                                 0.1.4 (r05)     0.1.3 (r09)
=====================================  ==============  ==============
logic cells                            27,208          26,950
flip-flops                             3,695           3,695
clock gates                            51              51
buffers                                804             893
cells without macros                   31,760          31,591
cell area                              450,365 um2     450,320 um2
worst slack, layout estimate           +0.188 ns       +0.228 ns
worst slack, ideal clocks              -0.495 ns       -0.743 ns
=====================================  ==============  ==============

Every flip-flop and clock gate of the RTL stays, and the area is the same
within 0.01%. The latest path of the estimate is a butterfly product in both
(``twiddle_real_q[2]`` to ``partial_real_low_q[30]`` now). The ideal-clock
figure counts wires by fan-out and reads low on the multipliers, as in r01
and r03; placement does not confirm it (below).

3. Layout and checks on the new netlist
=======================================

``make build/pnr/final.gds PNR_THREADS=4 THREADS=4`` rebuilt every stage from
the floorplan (59 s). ``make equiv THREADS=4`` proved the placed netlist
equal to the RTL with the new files (the job's ``liberty_files`` list the
platform's cell Liberty; exit 0, 14 s). The sign-off timing groups,
``signoff run signoff/spectrum_engine.toml --only timing,electrical --out
build/so-timing-r09``, passed all eight checks they ran (parasitics,
corners, electrical, slack, clocks, constrained, sdc, exceptions) in 108 s.

=====================================  ==============  ==============
Figure                                 r05             r09
=====================================  ==============  ==============
setup slack, func, slow (sign-off)     +1.028 ns       +0.943 ns
hold slack, worst (shift, fast)        +0.079 ns       +0.075 ns
hold slack, func, fast                 +0.123 ns       +0.118 ns
setup slack, after placement (flow)    +1.021 ns       +0.746 ns
setup slack, final (flow)              +1.025 ns       +0.942 ns
clock skew / latency (clk_dsp, slow)   0.139 / 1.305   0.158 / 1.192 ns
clock slew (typical)                   55 ps           53 ps
placed cells, cell area                41,204,         41,253,
                                       582,987 um2     582,845 um2
=====================================  ==============  ==============

The worst path after the tree is again an SRAM read, ``sram_outputs`` in the
flow's report (+0.942 ns), whose slack follows the placement of the
registers beside the macro rather than the logic; the multiplier group has
+1.071 ns. The whole sign-off was not run on this layout.
