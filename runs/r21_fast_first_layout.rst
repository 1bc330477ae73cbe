..
   ============================================================================
   r21_fast_first_layout.rst : first layout of the fast grade
   ============================================================================

=======================================
r21: First Layout of the Fast Grade
=======================================

Run r21 built the fast grade for the first time, from synthesis at 7.50 ns
to detailed routing, with the floorplan, macro places, pins and power grid
of release 1.1 and the skew groups of the Spectrum Engine Specification,
section 13.2. It is the first of the layout approaches of the grade.


1. Synthesis and placement
==========================

Synthesis at 7.50 ns gave 28,295 logic cells and 3,741 flip-flops in
460,898 um2 (27,967 cells and 460,045 um2 for the same RTL at 8.51 ns), and
its own layout estimate read -0.022 ns. Placement, with ideal
clocks, met 7.50 ns by +0.006 ns, limited by the SRAM reads, which the
balanced clock of this stage cannot help.


2. Clock tree
=============

In this run the skew script moved each clock pin of a group straight from
its leaf net onto the ancestor net of the tree whose arrival came closest
to the plan. The groups reached their skews within 0.04 ns, counted against
the mean of all registers:

=====================  ============================  ========  =========================
Group                  Pin                           Skew      Branch
=====================  ============================  ========  =========================
``overlap_read``       ``u_overlap`` ``A_CLK``       0.431 ns  ``clknet_6_13_0_clk_dsp``
``window_read``        ``u_window`` ``A_CLK``        0.395 ns  ``clknet_6_6_0_clk_dsp``
``accumulator_reads``  ``u_acc_auto`` ``A_CLK``      0.272 ns  ``clknet_7_8_0_clk_dsp``
``accumulator_reads``  ``u_acc_cross`` ``A_CLK``     0.266 ns  ``clknet_7_8_0_clk_dsp``
=====================  ============================  ========  =========================

Both accumulator pins landed on one branch net, which then carried two
macro wires beside its five tree buffers. After the tree and its repairs,
setup held +0.230 ns and hold +0.101 ns. The register arrivals spread from
1.348 to 1.610 ns, against 1.357 to 1.445 ns in release 1.0's build.


3. Routing
==========

After detailed routing the worst setup was +0.177 ns (multipliers), the
SRAM reads +0.244 ns, ``advance`` +0.897 ns and hold +0.024 ns, with no
overflow and no router violation. The run stopped there.


4. Decision
===========

A pin hung straight on an upper net puts the whole wire to the macro on
that branch, and two pins on one net add up. The next run gives every
skewed pin a buffer of its own, placed beside the driver of the chosen
net, so that the branch sees one buffer input and the buffer drives the
wire (r22).
