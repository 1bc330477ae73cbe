..
   ============================================================================
   r04_placement.rst : first placement on the L outline
   ============================================================================

===============================
r04: Placement on the L Outline
===============================

The netlist of r03 was placed on the L outline that the flow computes from
54% utilization of cells and macros over the L-shaped core (commit ad6c8bb,
``make place``). The flip-flops were swapped for scan flip-flops after the
floorplan and stitched into eight chains by location after the first global
placement. The earlier run r02 placed the 14-iteration netlist of r01 on the
same scripts with +0.820 ns.

The outline and its use are given below.

==========================  ===========================
Figure                      Value
==========================  ===========================
Box                         2,046.24 x 1,462.86 um
Notch (northeast)           818.40 x 657.72 um
Inner corner                (1,227.84, 805.14) um
L-shaped core               2,379,642 um2
Utilization (planned)       53.9%
Scan chains                 7 x 493 to 494 (clk_dsp), 242 (clk_fabric)
==========================  ===========================

The worst slack of each path group after placement is listed below.

==============================================  ===========
Group                                           Slack (ns)
==============================================  ===========
whole design                                    +1.021
``iq_valid`` to the advance endpoints           +2.117
SRAM outputs to their registers                 +1.021
butterfly and window multipliers                +1.157
AHB ports                                       +6.316
==============================================  ===========

The worst path runs from the overlap buffer's read port to the window unit's
sample register (``u_overlap.u_macro`` to ``u_window_unit.sample_q[0]``),
which is the SRAM access time plus the wire to the register. The target of
this stage, a worst slack no worse than -0.43 ns (5% of the period), is met.
The equivalence check of the placed netlist against the RTL passed, and the
floorplan check passed all 38 of its items.

Not covered by this run: the clock tree (clocks are ideal), hold, the fast
corner, the shift mode and parasitics from routing.
