..
   ============================================================================
   r14_views_readback.rst : hand-off views written and read back
   ============================================================================

=================================
r14: Hand-off Views and Read-back
=================================

The hand-off views of the final layout of run r05 (``final.def`` with
sha256 77805f0e19ec98d3...) were written with ``make views`` at commit
c47f507 (3 minutes 39 seconds on 4 threads) and read back once with
``make views-readback`` at commit dc1a280 (48 seconds), each reading in a
fresh session. The sign-off figures compared against are those of the
sign-off run of the same layout (run r05). This record is a reading made
once, not a CI step; the same two targets repeat it on a release build,
after ``make signoff``.

1. Views
========

The views that ``make views`` writes into ``build/views/`` are listed
below. Each corner's timing view is written in a session of its own, with
that corner's libraries and SPEF alone loaded.

============================================  ================================================
File                                          Content
============================================  ================================================
``spectrum_engine.lef``                       abstract, signal and supply pins, notch open
``spectrum_engine_slow_1p08V_125C.lib``       timing view, slow corner, with ``rc_max``
``spectrum_engine_typ_1p20V_25C.lib``         timing view, typical corner, with ``rc_typ``
``spectrum_engine_fast_1p32V_m40C.lib``       timing view, fast corner, with ``rc_min``
``spectrum_engine.v``                         final netlist, without fill cells
``spectrum_engine_rc_max.spef``               parasitics, maximum RC (slow corner)
``spectrum_engine_rc_typ.spef``               parasitics, typical RC (typical corner)
``spectrum_engine_rc_min.spef``               parasitics, minimum RC (fast corner)
``spectrum_engine_func_<corner>.sdc``         functional mode, one file per corner (3)
``spectrum_engine_shift_<corner>.sdc``        scan shift, one file per corner (3)
``spectrum_engine.gds``                       layout, cells and SRAMs merged
============================================  ================================================

``make views`` removes the earlier names ``spectrum_engine.spef``,
``func.sdc``, ``shift.sdc`` and ``common.sdc`` from that folder.

2. Parasitics
=============

Each SPEF is extracted from the routed DEF, read with the technology LEF's
cut resistances, with the flow platform's extraction rules, as the sign-off
timing extracts it; the maximum and minimum corners scale every capacitance,
coupling included, by the factors that the sign-off's own SPEF files carry
(1.12 and 0.88), resistance unchanged. The totals are compared below with
the sign-off's figures of run r05.

=========  ======  =====================  ====================  ==================================
RC corner  Factor  Wire capacitance (pF)  Sign-off, r05 (pF)    Net by net against sign-off
=========  ======  =====================  ====================  ==================================
rc_max     1.12    290.309                290.309               within 9e-6 (6-digit rounding)
rc_typ     1.00    259.205                259.205               identical, line for line
rc_min     0.88    228.100                228.100               within 9e-6 (6-digit rounding)
=========  ======  =====================  ====================  ==================================

Two other extractions of the same DEF were measured and not used. The
router's own extraction with the same rules gave 268.954 pF, 3.8% above the
sign-off's 259.205 pF, so extraction and the timing sessions of the views run
in the open timer that the sign-off uses. The kit's OpenRCX files for the
corners (``ihp-sg13g2.max.magic.rules`` and ``.min``) gave 736.7 pF and
585.5 pF, 2.5 times the platform's, which no timing of the block has used.

3. Hand-off constraints
=======================

The project's constraints count each port budget from its clock's mean
arrival at the registers, through the sign-off command's helper. The
generator (``flow/views_sdc.py``, with the timing session
``flow/spectrum_engine/views_sdc.tcl``) writes plain SDC instead: clocks,
uncertainties, derates, case analysis, port delays and the exceptions with
their comments, no sourced file and no Tcl variable. Each port delay is the
budget plus (inputs) or minus (outputs) the clock's late arrival (``-max``)
or early arrival (``-min``) at the register nearest the mean, measured with
the same netlist and SPEF. That register differs between corners, so each
mode has one file per corner. The registers and arrivals are listed below.

======  ==============  ====================================================================  ===================
Corner  Clock           Reference register clock pin                                          Early / late (ns)
======  ==============  ====================================================================  ===================
slow    ``clk_dsp``     ``u_dsp_crossing.host_address_q[8]$_DFFE_PP_/CLK``                    1.240183 / 1.370728
slow    ``clk_fabric``  ``u_host_interface.hrdata_q[8]$_DFFE_PP0P_/CLK``                      0.575563 / 0.636149
typ     ``clk_dsp``     ``u_fft_engine.half_sum_q[27]$_DFFE_PP_/CLK``                         0.776332 / 0.858051
typ     ``clk_fabric``  ``u_host_interface.state_q[1]$_DFF_PP0_/CLK``                         0.364551 / 0.402925
fast    ``clk_dsp``     ``u_sample_input.u_cordic_1.g_iteration[13].z_q[0]$_DFF_P_/CLK``      0.516067 / 0.570389
fast    ``clk_fabric``  ``u_host_interface.memory_write_data_q[3]$_DFFE_PP_/CLK``             0.247860 / 0.273951
======  ==============  ====================================================================  ===================

At every corner and in both modes, these are the registers that the
sign-off's own reading of the constraints chose (run r05, its
``effective.sdc`` of each mode and corner).

Each file is checked by two timing sessions of that mode and corner, one with
the project's constraints and one with the generated SDC: every endpoint's
setup and hold slack must agree within 0.01 ps, or the file is not written
to the views. The comparison is summarized below.

=====  ======  ===============  ================  =============  ===================
Mode   Corner  Setup endpoints  Hold endpoints    Worst setup    Largest difference
=====  ======  ===============  ================  =============  ===================
func   slow    8,514            8,386             +1.027674 ns   0.001 ps
func   typ     8,514            8,386             +2.977633 ns   0.002 ps
func   fast    8,514            8,386             +3.649765 ns   0.001 ps
shift  slow    8,520            7,908             +6.577467 ns   0.004 ps
shift  typ     8,520            7,908             +7.351387 ns   0.004 ps
shift  fast    8,520            7,908             +7.772389 ns   0.004 ps
=====  ======  ===============  ================  =============  ===================

The check was seen to fail once: with the ``iq_ready`` ``-min`` output delay
of the fast functional file moved by 10 ps, the comparison failed at that one
endpoint (0.356719 against 0.366719 ns) while the worst hold slack stayed
+0.122596 ns, so a comparison of worst slack alone would have passed it.

4. Read-back
============

4.1 LEF and Liberty in a scratch top
------------------------------------

A generated top netlist holds the block alone; it is read with the
technology LEF, the block's LEF and one corner's Liberty, the block is placed
100 um inside a die of its size plus 200 um, and ideal clocks drive the top
ports. The findings per corner are listed below.

===================================  =================  =================  =================
Item                                 slow               typical            fast
===================================  =================  =================  =================
master class                         BLOCK              BLOCK              BLOCK
size (um)                            2046.24 x 1462.86  2046.24 x 1462.86  2046.24 x 1462.86
signal pins LEF / Liberty            179 / 179          179 / 179          179 / 179
supply pins in the LEF               2                  2                  2
unconnected signal pins              0                  0                  0
arcs: setup / hold                   122 / 120          122 / 120          122 / 120
arcs: clock to output                88                 88                 88
clock to output, ``iq_ready``        1.228 - 2.042      0.719 - 1.211      0.446 - 0.737
clock to output, ``ahb_hrdata[0]``   0.628 - 0.681      0.375 - 0.410      0.238 - 0.259
clock to output, ``irq``             0.503 - 0.535      0.304 - 0.325      0.195 - 0.208
setup slack, ``iq_valid`` at edge    5.626              6.741              7.372
hold slack, ``ahb_hwdata[0]``        0.473              0.299              0.199
===================================  =================  =================  =================

Clock to output is the earliest and latest arrival at the port in ns. Every
latest clock-to-output falls from slow to typical to fast, so no view
carries another corner's delays. Each view's ``area`` attribute reads
2,215,209.75 um2, which matches neither the outline's box (2,993,363 um2)
nor its L shape (2,455,085 um2); the LEF gives the block's size.

4.2 Netlist, SPEF and SDC in a timer
------------------------------------

The open timer read, one session a mode and corner, the corner's cell
Liberty (the flow platform's, as the views and the sign-off), the SRAMs'
Liberty of the kit (at -55 C for the fast corner), the final netlist, the
corner's SPEF and the hand-off SDC, and nothing else. The tolerance is 1 ps:
both timings read the same extraction, libraries and constraints, and the
only differences are the 6-digit rounding of the SDC numbers and the SPEF.
The results are listed below.

=====  ======  =======  ===========  ===============  ==========  ===============  ======
Mode   Corner  SPEF     Setup (ns)   Sign-off r05     Hold (ns)   Sign-off r05     Result
=====  ======  =======  ===========  ===============  ==========  ===============  ======
func   slow    rc_max   +1.027674    +1.027674        +0.360590   +0.360590        pass
func   typ     rc_typ   +2.977633    +2.977632        +0.216190   +0.216190        pass
func   fast    rc_min   +3.649765    +3.649764        +0.122596   +0.122596        pass
shift  slow    rc_max   +6.577468    +6.577467        +0.256755   +0.256755        pass
shift  typ     rc_typ   +7.351387    +7.351387        +0.140505   +0.140506        pass
shift  fast    rc_min   +7.772389    +7.772390        +0.079139   +0.079138        pass
=====  ======  =======  ===========  ===============  ==========  ===============  ======

Setup at the slow corner (+1.027674 ns) and hold at the fast corner
(+0.122596 ns functional, +0.079139 ns shift) agree with the sign-off within
0.001 ps. In each session 33 drivers have no parasitics: the unread input
``ahb_htrans[0]`` and the 32 unused ``B_DOUT`` outputs of the two-port SRAM
``u_overlap.u_macro``. None of them has a load.

4.3 GDS against LEF
-------------------

The GDS was compared with the LEF in Python, on the top cell's own shapes.
The results are listed below.

===============================================  =====================================  ======
Item                                             Found                                  Result
===============================================  =====================================  ======
top cell                                         ``spectrum_engine``                    pass
bounding box and die area (189/4) = LEF SIZE     0, 0 to 2046.24, 1462.86 um            pass
shapes inside the notch (1227.84, 805.14 up)     GDS 0, LEF 0                           pass
LEF pin rectangles on the GDS pin datatype       288 of 288 covered, 181 pins           pass
pin labels on the pin's layer, inside a shape    181 of 181                             pass
pin names GDS = LEF                              181 = 181                              pass
TopMetal2 or TopVia2 shapes                      GDS 0, LEF 0                           pass
===============================================  =====================================  ======

The read-back was seen to fail once: views with the ``rc_min`` SPEF in place
of ``rc_max`` and one ``iq_ready`` LEF rectangle moved by 0.1 um failed the
slow-corner timing of both modes (setup +1.022688 against +1.027674 ns) and
the pin-shape item, and exited 1.
