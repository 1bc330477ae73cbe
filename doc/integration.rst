=====================================
Spectrum Engine Integration Notes
=====================================

The spectrum engine (``spectrum_engine``) is delivered to the chip as one flat
hard block of the IHP SG13G2 process. It holds the standard cells and the
eight SRAM macros of the Spectrum Engine Specification, section 4, on an
L-shaped outline. It has one supply (VDD, VSS) with its pins on TopMetal1,
routes its signals on Metal2 to Metal5 and leaves TopMetal2 to the chip. The
ports, their behaviour and the register map are given in the Spectrum Engine
Interface.

These notes give what the chip needs to place, supply, fill, time and test the
block for release 1.1. Section 12 gives what changed from release 1.0. The
figures of sections 1 to 11 come from the release run r17, the final layout rebuilt
from a clean checkout and signed off (SIGNOFF PASS), and from the density, IR
and view runs on that layout, which carry the same run id (records in runs/).
Each table names its run. The tables marked as generated are written by
``flow/integration_tables.py`` from the final DEF and the density figures
(section 11 gives the command), so they follow a rebuilt layout when it is
rerun.


1. Hand-off Views
=================

1.1 Files
---------

``make views`` writes the views of the final layout into ``build/views/``.
It depends on the final database, so make first brings the flow up to date,
and the flow's content stamps redo a stage only where its inputs changed. The
views are listed below; ``<corner>`` stands for ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``.

==========================================  ==================================================
File                                        Content
==========================================  ==================================================
``spectrum_engine.lef``                     abstract with signal and supply pins, notch open
``spectrum_engine_slow_1p08V_125C.lib``     timing view, slow corner
``spectrum_engine_typ_1p20V_25C.lib``       timing view, typical corner
``spectrum_engine_fast_1p32V_m40C.lib``     timing view, fast corner
``spectrum_engine.v``                       final netlist, without fill cells
``spectrum_engine_rc_max.spef``             parasitics, maximum RC, for the slow corner
``spectrum_engine_rc_typ.spef``             parasitics, typical RC, for the typical corner
``spectrum_engine_rc_min.spef``             parasitics, minimum RC, for the fast corner
``spectrum_engine_func_<corner>.sdc``       functional mode, one self-contained file a corner
``spectrum_engine_shift_<corner>.sdc``      scan shift, one self-contained file a corner
``spectrum_engine.gds``                     layout with the cell and SRAM layouts merged
==========================================  ==================================================

The files that belong together at each corner are listed below. Each SDC
file is timed with the Liberty and the SPEF of its own corner, since its port
delays hold that corner's clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Corner
     - Timing view
     - Parasitics
     - Constraints
   * - slow, 1.08 V, 125 C
     - ``spectrum_engine_slow_1p08V_125C.lib``
     - ``spectrum_engine_rc_max.spef``
     - ``spectrum_engine_func_slow_1p08V_125C.sdc``,
       ``spectrum_engine_shift_slow_1p08V_125C.sdc``
   * - typical, 1.20 V, 25 C
     - ``spectrum_engine_typ_1p20V_25C.lib``
     - ``spectrum_engine_rc_typ.spef``
     - ``spectrum_engine_func_typ_1p20V_25C.sdc``,
       ``spectrum_engine_shift_typ_1p20V_25C.sdc``
   * - fast, 1.32 V, -40 C
     - ``spectrum_engine_fast_1p32V_m40C.lib``
     - ``spectrum_engine_rc_min.spef``
     - ``spectrum_engine_func_fast_1p32V_m40C.sdc``,
       ``spectrum_engine_shift_fast_1p32V_m40C.sdc``

Each SPEF is extracted from the final DEF with the flow platform's extraction
rules, as the sign-off timing extracts it. The rules are nominal: the typical
SPEF holds their capacitances, and the maximum and minimum SPEFs scale every
capacitance, coupling included, by 1.12 and 0.88 with the resistances
unchanged, the factors of the sign-off's own corners. The three files hold
304.216, 271.621 and 239.027 pF of wire capacitance, the sign-off's figures
of the same layout (run r17).

Each timing view is written in a session of its own with only its corner's
libraries and its corner's SPEF loaded, since in a session with several
corners every view would take the slow corner's clock-to-output and hide hold
misses at the chip. The views are written from the functional-mode
constraints without ``set_driving_cell``, because the timing model would
otherwise count the driving cell's delay into every arc. ``build/views/work/``
holds that copy of the constraints and the log of each session. The timing
views describe the functional mode only. ``scan_in``, ``scan_en`` and
``test_mode`` carry no check in them, because the mode holds these inputs
constant. The model writer leaves out timing exceptions that name ``-to`` or
``-through``. In these constraints they are the crossing bounds and the
removed hold checks between the two clocks, which stay inside the block and
give no port arc. Each view's ``area`` attribute reads 2,215,471 um2, which
matches neither the box (2,993,363 um2) nor the L-shaped outline
(2,455,085 um2); the chip takes the block's size from the LEF (run r17).

The SDC files are self-contained: clocks, uncertainties, derates, case
analysis, the design limits (the clock-path slew limit of section 7.1 among
them), the port delays and the timing exceptions, as plain SDC without a
sourced file or a Tcl variable. The project's constraints count each port
budget from its clock's mean arrival at the block's registers (section 8).
In the hand-off files each port delay is a number against its clock: the
budget plus (inputs) or minus (outputs) the clock's late arrival (``-max``)
or early arrival (``-min``) at a reference register, the register whose
arrival lies nearest the mean at that corner. The reference register and its
arrival differ between corners, so each mode has one file a corner. Every
timing exception keeps the comment that gives its reason. ``make views``
writes a file only after it has timed the block twice in that mode and
corner, with that corner's Liberty and SPEF, once with the project's
constraints and once with the file, and found the setup and hold slack of
every endpoint equal within 0.01 ps. Scan shift at the chip is timed flat,
from the netlist, the corner's SPEF and the corner's shift SDC. The reference
registers of run r17 are listed below; they are the same in both modes.

======  ==============  ==================================================================================  ===================
Corner  Clock           Reference register clock pin                                                        Early / late (ns)
======  ==============  ==================================================================================  ===================
slow    ``clk_dsp``     ``u_fft_engine.half_sum_q[7]$_DFFE_PP_/CLK``                                        1.266202 / 1.399487
slow    ``clk_fabric``  ``u_host_interface.g_sync_gray[18].u_sync.stage_q[0]$_DFF_PP0_/CLK``                0.564810 / 0.624264
typ     ``clk_dsp``     ``u_sample_input.u_cordic_1.g_iteration[7].g_rotate.g_keep_xy.x_q[2]$_DFF_P_/CLK``  0.799222 / 0.883351
typ     ``clk_fabric``  ``u_host_interface.g_sync_gray[8].u_sync.stage_q[2]$_DFF_PP0_/CLK``                 0.359211 / 0.397023
fast    ``clk_dsp``     ``u_sample_input.u_cordic_0.g_iteration[0].g_rotate.g_keep_xy.y_q[4]$_DFF_P_/CLK``  0.541426 / 0.598418
fast    ``clk_fabric``  ``u_host_interface.hrdata_q[23]$_DFFE_PP0P_/CLK``                                   0.246021 / 0.271918
======  ==============  ==================================================================================  ===================

1.2 Library revisions
---------------------

Every step and every view, synthesis included, reads the cells from the flow
platform's cell Liberty, revision 0.1.3, and the SRAMs from the Liberty files
listed in the second table. The kit's own cell Liberty, revision 0.1.4, is
read by no step, and the timing views carry the delays of revision 0.1.3. The
libraries that each step and view reads are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Step or view
     - Cell library
     - SRAM library
   * - Synthesis
     - platform Liberty 0.1.3, slow corner
     - kit Liberty, slow corner
   * - Layout flow, placement to ECO
     - platform Liberty 0.1.3, slow and fast corners; platform LEF
     - kit Liberty, slow and fast corners; kit LEF
   * - Flow's IR analysis (``make ir``)
     - platform Liberty 0.1.3, typical corner
     - kit Liberty, typical corner
   * - Sign-off timing, power and IR drop
     - platform Liberty 0.1.3, three corners
     - kit Liberty for the 2P 512x32 and 1P 512x16 macros; for the 1P 256x48
       and 1P 512x64 macros the platform's copy, whose one differing line the
       sign-off command mends, so that it reads the kit's content
   * - Timing views, three corners
     - platform Liberty 0.1.3 of the view's corner, with that corner's SPEF
     - kit Liberty of the view's corner (fast view: the SRAMs' -55 C files)
   * - Hand-off SDC, each mode and corner, and its check
     - platform Liberty 0.1.3 of the file's corner, with that corner's SPEF
     - kit Liberty of the file's corner (fast: the SRAMs' -55 C files)
   * - Abstract (LEF)
     - platform technology and cell LEF
     - kit LEF
   * - GDS
     - platform cell GDS, equal to the kit's
     - kit GDS

The SRAM Liberty files carry the revisions below, the same at all three
corners. The fast files are characterized at -55 C, the nearest to the
cells' -40 C.

===================================  ==========  ===========================
Macro                                Revision    Date in the file
===================================  ==========  ===========================
``RM_IHPSG13_2P_512x32_c2_bm_bist``  1.0.0       27 August 2025
``RM_IHPSG13_1P_512x16_c2_bm_bist``  1.0.0       27 August 2025
``RM_IHPSG13_1P_256x48_c2_bm_bist``  1.0.4       17 November 2023
``RM_IHPSG13_1P_512x64_c2_bm_bist``  1.0.4       17 November 2023
===================================  ==========  ===========================

1.3 Read-back
-------------

``make views-readback`` reads the views back as the chip would, each in a
fresh session, and compares them with the sign-off of the same layout. It
passed every item on the views of run r17; the results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Item
     - Found
     - Result
   * - LEF and each Liberty in a scratch top: master class, size
     - BLOCK, 2,046.24 x 1,462.86 um
     - pass
   * - Signal pins in the LEF and in each Liberty, supply pins in the LEF
     - 179 and 179, 2
     - pass
   * - Arcs of each Liberty: setup, hold, clock to output
     - 122, 120, 88
     - pass
   * - Latest clock to output of ``iq_ready``, slow, typical, fast
     - 2.043, 1.197 and 0.722 ns, falling with the corner
     - pass
   * - Netlist, SPEF and hand-off SDC in a timer, each mode and corner,
       against the sign-off (tolerance 1 ps)
     - equal within 0.001 ps: setup +0.927607 ns (func, slow), hold
       +0.099363 ns (shift, fast)
     - pass
   * - GDS against LEF: top cell, box, notch, pin shapes and labels
     - 181 pins, 288 pin shapes, none uncovered; nothing in the notch
     - pass
   * - TopMetal2 or TopVia2 shapes in the GDS and the LEF
     - none
     - pass

In each timing session 33 drivers have no parasitics: the unread input
``ahb_htrans[0]`` and the 32 unused ``B_DOUT`` outputs of the two-port SRAM
``u_overlap.u_macro``. None of them has a load.


2. Outline
==========

The outline is a box with a notch cut from its northeast corner. The notch is
left for the acquisition front end, and the sample stream pins lie on its two
inner edges (Spectrum Engine Specification, section 9.1).

.. generated outline: begin
.. Generated by flow/integration_tables.py from the final DEF of run r17.
   Do not edit; rerun the script.

The outline below is read from the final DEF of run r17, in um from the
southwest corner of the box.

=========================================  =========================================
Item                                       Value
=========================================  =========================================
Box (die area of the DEF)                  2,046.24 x 1,462.86 um, 2.993 mm2
Notch, inner corner                        (1,227.84, 805.14) um
Notch, size to the box's northeast corner  818.40 x 657.72 um
L-shaped outline, area                     2.455 mm2
Core of the box (rows)                     (10.08, 11.34) to (2,036.16, 1,451.52) um
Rows                                       519, 3.78 um high, site 0.48 um
=========================================  =========================================

.. generated outline: end

The notch has no rows, and the block's database has a blockage over it on
every layer (section 4). The block has no shape in the notch. The abstract
LEF is a rectangle of the box's size, as LEF requires, but its obstructions
leave the notch open on every layer, so the chip can route in the notch and
reach the stream pins. A placer that reads the abstract takes the whole box
as the block's, so the chip's floorplan must open the notch for the front end
with rows or a placement region of its own.


3. Pins
=======

Every signal pin is a stub 1 um deep inside the outline and 0.2 um wide, on a
routing track. A pin on a horizontal edge is on Metal4 and a pin on a
vertical edge on Metal3. The abstract carries the antenna areas of every
signal pin but ``ahb_htrans[0]``, which connects to nothing inside the block,
since NONSEQ and SEQ transfers are served alike (Spectrum Engine Interface,
section 1). The supply pins are given in section 5.

.. generated pins: begin
.. Generated by flow/integration_tables.py from the final DEF of run r17.
   Do not edit; rerun the script.

Every signal pin of the final DEF of run r17 is a single rectangle on the
outline edge. The first table sums up the pins of each edge. A position is the
pin's centre along its edge, and the least spacing is the smallest distance
between neighbouring pin centres. A shape size is width (x) by height (y).

=================  ======  ====  ==========  =========  ==================  ===========
Edge               Layer   Pins  First (um)  Last (um)  Least spacing (um)  Shape (um)
=================  ======  ====  ==========  =========  ==================  ===========
west               Metal3  111   261.24      1,181.46   3.36                1.00 x 0.20
notch, lower edge  Metal4  35    1,237.44    1,400.64   4.80                0.20 x 1.00
notch, west edge   Metal3  33    814.80      962.64     4.62                1.00 x 0.20
=================  ======  ====  ==========  =========  ==================  ===========

The table below gives every signal pin, in order along each edge (south to
north on the vertical edges, west to east on the notch's lower edge). x and y
are the midpoint of the pin's edge on the outline, in um, from the final DEF
of run r17.

==================  =========  =================  ======  ========  ========
Pin                 Direction  Edge               Layer   x (um)    y (um)
==================  =========  =================  ======  ========  ========
``scan_in[0]``      input      west               Metal3  0.00      261.24
``scan_out[0]``     output     west               Metal3  0.00      264.60
``scan_in[1]``      input      west               Metal3  0.00      267.96
``scan_out[1]``     output     west               Metal3  0.00      271.32
``scan_in[2]``      input      west               Metal3  0.00      274.68
``scan_out[2]``     output     west               Metal3  0.00      278.04
``scan_in[3]``      input      west               Metal3  0.00      281.40
``scan_out[3]``     output     west               Metal3  0.00      284.76
``ahb_hresp``       output     west               Metal3  0.00      552.30
``ahb_hreadyout``   output     west               Metal3  0.00      555.66
``ahb_hrdata[0]``   output     west               Metal3  0.00      559.02
``ahb_hrdata[1]``   output     west               Metal3  0.00      562.38
``ahb_hrdata[2]``   output     west               Metal3  0.00      565.74
``ahb_hrdata[3]``   output     west               Metal3  0.00      569.10
``ahb_hrdata[4]``   output     west               Metal3  0.00      572.46
``ahb_hrdata[5]``   output     west               Metal3  0.00      575.82
``ahb_hrdata[6]``   output     west               Metal3  0.00      579.18
``ahb_hrdata[7]``   output     west               Metal3  0.00      582.54
``ahb_hrdata[8]``   output     west               Metal3  0.00      585.90
``ahb_hrdata[9]``   output     west               Metal3  0.00      589.26
``ahb_hrdata[10]``  output     west               Metal3  0.00      592.62
``ahb_hrdata[11]``  output     west               Metal3  0.00      595.98
``ahb_hrdata[12]``  output     west               Metal3  0.00      599.34
``ahb_hrdata[13]``  output     west               Metal3  0.00      602.70
``ahb_hrdata[14]``  output     west               Metal3  0.00      606.06
``ahb_hrdata[15]``  output     west               Metal3  0.00      609.42
``ahb_hrdata[16]``  output     west               Metal3  0.00      612.78
``ahb_hrdata[17]``  output     west               Metal3  0.00      616.14
``ahb_hrdata[18]``  output     west               Metal3  0.00      619.50
``ahb_hrdata[19]``  output     west               Metal3  0.00      622.86
``ahb_hrdata[20]``  output     west               Metal3  0.00      626.22
``ahb_hrdata[21]``  output     west               Metal3  0.00      629.58
``ahb_hrdata[22]``  output     west               Metal3  0.00      632.94
``ahb_hrdata[23]``  output     west               Metal3  0.00      636.30
``ahb_hrdata[24]``  output     west               Metal3  0.00      639.66
``ahb_hrdata[25]``  output     west               Metal3  0.00      643.02
``ahb_hrdata[26]``  output     west               Metal3  0.00      646.38
``ahb_hrdata[27]``  output     west               Metal3  0.00      649.74
``ahb_hrdata[28]``  output     west               Metal3  0.00      653.10
``ahb_hrdata[29]``  output     west               Metal3  0.00      656.46
``ahb_hrdata[30]``  output     west               Metal3  0.00      659.82
``ahb_hrdata[31]``  output     west               Metal3  0.00      663.18
``irq``             output     west               Metal3  0.00      666.54
``clk_fabric``      input      west               Metal3  0.00      669.90
``rst_fabric_n``    input      west               Metal3  0.00      673.26
``ahb_hsel``        input      west               Metal3  0.00      676.62
``ahb_hwrite``      input      west               Metal3  0.00      679.98
``ahb_hready``      input      west               Metal3  0.00      683.34
``ahb_htrans[0]``   input      west               Metal3  0.00      686.70
``ahb_htrans[1]``   input      west               Metal3  0.00      690.06
``ahb_hsize[0]``    input      west               Metal3  0.00      693.42
``ahb_hsize[1]``    input      west               Metal3  0.00      696.78
``ahb_hsize[2]``    input      west               Metal3  0.00      700.14
``ahb_haddr[0]``    input      west               Metal3  0.00      703.50
``ahb_haddr[1]``    input      west               Metal3  0.00      706.86
``ahb_haddr[2]``    input      west               Metal3  0.00      710.22
``ahb_haddr[3]``    input      west               Metal3  0.00      713.58
``ahb_haddr[4]``    input      west               Metal3  0.00      716.94
``ahb_haddr[5]``    input      west               Metal3  0.00      720.30
``ahb_haddr[6]``    input      west               Metal3  0.00      723.66
``ahb_haddr[7]``    input      west               Metal3  0.00      727.02
``ahb_haddr[8]``    input      west               Metal3  0.00      730.38
``ahb_haddr[9]``    input      west               Metal3  0.00      733.74
``ahb_haddr[10]``   input      west               Metal3  0.00      737.10
``ahb_haddr[11]``   input      west               Metal3  0.00      740.46
``ahb_haddr[12]``   input      west               Metal3  0.00      743.82
``ahb_haddr[13]``   input      west               Metal3  0.00      747.18
``ahb_haddr[14]``   input      west               Metal3  0.00      750.54
``ahb_haddr[15]``   input      west               Metal3  0.00      753.90
``ahb_hwdata[0]``   input      west               Metal3  0.00      757.26
``ahb_hwdata[1]``   input      west               Metal3  0.00      760.62
``ahb_hwdata[2]``   input      west               Metal3  0.00      763.98
``ahb_hwdata[3]``   input      west               Metal3  0.00      767.34
``ahb_hwdata[4]``   input      west               Metal3  0.00      770.70
``ahb_hwdata[5]``   input      west               Metal3  0.00      774.06
``ahb_hwdata[6]``   input      west               Metal3  0.00      777.42
``ahb_hwdata[7]``   input      west               Metal3  0.00      780.78
``ahb_hwdata[8]``   input      west               Metal3  0.00      784.14
``ahb_hwdata[9]``   input      west               Metal3  0.00      787.50
``ahb_hwdata[10]``  input      west               Metal3  0.00      790.86
``ahb_hwdata[11]``  input      west               Metal3  0.00      794.22
``ahb_hwdata[12]``  input      west               Metal3  0.00      797.58
``ahb_hwdata[13]``  input      west               Metal3  0.00      800.94
``ahb_hwdata[14]``  input      west               Metal3  0.00      804.30
``ahb_hwdata[15]``  input      west               Metal3  0.00      807.66
``ahb_hwdata[16]``  input      west               Metal3  0.00      811.02
``ahb_hwdata[17]``  input      west               Metal3  0.00      814.38
``ahb_hwdata[18]``  input      west               Metal3  0.00      817.74
``ahb_hwdata[19]``  input      west               Metal3  0.00      821.10
``ahb_hwdata[20]``  input      west               Metal3  0.00      824.46
``ahb_hwdata[21]``  input      west               Metal3  0.00      827.82
``ahb_hwdata[22]``  input      west               Metal3  0.00      831.18
``ahb_hwdata[23]``  input      west               Metal3  0.00      834.54
``ahb_hwdata[24]``  input      west               Metal3  0.00      837.90
``ahb_hwdata[25]``  input      west               Metal3  0.00      841.26
``ahb_hwdata[26]``  input      west               Metal3  0.00      844.62
``ahb_hwdata[27]``  input      west               Metal3  0.00      847.98
``ahb_hwdata[28]``  input      west               Metal3  0.00      851.34
``ahb_hwdata[29]``  input      west               Metal3  0.00      854.70
``ahb_hwdata[30]``  input      west               Metal3  0.00      858.06
``ahb_hwdata[31]``  input      west               Metal3  0.00      861.42
``scan_in[7]``      input      west               Metal3  0.00      868.14
``scan_out[7]``     output     west               Metal3  0.00      871.50
``scan_en``         input      west               Metal3  0.00      874.86
``test_mode``       input      west               Metal3  0.00      878.22
``scan_in[4]``      input      west               Metal3  0.00      1,164.66
``scan_out[4]``     output     west               Metal3  0.00      1,168.02
``scan_in[5]``      input      west               Metal3  0.00      1,171.38
``scan_out[5]``     output     west               Metal3  0.00      1,174.74
``scan_in[6]``      input      west               Metal3  0.00      1,178.10
``scan_out[6]``     output     west               Metal3  0.00      1,181.46
``iq_valid``        input      notch, lower edge  Metal4  1,237.44  805.14
``clk_dsp``         input      notch, lower edge  Metal4  1,242.24  805.14
``rst_dsp_n``       input      notch, lower edge  Metal4  1,247.04  805.14
``iq_data[0]``      input      notch, lower edge  Metal4  1,251.84  805.14
``iq_data[1]``      input      notch, lower edge  Metal4  1,256.64  805.14
``iq_data[2]``      input      notch, lower edge  Metal4  1,261.44  805.14
``iq_data[3]``      input      notch, lower edge  Metal4  1,266.24  805.14
``iq_data[4]``      input      notch, lower edge  Metal4  1,271.04  805.14
``iq_data[5]``      input      notch, lower edge  Metal4  1,275.84  805.14
``iq_data[6]``      input      notch, lower edge  Metal4  1,280.64  805.14
``iq_data[7]``      input      notch, lower edge  Metal4  1,285.44  805.14
``iq_data[8]``      input      notch, lower edge  Metal4  1,290.24  805.14
``iq_data[9]``      input      notch, lower edge  Metal4  1,295.04  805.14
``iq_data[10]``     input      notch, lower edge  Metal4  1,299.84  805.14
``iq_data[11]``     input      notch, lower edge  Metal4  1,304.64  805.14
``iq_data[12]``     input      notch, lower edge  Metal4  1,309.44  805.14
``iq_data[13]``     input      notch, lower edge  Metal4  1,314.24  805.14
``iq_data[14]``     input      notch, lower edge  Metal4  1,319.04  805.14
``iq_data[15]``     input      notch, lower edge  Metal4  1,323.84  805.14
``iq_data[16]``     input      notch, lower edge  Metal4  1,328.64  805.14
``iq_data[17]``     input      notch, lower edge  Metal4  1,333.44  805.14
``iq_data[18]``     input      notch, lower edge  Metal4  1,338.24  805.14
``iq_data[19]``     input      notch, lower edge  Metal4  1,343.04  805.14
``iq_data[20]``     input      notch, lower edge  Metal4  1,347.84  805.14
``iq_data[21]``     input      notch, lower edge  Metal4  1,352.64  805.14
``iq_data[22]``     input      notch, lower edge  Metal4  1,357.44  805.14
``iq_data[23]``     input      notch, lower edge  Metal4  1,362.24  805.14
``iq_data[24]``     input      notch, lower edge  Metal4  1,367.04  805.14
``iq_data[25]``     input      notch, lower edge  Metal4  1,371.84  805.14
``iq_data[26]``     input      notch, lower edge  Metal4  1,376.64  805.14
``iq_data[27]``     input      notch, lower edge  Metal4  1,381.44  805.14
``iq_data[28]``     input      notch, lower edge  Metal4  1,386.24  805.14
``iq_data[29]``     input      notch, lower edge  Metal4  1,391.04  805.14
``iq_data[30]``     input      notch, lower edge  Metal4  1,395.84  805.14
``iq_data[31]``     input      notch, lower edge  Metal4  1,400.64  805.14
``iq_ready``        output     notch, west edge   Metal3  1,227.84  814.80
``iq_data[32]``     input      notch, west edge   Metal3  1,227.84  819.42
``iq_data[33]``     input      notch, west edge   Metal3  1,227.84  824.04
``iq_data[34]``     input      notch, west edge   Metal3  1,227.84  828.66
``iq_data[35]``     input      notch, west edge   Metal3  1,227.84  833.28
``iq_data[36]``     input      notch, west edge   Metal3  1,227.84  837.90
``iq_data[37]``     input      notch, west edge   Metal3  1,227.84  842.52
``iq_data[38]``     input      notch, west edge   Metal3  1,227.84  847.14
``iq_data[39]``     input      notch, west edge   Metal3  1,227.84  851.76
``iq_data[40]``     input      notch, west edge   Metal3  1,227.84  856.38
``iq_data[41]``     input      notch, west edge   Metal3  1,227.84  861.00
``iq_data[42]``     input      notch, west edge   Metal3  1,227.84  865.62
``iq_data[43]``     input      notch, west edge   Metal3  1,227.84  870.24
``iq_data[44]``     input      notch, west edge   Metal3  1,227.84  874.86
``iq_data[45]``     input      notch, west edge   Metal3  1,227.84  879.48
``iq_data[46]``     input      notch, west edge   Metal3  1,227.84  884.10
``iq_data[47]``     input      notch, west edge   Metal3  1,227.84  888.72
``iq_data[48]``     input      notch, west edge   Metal3  1,227.84  893.34
``iq_data[49]``     input      notch, west edge   Metal3  1,227.84  897.96
``iq_data[50]``     input      notch, west edge   Metal3  1,227.84  902.58
``iq_data[51]``     input      notch, west edge   Metal3  1,227.84  907.20
``iq_data[52]``     input      notch, west edge   Metal3  1,227.84  911.82
``iq_data[53]``     input      notch, west edge   Metal3  1,227.84  916.44
``iq_data[54]``     input      notch, west edge   Metal3  1,227.84  921.06
``iq_data[55]``     input      notch, west edge   Metal3  1,227.84  925.68
``iq_data[56]``     input      notch, west edge   Metal3  1,227.84  930.30
``iq_data[57]``     input      notch, west edge   Metal3  1,227.84  934.92
``iq_data[58]``     input      notch, west edge   Metal3  1,227.84  939.54
``iq_data[59]``     input      notch, west edge   Metal3  1,227.84  944.16
``iq_data[60]``     input      notch, west edge   Metal3  1,227.84  948.78
``iq_data[61]``     input      notch, west edge   Metal3  1,227.84  953.40
``iq_data[62]``     input      notch, west edge   Metal3  1,227.84  958.02
``iq_data[63]``     input      notch, west edge   Metal3  1,227.84  962.64
==================  =========  =================  ======  ========  ========

.. generated pins: end


4. Keep-outs
============

The chip may use the notch and TopMetal2 over the whole box. Below TopMetal2,
the abstract obstructs Metal1 to Metal5 and TopMetal1 over the block's own
shapes, so chip wires cross the L-shaped part of the block only on TopMetal2.
The keep-outs are listed below.

==========================  ===========================================================
Keep-out                    Rule for the chip
==========================  ===========================================================
L-shaped part of the box    no chip cell or wire on Metal1 to TopMetal1
Notch                       free on every layer, for the front end and its wires; the
                            stream pins face it
TopMetal2 over the box      free; the block has no TopMetal2 or TopVia2 shape. Chip
                            straps keep the kit's rule TM2.bR (section 5.3)
SRAM keep-outs              inside the block only; listed for reference
==========================  ===========================================================

The SRAM keep-outs and blockages below are the block's own. They keep cells
away from the macros' edges and pins inside the block and ask nothing of the
chip.

.. generated keep-outs: begin
.. Generated by flow/integration_tables.py from the final DEF of run r17.
   Do not edit; rerun the script.

The SRAM macros of the final DEF of run r17 are listed below with their
placement keep-out. The keep-out is 10.08 um wide on three sides and 20.16 um
on the pin edge, and no row runs under it. Corners are in um, and the
orientation is DEF's (N is R0, FS is MX).

===============  ===============================  ==================  ===============  ===========  ========  ========================================
Instance         Macro                            Lower left          Size (um)        Orientation  Pin edge  Keep-out (lower left to upper right)
===============  ===============================  ==================  ===============  ===========  ========  ========================================
``u_bank_a0``    RM_IHPSG13_1P_256x48_c2_bm_bist  (10.08, 11.34)      596.48 x 118.78  FS           north     (0.00, 1.26) to (616.64, 150.28)
``u_bank_a1``    RM_IHPSG13_1P_256x48_c2_bm_bist  (657.12, 11.34)     596.48 x 118.78  FS           north     (647.04, 1.26) to (1,263.68, 150.28)
``u_overlap``    RM_IHPSG13_2P_512x32_c2_bm_bist  (1,350.24, 11.34)   685.49 x 219.77  FS           north     (1,340.16, 1.26) to (2,045.81, 251.27)
``u_bank_b0``    RM_IHPSG13_1P_256x48_c2_bm_bist  (10.08, 415.80)     596.48 x 118.78  N            south     (0.00, 395.64) to (616.64, 544.66)
``u_bank_b1``    RM_IHPSG13_1P_256x48_c2_bm_bist  (657.12, 415.80)    596.48 x 118.78  N            south     (647.04, 395.64) to (1,263.68, 544.66)
``u_window``     RM_IHPSG13_1P_512x16_c2_bm_bist  (1,303.68, 415.80)  236.80 x 191.34  N            south     (1,293.60, 395.64) to (1,550.56, 617.22)
``u_acc_cross``  RM_IHPSG13_1P_512x64_c2_bm_bist  (10.08, 895.86)     784.48 x 191.34  FS           north     (0.00, 885.78) to (804.64, 1,107.36)
``u_acc_auto``   RM_IHPSG13_1P_512x64_c2_bm_bist  (10.08, 1,258.74)   784.48 x 191.34  N            south     (0.00, 1,238.58) to (804.64, 1,460.16)
===============  ===============================  ==================  ===============  ===========  ========  ========================================

The blockages of the final DEF of run r17 are listed below, each box in um
with the layers that it blocks (PLACEMENT blocks the placement of cells).

==========================================  =======================================================
Box                                         Blocked
==========================================  =======================================================
(606.56, 395.64) to (657.12, 544.66)        PLACEMENT
(1,253.60, 395.64) to (1,303.68, 544.66)    PLACEMENT
(1,227.84, 805.14) to (2,046.24, 1,462.86)  PLACEMENT, Metal1, Metal2, Metal5, TopMetal1, TopMetal2
(1,228.05, 805.35) to (2,046.24, 1,462.86)  Metal3, Metal4
==========================================  =======================================================

.. generated keep-outs: end

The two placement blockages in the bank row B keep the passages between
neighbouring banks free of cells (Spectrum Engine Specification,
section 9.3). The blockage over the notch on Metal3 and Metal4 starts 0.21 um
inside the notch, so that the pins on the notch's edges stay reachable.


5. Supply
=========

5.1 Supply pins
---------------

VDD and VSS are pins on TopMetal1, formed by the block's own straps. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` join VDD, and their ``VSS!`` joins VSS,
inside the block. The straps join the Metal1 rails of the rows and the
Metal5 straps over each SRAM.

.. generated supply: begin
.. Generated by flow/integration_tables.py from the final DEF of run r17.
   Do not edit; rerun the script.

The supply pins below are the block's TopMetal1 straps, read from the final
DEF of run r17. Each strap runs north to south on a fixed pitch for each net,
and x is a strap centre in um.

===  =========  ======  ==========  ==========  =======  ========  =========================  =======================
Net  Layer      Straps  Width (um)  Pitch (um)  First x  Last x    West of the notch          Under the notch
===  =========  ======  ==========  ==========  =======  ========  =========================  =======================
VDD  TopMetal1  53      3.60        37.92       28.08    1,999.92  32, y = 11.12 to 1,452.15  21, y = 11.12 to 803.50
VSS  TopMetal1  53      3.60        37.92       47.04    2,018.88  32, y = 11.12 to 1,451.74  21, y = 10.71 to 803.50
===  =========  ======  ==========  ==========  =======  ========  =========================  =======================

The pins also hold the shorter TopMetal1 shapes below, off the strap pitch, in
the gaps between neighbouring SRAMs.

===  =========  ========================================
Net  Layer      Box (um)
===  =========  ========================================
VSS  TopMetal1  (624.56, 403.83) to (628.16, 548.73)
VSS  TopMetal1  (624.56, 10.71) to (628.16, 148.05)
VSS  TopMetal1  (1,269.80, 388.71) to (1,273.40, 548.73)
===  =========  ========================================

.. generated supply: end

5.2 Chip grid and IR drop
-------------------------

The chip feeds the block from its TopMetal2 grid. The block's static drop was
analysed by sign-off with the feed listed below and with the activity of the
testbench's workload run, at the typical corner (1.20 V). VDD straps lay at
y = 37.5 um + k x 150 um and VSS straps at y = 112.5 um + k x 150 um from the
block's south edge, and each crossing was an ideal source at the supply
voltage. A run with the straps 300 um apart (VDD at 75 um + k x 300 um, VSS
at 225 um + k x 300 um) is listed too.

================================  ==============================================================
Item                              Assumed feed
================================  ==============================================================
TopMetal2 straps                  east to west across the block, one net a strap, each net's
                                  straps half a pitch from the other's
Pitch of each net                 150 um (the sign-off's feed) and 300 um (a scratch run)
Positions at 150 um               VDD at y = 37.5 um + k x 150 um, VSS at y = 112.5 um +
                                  k x 150 um, from the block's south edge
Positions at 300 um               VDD at y = 75 um + k x 300 um, VSS at y = 225 um + k x 300 um
TopVia2                           an array at every crossing of a TopMetal2 strap with a
                                  TopMetal1 strap of its own net
Feed points                       446 on VDD and 396 on VSS at 150 um; 223 on VDD and 204 on
                                  VSS at 300 um
Model of a feed point             an ideal source at the supply voltage, at the centre of the
                                  3.6 um TopMetal1 strap; the resistance of TopVia2 and of the
                                  chip's TopMetal2 is left out
================================  ==============================================================

The static drop of the block's own grid at each pitch is listed below, with
its share of the 1.20 V rail in brackets. The 150 um figures are those of the
sign-off of run r17. The 300 um figures come from a scratch run of the
sign-off's layout checks on the same layout, with the feed points at 300 um
from the flow's generator (run r17, scratch run).

======  ================  =================  =================  ========  ================
Pitch   Feed points       VDD drop           VSS drop           Power     Run
======  ================  =================  =================  ========  ================
150 um  446 VDD, 396 VSS  0.381 mV (0.032%)  0.380 mV (0.032%)  42.94 mW  r17, sign-off
300 um  223 VDD, 204 VSS  0.370 mV (0.031%)  0.726 mV (0.061%)  42.94 mW  r17, scratch run
======  ================  =================  =================  ========  ================

The worst point of each rail is listed below (run r17), in um from the
block's southwest corner.

======  ====  ==========================================  =====================  ================
Pitch   Rail  Instance                                    Cell                   Position (um)
======  ====  ==========================================  =====================  ================
150 um  VDD   ``_29365_``                                 ``sg13g2_inv_2``       (625.42, 385.11)
150 um  VSS   ``_35972_``                                 ``sg13g2_a22oi_1``     (981.60, 382.07)
300 um  VDD   ``_29365_``                                 ``sg13g2_inv_2``       (625.42, 385.11)
300 um  VSS   ``u_fft_engine.partial_imag_high_q[12]``    ``sg13g2_sdfrbpq_2``   (638.98, 140.21)
======  ====  ==========================================  =====================  ================

At 300 um the lowest VSS strap lies 225 um above the south edge, and the worst
VSS point lies 85 um below it, in the passage between the SRAMs ``u_bank_a0``
and ``u_bank_a1``. The worst VDD point is the same cell at both pitches: at
300 um a VDD strap runs 10 um below it (y = 375 um), at 150 um the nearest
runs 48 um below it (y = 337.5 um), so its drop is slightly lower at the wider
pitch. Only the strap positions listed above were run; straps at other
positions move the figures.

The chip's TopMetal2 straps, vias and bumps are not included. Their drop adds
to these figures, and the chip's IR budget must be shared between the levels:
of the specification's 2% of each rail (24 mV at 1.20 V), the block takes
0.381 mV on VDD and 0.380 mV on VSS at 150 um, and 0.370 mV and 0.726 mV at
300 um, which leaves at least 23.27 mV on each rail to the chip's grid, its
TopVia2 arrays, its bumps and its feed (run r17).

The flow's own analysis (``make ir``) uses the tool's default activity, at
which the block draws 145 mW, and reads 5.13 mV on VDD and 5.11 mV on VSS at
150 um and 5.45 mV on both rails at 300 um on the same layout (run r17,
scratch runs): 13 times the sign-off figures at 150 um, and 15 (VDD) and 7.5
(VSS) times them at 300 um. It bounds the drop in the logic, not at the SRAMs,
which draw more in the workload than at the default activity (run r12 gives
the causes of the difference).

5.3 TopMetal2
-------------

TopMetal2 and TopVia2 hold nothing of the block. ``make signoff`` checks the
GDS for shapes on either layer (``flow/check_no_topmetal2.py``, none found in
run r17), and the abstract has neither pins nor obstructions on TopMetal2. The
chip may route and strap freely on TopMetal2 over the block. Its TopMetal2
lines, straps and rings included, must keep the kit's rule TM2.bR: 5 um
between lines wider than 5 um that run side by side for over 50 um.


6. Fill
=======

The block carries no fill on any layer: no Activ, GatPoly or metal filler
shapes and no TopMetal2. Fill is left to the chip. The kit's density rules
judge the whole chip, so the chip's fill must bring each layer within them in
the block's area too. The global rules take the chip as one area, and the
window rules take every 800 x 800 um window of the chip, among them the
windows that lie over the block.

.. generated density: begin
.. Generated by flow/integration_tables.py from the density figures of run r17.
   Do not edit; rerun the script.

The GDS holds 0 filler shapes (datatype 22) and 0 no-fill shapes (datatype 23)
on any layer (run r17). The block's own density of each layer, as built, is
listed below from run r17. The box is the whole 2,046.24 x 1,462.86 um
rectangle, which the kit's density deck takes as the chip area of a layout
without a boundary layer, and the L-shaped outline leaves out the empty notch.
The windows are the 15 windows of 800 x 800 um of the deck's grid (a step of
400 um from the southwest corner, and a last row and column that end on the
box's edges). The windows clear of the notch are those that lie wholly over
the L-shaped outline. A dash marks a layer without a window rule.

=========  ======  ================  =============  ================================  ==============
Layer      Box     L-shaped outline  Lowest window  Lowest window clear of the notch  Highest window
=========  ======  ================  =============  ================================  ==============
Activ      26.13%  31.86%            5.51%          31.43%                            33.24%
GatPoly    18.00%  21.94%            -              -                                 -
Metal1     21.49%  26.20%            3.78%          24.68%                            28.52%
Metal2     13.47%  16.43%            0.88%          13.82%                            21.42%
Metal3     15.58%  19.00%            1.24%          15.81%                            23.91%
Metal4     14.99%  18.28%            0.34%          14.48%                            24.72%
Metal5     8.90%   10.85%            0.45%          8.43%                             14.55%
TopMetal1  15.14%  18.47%            -              -                                 -
TopMetal2  0.00%   0.00%             -              -                                 -
LBE        0.00%   0.00%             -              -                                 -
=========  ======  ================  =============  ================================  ==============

The kit's density rules are listed below with the block's figure that each
judges, from run r17: the box's density for a global rule, and the lowest or
highest window for a window rule, with that window's lower left corner in um
and the number of windows outside the limit. The last column says whether the
block meets the rule without fill.

=======  =========  =============  ============  ======  ==================  ===============  ================
Rule     Layer      Scope          Kit's limit   Block   Worst window        Windows outside  Met without fill
=======  =========  =============  ============  ======  ==================  ===============  ================
AFil.g   Activ      global         at least 35%  26.13%  -                   -                no
AFil.g1  Activ      global         at most 55%   26.13%  -                   -                yes
AFil.g2  Activ      800 um window  at least 25%  5.51%   (1,246.24, 662.86)  5 of 15          no
AFil.g3  Activ      800 um window  at most 65%   33.24%  (400.00, 400.00)    0 of 15          yes
GFil.g   GatPoly    global         at least 15%  18.00%  -                   -                yes
M1.j     Metal1     global         at least 35%  21.49%  -                   -                no
M1.k     Metal1     global         at most 60%   21.49%  -                   -                yes
M2.j     Metal2     global         at least 35%  13.47%  -                   -                no
M2.k     Metal2     global         at most 60%   13.47%  -                   -                yes
M3.j     Metal3     global         at least 35%  15.58%  -                   -                no
M3.k     Metal3     global         at most 60%   15.58%  -                   -                yes
M4.j     Metal4     global         at least 35%  14.99%  -                   -                no
M4.k     Metal4     global         at most 60%   14.99%  -                   -                yes
M5.j     Metal5     global         at least 35%  8.90%   -                   -                no
M5.k     Metal5     global         at most 60%   8.90%   -                   -                yes
M1Fil.h  Metal1     800 um window  at least 25%  3.78%   (1,246.24, 662.86)  7 of 15          no
M1Fil.k  Metal1     800 um window  at most 75%   28.52%  (0.00, 662.86)      0 of 15          yes
M2Fil.h  Metal2     800 um window  at least 25%  0.88%   (1,246.24, 662.86)  15 of 15         no
M2Fil.k  Metal2     800 um window  at most 75%   21.42%  (0.00, 662.86)      0 of 15          yes
M3Fil.h  Metal3     800 um window  at least 25%  1.24%   (1,246.24, 662.86)  15 of 15         no
M3Fil.k  Metal3     800 um window  at most 75%   23.91%  (0.00, 662.86)      0 of 15          yes
M4Fil.h  Metal4     800 um window  at least 25%  0.34%   (1,246.24, 662.86)  15 of 15         no
M4Fil.k  Metal4     800 um window  at most 75%   24.72%  (0.00, 662.86)      0 of 15          yes
M5Fil.h  Metal5     800 um window  at least 25%  0.45%   (1,246.24, 662.86)  15 of 15         no
M5Fil.k  Metal5     800 um window  at most 75%   14.55%  (400.00, 0.00)      0 of 15          yes
TM1.c    TopMetal1  global         at least 25%  15.14%  -                   -                no
TM1.d    TopMetal1  global         at most 70%   15.14%  -                   -                yes
TM2.c    TopMetal2  global         at least 25%  0.00%   -                   -                no
TM2.d    TopMetal2  global         at most 70%   0.00%   -                   -                yes
LBE.i    LBE        global         at most 20%   0.00%   -                   -                yes
=======  =========  =============  ============  ======  ==================  ===============  ================

.. generated density: end

6.1 What the chip's fill must meet
----------------------------------

The chip's fill must meet the limits below in the block's area, with the
kit's rule names. A global limit holds for the chip as a whole, and a window
limit for every 800 x 800 um window of the chip, stepped by 400 um, so for
every window that covers part of the block.

==================  ==================  ===================  =======================================
Layer               Global, whole chip  Any 800 um window    Rules
==================  ==================  ===================  =======================================
Activ               35% to 55%          25% to 65%           AFil.g, AFil.g1, AFil.g2, AFil.g3
GatPoly             at least 15%        none                 GFil.g
Metal1              35% to 60%          25% to 75%           M1.j, M1.k, M1Fil.h, M1Fil.k
Metal2 to Metal5    35% to 60%          25% to 75%           Mn.j, Mn.k, MnFil.h, MnFil.k, n = 2 to 5
TopMetal1           25% to 70%          none                 TM1.c, TM1.d
TopMetal2           25% to 70%          none                 TM2.c, TM2.d
LBE                 at most 20%         none                 LBE.i
==================  ==================  ===================  =======================================

As built, the block meets every upper limit and the lower limit of GatPoly,
and lies below every other lower limit (the generated table above, run r17).
Over the block the chip's fill must therefore add Activ and Metal1 to Metal5
until every window that covers the block reaches 25%, and together with the
rest of the chip bring Activ and Metal1 to Metal5 to 35% and TopMetal1 to 25%
over the whole chip. TopMetal2 comes wholly from the chip's grid and fill. The
windows that hold the notch are the emptiest, since the notch is left for the
front end. The kit's density deck, run on the same GDS, marks the same rules
with the same number of windows, and its slit rule Slt.i gave no marker on the
block (run r17). The block holds no fill and no no-fill marking, so the chip's
fill may go wherever the kit's fill rules allow it beside the block's shapes.
Whether the block's area can be filled to the lower limits of Metal2 to Metal5
beside its routing and over the SRAMs was not tried.


7. Clocks, Resets and Modes
===========================

7.1 Clocks
----------

The two clocks have no phase relation (Spectrum Engine Specification,
section 6). Their constraints are listed below.

==============  ==========  ===========  ===========  ===========  ===========  ====================
Clock           Function    Scan shift   Setup        Hold         Clock-path   Runs during
                period      period       uncertainty  uncertainty  slew limit
==============  ==========  ===========  ===========  ===========  ===========  ====================
``clk_dsp``     8.51 ns     40 ns        0.25 ns      0.05 ns      0.11 ns      either reset
``clk_fabric``  20 ns       40 ns        0.60 ns      0.05 ns      0.11 ns      either reset
==============  ==========  ===========  ===========  ===========  ===========  ====================

The constraints apply 5% on-chip variation to cell and net delays, early and
late. Each clock has its own tree inside the block, which the timing views
give as the clock tree path of its clock port. The late arrival at the
block's registers in the final layout of run r17 is listed below (flow
report ``6_final.clock.rpt``, slow corner).

==============  ===========  ==================  ==========
Clock           Mean         Range               Registers
==============  ===========  ==================  ==========
``clk_dsp``     1.345 ns     1.295 to 1.402 ns   3,497
``clk_fabric``  0.606 ns     0.594 to 0.629 ns   242
==============  ===========  ==================  ==========

The sign-off command of run r17 measures 1.333 ns of latency on ``clk_dsp``
and 0.130 ns of clock skew at the slow corner, within the specification's
skew budget of 150 ps. The nine SRAM clock pins are clocked 0.028 to
0.077 ns before the mean of ``clk_dsp`` (flow report, run r17). The port
budgets count from the sign-off's mean arrival at the registers, listed below
for each corner (run r17), so the chip's clock tree must allow for this
latency at the ports that it times against the block (section 8).

==========================  ==============  ==============
Corner                      ``clk_dsp``     ``clk_fabric``
==========================  ==============  ==============
slow, 1.08 V, 125 C         1.333 ns        0.595 ns
typical, 1.20 V, 25 C       0.841 ns        0.378 ns
fast, 1.32 V, -40 C         0.570 ns        0.259 ns
==========================  ==============  ==============

Every pin of both clock trees (the clock ports, buffers, clock gates and the
clock pins of registers and SRAMs) has a slew limit of 0.11 ns at every
corner and in both modes (Spectrum Engine Specification, section 6.1). The
constraints set it with ``set_max_transition -clock_path`` for each clock,
and the hand-off SDC files carry it. ``make signoff`` holds every tree pin
to it with the project's own check (``make check-clock-slew``), which reads
the slew at every pin of both trees at each corner and mode, in the open
timer that the sign-off times with, on the sign-off's extraction of that
corner. Its results on release 1.0's final layout as signed off again in
run r49 (``final.def`` sha256 38ce7aa5) are listed below (run r54); the
three modes give the same figures, and no pin is over the limit. The
check's earlier form, on the router's own extraction with its capacitance
scaled to maximum and minimum RC, read 0.089 ns at the slow corner on the
layout of run r17.

======  ==========  =====  =============  ==================================
Corner  Clock       Pins   Worst slew     At
======  ==========  =====  =============  ==================================
slow    clk_dsp     5,302  0.099 ns       ``clkbuf_7_54__f_clk_dsp/A``
slow    clk_fabric  369    0.076 ns       ``clkbuf_0__00453_/A``
typ     clk_dsp     5,302  0.073 ns       ``clkbuf_7_54__f_clk_dsp/A``
typ     clk_fabric  369    0.051 ns       ``clkbuf_0__00453_/A``
fast    clk_dsp     5,302  0.059 ns       ``clkbuf_7_54__f_clk_dsp/A``
fast    clk_fabric  369    0.035 ns       ``clkbuf_0__00453_/A``
======  ==========  =====  =============  ==================================

The clock ports are pins of the trees, so the chip must deliver both clocks
at the block's pins with a slew of 0.11 ns or less at every corner. The
sign-off's own clock check reads 52 ps at the register clock pins at the
typical corner (run r17).

Every crossing between the clocks is bounded inside the block by
``set_max_delay -ignore_clock_latency`` of one ``clk_dsp`` period (8.51 ns)
in each direction, with its hold check removed (Spectrum Engine
Specification, section 10). No crossing path reaches a port.

7.2 Resets
----------

Each clock domain has its own active-low reset port. The environment asserts
and releases it asynchronously, and it reaches its domain through a two-flop
reset synchronizer that samples the port as data (Spectrum Engine
Specification, section 7, and Spectrum Engine Interface, section 8.1). The
requirements on each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rst_dsp_n``
     - ``rst_fabric_n``
   * - Domain
     - ``clk_dsp``
     - ``clk_fabric``
   * - Minimum length
     - 4 ``clk_fabric`` cycles and at least 80 ns (102.1 ns with
       ``clk_fabric`` at 25.53 ns)
     - 4 ``clk_fabric`` cycles and at least 80 ns (102.1 ns with
       ``clk_fabric`` at 25.53 ns)
   * - Clocks running during the reset
     - both ``clk_dsp`` and ``clk_fabric``
     - both ``clk_dsp`` and ``clk_fabric``; at power-up ``clk_fabric`` alone
       when ``rst_dsp_n`` follows
   * - Internal reset asserts
     - on the second rising ``clk_dsp`` edge after the port falls
     - on the second rising ``clk_fabric`` edge after the port falls
   * - Internal reset ends
     - on the second rising ``clk_dsp`` edge after the port rises, the third
       when the port changes within an edge's setup or hold window
     - on the second rising ``clk_fabric`` edge after the port rises, the
       third when the port changes within an edge's setup or hold window
   * - Order at power-up
     - free; may also be asserted only after ``rst_fabric_n`` has been
       released (Spectrum Engine Interface, section 8.2)
     - free
   * - First reset after power-up
     - no further condition
     - must include a rising ``clk_fabric`` edge at which ``ahb_hready`` is
       high
   * - In ``test_mode``
     - synchronizer bypassed, the port drives the domain directly
     - synchronizer bypassed, the port drives the domain directly
   * - Timing of the port
     - bounded to one ``clk_dsp`` period (8.51 ns), no hold check
     - bounded to one ``clk_fabric`` period (20 ns), no hold check

This length covers the slower of the two synchronizer chains and the return to
zero of every handshake between the clocks (Spectrum Engine Specification,
section 7). After power-up both resets must be applied, in either order and
with any overlap. The ``clk_dsp`` reset may also begin only after the fabric
reset has ended, as where ``clk_dsp`` comes from a PLL that locks after
``clk_fabric`` runs. Until that reset the ``clk_dsp`` domain holds an
arbitrary state, and the fabric side keeps done, ``irq`` and SEGMENTS_DONE at
0 and drops any done event that it raises (Spectrum Engine Interface, section
8.2). Software must not start a run or access WINDOW or RESULT before both
resets have ended, so the chip must let it know when the ``clk_dsp`` reset has
been applied, for example through the PLL's lock status. Release 1.0 required
``rst_dsp_n`` to be asserted no later than ``rst_fabric_n`` was released, and
release 1.1 removes that rule (section 12). The only other power-up condition
stays: the first fabric reset must include a rising ``clk_fabric`` edge at
which ``ahb_hready`` is high, because the data-phase flag, which answers a
transfer caught by a reset with ERROR, has no reset of its own. What the host
sees after each order of release is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release
     - Seen at the host port (Spectrum Engine Interface, sections 8.2 to 8.6)
   * - ``rst_fabric_n`` first
     - The first address phase after the fabric reset ends is served. STATUS
       reads dsp in reset = 1 while the ``clk_dsp`` domain is still in reset,
       and WINDOW and RESULT accesses get ERROR.
   * - ``rst_fabric_n`` alone, ``rst_dsp_n`` asserted later
     - Until the ``clk_dsp`` reset ends, done, ``irq`` and SEGMENTS_DONE read
       0, busy and dsp in reset read 1 in the first cycles and are undefined
       after them, and software must not start a run or access WINDOW or
       RESULT. After it, as for both together.
   * - ``rst_dsp_n`` first
     - ``ahb_hreadyout`` stays low until the first ``clk_fabric`` edge after
       the fabric reset ends. The fabric side then reads STATUS busy 1 and
       dsp in reset 1, and shows the ``clk_dsp`` domain's state within 5
       ``clk_fabric`` cycles.
   * - Both together
     - STATUS reads 0 within 8 ``clk_fabric`` cycles after ``rst_fabric_n``
       rises and within 6 after ``rst_dsp_n`` rises, whichever comes later.
   * - ``rst_dsp_n`` alone, later
     - STATUS dsp in reset reads 0 within 6 ``clk_fabric`` cycles after the
       port rises. A read whose address phase lies in the cycle of the rise
       or the next one still sees dsp in reset = 1.

No port accepts a transfer while the logic behind it is in reset: ``iq_ready``
is low while the ``clk_dsp`` domain is in reset, and ``ahb_hreadyout`` is low
while the fabric domain is in reset and until the first ``clk_fabric`` edge
after its reset ends. STATUS busy reads 1 for the first five ``clk_fabric``
cycles after a fabric reset, so a start write there is ignored.

7.3 Modes
---------

The two modes are set by the static inputs below.

=========  ===========  =============  ==================  ===================================  ========================================
Mode       ``scan_en``  ``test_mode``  Clocks              Project's constraints                Hand-off constraints
=========  ===========  =============  ==================  ===================================  ========================================
func       0            0              8.51 ns and 20 ns   ``func.sdc`` with ``common.sdc``     ``spectrum_engine_func_<corner>.sdc``
shift      1            1              both 40 ns          ``shift.sdc`` with ``common.sdc``    ``spectrum_engine_shift_<corner>.sdc``
=========  ===========  =============  ==================  ===================================  ========================================

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
path from them is timed. The chip must hold them at 0 in operation and change
them only between modes, never during a transfer or a run.


8. Port Timing Budgets
======================

8.1 Budgets as timed
--------------------

The block was timed with the budgets below, from the constraints of both
modes and the sign-off configuration, in run r17. An input delay is the time
after the clock edge at which the environment drives the input, and an output
delay is the time that the environment needs before the next edge (maximum)
or after the edge (minimum). Both count from the mean clock arrival at the
block's registers (section 7.1). The hand-off SDC files give the same budgets
as numbers against the clock's arrival at the reference register of their
corner (section 1.1).

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 16 16 18

   * - Ports
     - Clock
     - Mode
     - Input delay, min to max
     - Output delay, min to max
     - Bound
   * - ``iq_valid``, ``iq_data[63:0]``
     - clk_dsp
     - func
     - 0 to 3.4 ns
     -
     -
   * - ``iq_ready``
     - clk_dsp
     - func
     -
     - 0 to 3.4 ns
     -
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``, ``ahb_haddr[15:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``
     - clk_fabric
     - func
     - 0 to 10 ns
     -
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - clk_fabric
     - func
     -
     - 0 to 10 ns
     -
   * - ``irq``
     - clk_fabric
     - func
     -
     - 0 to 9 ns
     -
   * - ``rst_dsp_n``
     - clk_dsp
     - both
     - 0 ns
     -
     - 8.51 ns (func), 40 ns (shift), no hold check
   * - ``rst_fabric_n``
     - clk_fabric
     - both
     - 0 ns
     -
     - 20 ns (func), 40 ns (shift), no hold check
   * - ``scan_out[6:0]``
     - clk_dsp
     - func
     -
     - 0 to 3.4 ns
     -
   * - ``scan_out[7]``
     - clk_fabric
     - func
     -
     - 0 to 3.4 ns
     -
   * - ``scan_in[6:0]`` and ``scan_out[6:0]``
     - clk_dsp
     - shift
     - 0 to 10 ns
     - 0 to 10 ns
     -
   * - ``scan_in[7]`` and ``scan_out[7]``
     - clk_fabric
     - shift
     - 0 to 10 ns
     - 0 to 10 ns
     -
   * - ``scan_en``, ``test_mode``
     - none
     - both
     - held by case analysis
     -
     -
   * - ``scan_in[7:0]``
     - none
     - func
     - held at 0 by case analysis
     -
     -

The constraints drive every input through ``sg13g2_buf_4`` (pin X) and load
every output with 10 fF, in both modes. The sign-off configuration gives every
port the same driver and load, and 0 to 3.4 ns as the budget of any port that
the constraints leave without one. The constraints limit transition to 1.0 ns,
and to 0.11 ns on the clock paths (section 7.1), and fanout to 8. Every output
is driven from a register or one gate after registers, and no output depends
combinationally on an input (Spectrum Engine Interface, section 2).
``ahb_htrans[0]`` is not read, so the views hold no check on it. The reset
bounds are ``set_max_delay -ignore_clock_latency`` from the port, and their
hold checks are removed.

8.2 What the chip must meet
---------------------------

The chip must meet the budgets above at each port, at every corner, with the
clock edge taken at the mean arrival at the block's registers (1.333 ns after
``clk_dsp`` at its pin and 0.595 ns after ``clk_fabric`` at the slow corner
in run r17; section 7.1 gives each corner). The requirements at each kind of
port are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - The chip must
   * - Stream inputs ``iq_valid``, ``iq_data``
     - drive each input no later than 3.4 ns after the ``clk_dsp`` edge, and
       change it no earlier than that edge (min 0 ns), through a driver no
       weaker than ``sg13g2_buf_4``
   * - Stream output ``iq_ready``
     - capture it within 3.4 ns before the next ``clk_dsp`` edge, wire and
       setup of its register included, with a load of 10 fF or less at the
       pin, and meet its own hold with no delay from the block (min 0 ns)
   * - AHB inputs
     - drive each input no later than 10 ns after the ``clk_fabric`` edge and
       change it no earlier than that edge
   * - AHB outputs
     - capture each output within 10 ns before the next ``clk_fabric`` edge
       and meet its own hold with no delay from the block
   * - ``irq``
     - capture it within 9 ns before the next ``clk_fabric`` edge
   * - ``rst_dsp_n``, ``rst_fabric_n``
     - reach the block's synchronizer within one period of the port's clock
       (the block's own tree included), hold each reset for at least 4
       ``clk_fabric`` cycles and 80 ns with both clocks running, in either
       order at power-up, and let software know when the ``clk_dsp`` reset
       has been applied (section 7.2)
   * - ``scan_en``, ``test_mode``
     - hold both at 0 in operation and at 1 in shift, and change them only
       between modes
   * - ``scan_in``, ``scan_out`` in shift
     - drive ``scan_in`` within 10 ns after the chain's clock edge and
       capture ``scan_out`` within 10 ns before the next, at 40 ns
   * - ``clk_dsp``, ``clk_fabric``
     - run at the periods of section 7.1, with the setup uncertainty there
       (jitter and the chip's skew to the block) or less, and reach the
       block's pins with a slew of 0.11 ns or less at every corner

The timing views give the setup and hold requirement of each input against
its clock pin, and the clock-to-output of each output, with the block's clock
tree included. The chip times the block with them in the functional mode.
Scan shift is timed flat (section 1.1).


9. Scan
=======

Every flip-flop is a scan flip-flop on one of eight chains, stitched by
location after the first global placement. Chains 0 to 6 shift on
``clk_dsp`` and chain 7 on ``clk_fabric``, so no chain crosses between the
clocks (Spectrum Engine Specification, section 11). ``scan_in[k]`` enters
chain k and ``scan_out[k]`` leaves it, and the pins of each chain are given in
section 3.

.. generated scan: begin
.. Generated by flow/integration_tables.py from the final DEF of run r17.
   Do not edit; rerun the script.

The chains below are traced in the final DEF of run r17, from each scan input
through the scan data pin of every flip-flop to a scan output, across buffers,
delay cells and inverters. The chains hold 3,739 flip-flops, every scan
flip-flop of the block once, and every flip-flop of a chain is clocked from
the clock port named. An inverting link is one with an odd number of inverters
between two flip-flops (or a port and a flip-flop), and the last column gives
the polarity of the scan output against the bit shifted in.

=====  ==========  ==============  ===============  ==========  ===============  ===============
Chain  Clock       Input           Output           Flip-flops  Inverting links  Output polarity
=====  ==========  ==============  ===============  ==========  ===============  ===============
0      clk_dsp     ``scan_in[0]``  ``scan_out[0]``  499         0                same
1      clk_dsp     ``scan_in[1]``  ``scan_out[1]``  500         0                same
2      clk_dsp     ``scan_in[2]``  ``scan_out[2]``  499         0                same
3      clk_dsp     ``scan_in[3]``  ``scan_out[3]``  500         0                same
4      clk_dsp     ``scan_in[4]``  ``scan_out[4]``  499         0                same
5      clk_dsp     ``scan_in[5]``  ``scan_out[5]``  500         0                same
6      clk_dsp     ``scan_in[6]``  ``scan_out[6]``  500         0                same
7      clk_fabric  ``scan_in[7]``  ``scan_out[7]``  242         0                same
=====  ==========  ==============  ===============  ==========  ===============  ===============

.. generated scan: end

Some links pass through inverters, always an even number on one link, so
every scan output has the polarity of the bit shifted in; ``make scan-shift``
counts 28, 12, 4, 6, 12, 2, 0 and 0 inverters on chains 0 to 7 (run r17).
The scan operation is listed below.

========================  ==================================================================
Item                      Value
========================  ==================================================================
Shift                     ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 40 ns
                          (25 MHz)
Clock gates               open in shift, since their test enable is on ``scan_en``
Resets                    both reset synchronizers bypassed in ``test_mode``; each reset
                          port drives its domain directly and must stay high while
                          shifting
Shift cycles              as many as the longest chain has flip-flops (table above); all
                          chains shift together
Simulation                ``make scan-shift`` shifts through every chain of the final
                          netlist; ``make signoff`` ran it in run r17, each chain
                          delaying the bits by exactly its length
Capture and patterns      stuck-at patterns of every level with a capture mode in the
                          sign-off (section 17)
========================  ==================================================================


10. Checks
==========

The checks below were run on the final layout of the release run r17 and its
views.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - Result
     - Source
   * - Sign-off command, full run on ``final.def`` and ``final.gds``
     - SIGNOFF PASS, 30 checks, among them slack, clocks, corners, IR drop,
       DRC and LVS; 4 not applicable
     - run r17
   * - Sign-off slack, setup (func, slow) and hold (worst: shift, fast)
     - +0.928 ns and +0.099 ns
     - run r17
   * - Sign-off hold, functional mode, fast corner
     - +0.118 ns
     - run r17
   * - Sign-off power, workload run, typical corner
     - 42.94 mW, 19.29 mW of it in the SRAMs
     - run r17
   * - Flow's setup, slow corner, functional mode
     - +0.943 ns
     - run r17, ``6_final.summary.rpt``
   * - Flow's hold, fast corner, functional mode
     - +0.130 ns
     - run r17, ``6_final.summary.rpt``
   * - Router design rules, antenna rules
     - 0 violations, 0 nets
     - run r17, ``6_final.summary.rpt``
   * - Slew at every clock tree pin against 0.11 ns, each corner and mode
     - 0 over; worst 0.099 ns (slow, ``clk_dsp``), on the sign-off's extraction
     - run r54, ``check_clock_slew.py``, on the layout of run r49
   * - Static IR drop at 150 um, VDD and VSS (sign-off)
     - 0.381 mV and 0.380 mV
     - run r17
   * - Static IR drop at 300 um, VDD and VSS (sign-off's layout checks)
     - 0.370 mV and 0.726 mV
     - run r17, scratch run
   * - No shape on TopMetal2 or TopVia2 in the GDS
     - none found
     - run r17, ``check_no_topmetal2.py``
   * - The kit's density rules on the GDS
     - not met without fill (section 6)
     - run r17
   * - Scan chains traced in the final DEF
     - 8 chains, 3,739 flip-flops, each once (section 9)
     - run r17, ``integration_tables.py``
   * - Scan shift through every chain of the final netlist
     - 8 chains, 1,012 shift cycles, each chain delays by its length
     - run r17, ``make scan-shift``
   * - Views read back (section 1.3)
     - every item passed; 179 signal pins in the abstract and in each
       timing view, 181 with VDD and VSS in the abstract
     - run r17, ``make views-readback``

The following has not been checked:

* Timing of the chip with the block in place, flat or with the views.
* The timing views against flat timing of the block at the chip's own
  boundary conditions. The sign-off does not judge a block's Liberty against
  its layout; the read-back compares the netlist, SPEF and SDC with the
  sign-off, and the Liberty only by its pins, arcs and corner order.
* Scan shift through the timing views, which model the functional mode only;
  shift is timed flat with the netlist, SPEF and shift SDC of each corner.
* A placement of the chip with the notch in use, and the chip's TopMetal2
  grid over the block.
* The static drop with the chip's TopMetal2 straps, TopVia2 arrays and bumps
  modelled, and at strap positions other than those of section 5.2.
* Current density in the block's grid, which neither IR analysis judges.
* The kit's density rules with the chip's fill (section 6), and the inside of
  the SRAM macros, which DRC and LVS take as black boxes.
* The kit's extra DRC rules, which the sign-off leaves out on a design of
  over 10,000 cells.


11. Generated Tables
====================

The tables of sections 2, 3, 4, 5.1, 6 and 9 between the markers
``.. generated NAME: begin`` and ``.. generated NAME: end`` are written by
``flow/integration_tables.py``. It reads the final DEF and the flow's settings,
and the density figures that ``flow/layer_density.py`` writes from the GDS
(the record of run r15 in runs/ gives both commands, and its section on the
release layout gives run r17). After a rebuild of the layout the tables are
brought up to date by the two commands below, with the run ids of the new
layout and the new density figures, and the notch's inner corner of the
outline table if the outline changes.

::

   $PYTHON_EXE flow/layer_density.py build/pnr/final.gds --top spectrum_engine \
       --notch 1227.84 805.14 \
       --rules $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json \
       --rules $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json \
       --json build/density/layer_density.json
   python3 flow/integration_tables.py --config flow/spectrum_engine/config.tcl \
       --def build/pnr/final.def --layout-run r17 \
       --density build/density/layer_density.json --density-run r17 \
       --doc doc/integration.rst

The script stops and leaves the document unchanged where a marker is missing,
a pin lies on no edge, a chain breaks or a figure is missing. With
``--check`` it only compares the document with the tables and exits 1 where
they differ.


12. Changes in Release 1.1
==========================

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
release 1.0 layout (Spectrum Engine Specification, section 12). The figures
of sections 1 to 11 come from the release 1.0 layout of run r17 and hold for
release 1.1 except where the table below says otherwise. The release 1.1
figures come from its release run r19.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.0
     - Release 1.1
   * - Reset order at power-up
     - ``rst_dsp_n`` asserted no later than ``rst_fabric_n`` is released
     - free; ``clk_dsp`` may be stopped during the power-up fabric reset;
       software starts no run before both resets have ended (section 7.2)
   * - STATUS after a fabric reset
     - busy 0, dsp in reset 1, settling within 5 cycles
     - busy 1 for 5 cycles and dsp in reset 1 for 2, then the ``clk_dsp``
       domain's state; a start write with its address phase in the first
       four cycles is ignored
   * - Done and ``irq``
     - set by any run completion that crosses
     - set only by a run that a start write started after the last fabric
       reset
   * - SEGMENTS_DONE after a fabric reset
     - follows the ``clk_dsp`` count within 5 cycles
     - 0 until a start write starts a run
   * - Outline, pins, supply pins, keep-outs
     - section 2 to 5
     - unchanged; the sign-off's frozen check finds no change of ports, pin
       shapes, outline or placement of the release 1.0 cells (run r19)
   * - Cells
     - 42,158 placed
     - 19 added, 7 removed and 1 resized in a region of about 144 x 165 um
       near the west edge (``runs/images/eco_region.png``), 42,170 placed
   * - Scan
     - chain 7 of 242 flip-flops
     - chain 7 of 244 flip-flops, the other chains unchanged
   * - Timing views
     - run r17
     - rewritten from the ECO layout (section 12.1)
   * - Netlist, GDS, SPEF
     - run r17
     - rewritten from the ECO layout
   * - Sign-off timing
     - setup +0.928 ns (func), hold +0.099 ns (shift, fast)
     - setup +0.928 ns (func), hold +0.100 ns (shift, fast)
   * - Power, workload
     - 42.94 mW
     - 42.94 mW

12.1 Views of release 1.1
-------------------------

``make views`` writes the views of the release 1.1 layout into
``build/views/``, with the file names of section 1.1. ``make views
VIEWS_BUILD=build/pnr VIEWS_DIR=build/views_1_0`` still writes those of
release 1.0. The views of release 1.1 were read back as in section 1.3,
and every item passed (run r19). Against those of release 1.0, the LEF has
the same size and the same 181 pins, shape for shape, and differs only in
its obstructions. The Liberty views have the same pins and arcs. The
``clk_fabric`` arcs move by up to 19.5 ps in clock to output and 15 ps in
setup and hold at the slow corner, since two leaf nets of the ``clk_fabric``
tree gained a sink, and the ``clk_dsp`` arcs by less than 1 ps. The chip's
timing must therefore be rerun with the release 1.1 views.


13. The Fast Grade (Release 1.2)
================================

Release 1.2 adds a second implementation of the release 1.1 RTL with
``clk_dsp`` at 7.50 ns (133.3 MHz), the fast grade (Spectrum Engine
Specification, section 13). It has its own synthesis, placement, clock tree
and routing in the same outline and with the same pins, so the chip can take
either grade into one floorplan. The 117.5 MHz grade of release 1.1 stays as
it is. Release 1.2.1 balances the fast grade's register clock arrivals
within the skew budget, which changes its layout but not its outline, pins
or RTL. The figures of the fast grade come from the release run r31 from a
clean checkout of release 1.2.1, equal to those of r30 in the working
build; release 1.2's layout was signed off in r25.

13.1 What the chip takes for each grade
---------------------------------------

The views that the chip owner takes for each grade are listed below. ``make
views`` writes those of release 1.1 into ``build/views/`` and those of the
fast grade into ``build/views_fast/``, with the file names of section 1.1;
``make fast-views`` writes the fast grade's alone.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - 117.5 MHz grade (release 1.1)
     - Fast grade (release 1.2)
   * - LEF
     - ``spectrum_engine.lef``
     - the same outline, 181 pins and 288 pin shapes as release 1.1
       (``make fast-lef-compare``); only the obstructions over the cells
       differ, so either LEF serves the chip's floorplan
   * - Liberty, per corner
     - release 1.1's
     - its own: ``clk_dsp`` period 7.50 ns, and arcs of its own layout
       (``iq_ready`` clock to output 1.85 ns against 2.04 ns at the slow
       corner, run r31; 1.80 ns in r25)
   * - SPEF, per RC corner
     - release 1.1's
     - its own
   * - SDC, per mode and corner
     - release 1.1's, ``clk_dsp`` at 8.51 ns
     - its own, ``clk_dsp`` at 7.50 ns and the crossings bounded to
       7.50 ns; port delays against its own clock arrivals
   * - Netlist and GDS
     - release 1.1's
     - its own

The fast grade's views were read back as in section 1.3, and every item
passed (runs r25 and r31). The chip's timing must use one grade's Liberty,
SPEF and SDC together. The
port budgets of section 8 are unchanged in nanoseconds: the stream ports
keep 3.4 ns of input and output delay at 7.50 ns, since the front end's
clock-to-output and flight time do not shrink with the block's period, so
the front end must meet them at the shorter period too. Supply pins, strap
pitch, keep-outs, scan chains (chain 7 of 244 flip-flops) and the reset
rules are those of release 1.1.

13.2 Differences in the figures
-------------------------------

The figures that differ between the grades are given below (sign-off
figures; run r19 for release 1.1, run r31 for the fast grade of release
1.2.1, equal to r30's, with r25's layout of release 1.2 for comparison).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.1 (r19)
     - Fast grade, release 1.2 (r25)
     - Fast grade, release 1.2.1 (r31)
   * - ``clk_dsp`` period
     - 8.51 ns
     - 7.50 ns
     - 7.50 ns
   * - Setup, functional mode, slow corner
     - +0.928 ns
     - +0.262 ns
     - +0.307 ns
   * - Hold, worst of both modes, fast corner
     - +0.100 ns
     - +0.109 ns
     - +0.098 ns
   * - ``clk_dsp`` latency at the registers, slow corner
     - 1.33 ns
     - 1.41 ns
     - 1.49 ns
   * - Register skew of ``clk_dsp``
     - 0.130 ns
     - 0.238 ns
     - 0.120 ns
   * - SRAM read clocks
     - balanced
     - ``u_overlap`` port A and ``u_window`` about 0.4 ns early,
       ``u_acc_auto`` and ``u_acc_cross`` about 0.3 ns early
     - as release 1.2
   * - Cells placed, cell area
     - 42,170, 599,884 um2
     - 42,286, 593,871 um2
     - 42,510, 598,075 um2
   * - Workload power
     - 42.94 mW at 117.5 MHz
     - 48.06 mW at 133.3 MHz
     - 49.43 mW at 133.3 MHz
   * - Static IR drop, worst rail, straps 150 um apart
     - 0.381 mV
     - 0.530 mV
     - 0.394 mV

The early SRAM read clocks lie inside the block. At the ports they show
only in the arcs of the Liberty views, which the chip's timing reads as
they are.


14. The Low-Power Level (Release 1.3)
=====================================

Release 1.3 adds a third implementation of the release 1.1 function at
117.5 MHz, the low-power level ``spectrum_engine_lp`` (Spectrum Engine
Specification, section 14). Its RTL is release 1.1's with clock gates on
the data registers of the accumulator, the separation unit, the window
unit, the transform, the crossing's held fields and the host memory port.
The ports behave cycle for cycle as in release 1.1, and the level has the
same outline, pins, supply pins, keep-outs and port budgets, so the chip
can take it in place of release 1.1 without a change of floorplan. Its
figures come from the release run r38, which rebuilt the layout of r37 to
the same DEF.

14.1 What the chip owner sees change
------------------------------------

The changes are listed below. No pin, no port budget and no rule of
sections 2 to 9 changes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1
     - Low-power level
   * - Workload power, typical corner
     - 42.94 mW
     - 37.40 mW, 12.9% less; the SRAMs unchanged at 19.29 mW
   * - LEF
     - ``spectrum_engine.lef``
     - the same outline and pins (``make lp-lef-compare``); only the
       obstructions over the cells differ
   * - Liberty, SPEF, netlist, GDS
     - release 1.1's
     - its own (``make lp-views`` writes them into ``build/views_lp/``),
       read back in run r38 with every item passing
   * - SDC, per mode and corner
     - release 1.1's
     - the same constraints, with port delays against its own clock
       arrivals
   * - Clock gates
     - 47, 34 of them on the phase pipelines
     - 20 more in the RTL, 11 of them copied in layout for registers on
       both sides of an SRAM; every gate's test enable is ``scan_en``
   * - Scan
     - 8 chains, chain 7 of 244 flip-flops
     - 8 chains of 3,763 scan flip-flops, 22 more: the registers that
       form the new gates' enables join the ``clk_dsp`` chains (502 or 503
       each); chain 7 keeps its 244
   * - Static IR drop, straps 150 um apart
     - 0.381 mV
     - 0.334 mV (run r38)

The chip's timing must use the level's Liberty, SPEF and SDC together.
Static power analysis at the chip level needs the level's own activity:
the gates close the register groups of units that are idle in a segment,
so a vector-free estimate at a default activity reads far above the
workload's figure.


15. The Compact Derivative (Release 1.4)
========================================

Release 1.4 adds the compact derivative ``spectrum_engine_compact``
(Spectrum Engine Specification, section 15), the release 1.3 function for a
floorplan without the notch, with the front end to the north of the block
and the system bus to the west. It has the ports, the port budgets, the
supply and the clocks of the other levels, and an outline and pins of its
own. The figures come from run r41, whose layout the release run r42
rebuilt to the same DEF. Release 1.5 lays the level out again with the same
outline and pins (section 16); figures of that layout name run r46.

15.1 Outline
------------

The outline is a rectangle, given below. The block has no notch.

===========================================  =======================
Item                                         Value
===========================================  =======================
die (width x height)                         1,636.32 x 1,168.02 um
die area                                     1,911,254 um2
core                                         (10.08, 11.34) to (1,626.24, 1,156.68) um
utilization, final                           74.97% of the core
===========================================  =======================

15.2 Pins
---------

The signal pins lie on the north and west edges only, as below (final DEF
of run r41; positions are the pin centres, from the die's southwest
corner).

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``iq_data[31:0]``
     - north
     - Metal4
     - x = 657.60 to 806.40 um, 4.80 um pitch, bit 0 to the west
   * - ``clk_dsp``, ``rst_dsp_n``, ``iq_valid``, ``iq_ready``
     - north
     - Metal4
     - x = 811.20, 816.00, 820.80, 825.60 um
   * - ``iq_data[63:32]``
     - north
     - Metal4
     - x = 830.40 to 979.20 um, bit 32 to the west
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - west
     - Metal3
     - y = 249.48 to 259.56 um
   * - AHB, ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - west
     - Metal3
     - y = 383.04 to 692.16 um, 3.36 um pitch, outputs to the south
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``, ``test_mode``,
       ``scan_in[3:2]``, ``scan_out[3:2]``
     - west
     - Metal3
     - y = 698.88 to 722.40 um
   * - ``scan_in[6:4]``, ``scan_out[6:4]``
     - west
     - Metal3
     - y = 1,071.00 to 1,087.80 um

The supply pins are the TopMetal1 straps of section 5.1 over the
rectangle, 3.60 um wide at a pitch of 37.92 um. The chip's TopMetal2 straps
feed them as in section 5.2; with straps 150 um apart the static drop is
0.295 mV on VDD and 0.292 mV on VSS at 37.94 mW (release 1.5, run r46;
0.353 and 0.299 mV at 38.32 mW in release 1.4, run r41). TopMetal2 holds
nothing of the block.

15.3 Views
----------

``make compact-views`` writes the level's LEF, Liberty and SPEF per
corner, netlist, GDS and SDC per mode and corner into
``build/views_compact/``, and ``make compact-views-readback`` reads them
back in fresh sessions. ``make compact-lef-check`` holds the LEF to the
plan: its SIZE equals the outline above, every signal pin lies on its
planned edge and the supply pins on TopMetal1. The chip takes the level's
own views together; none of them is interchangeable with those of the L.
The workload power is 37.94 mW at the typical corner in release 1.5 (run
r46; 38.32 mW in release 1.4), 0.54 mW above the low-power level, with the
SRAMs unchanged.


16. Electromigration and Crosstalk (Release 1.5)
================================================

Release 1.5 checks every level's final layout for wire and via currents and
for coupling (Spectrum Engine Specification, section 16). The figures
below hold only while the chip keeps what they assume.

16.1 Feed points and straps
---------------------------

The currents of the block's grid were solved with the block fed only at
the crossings of the chip's TopMetal2 straps, 150 um apart, with the
block's TopMetal1 straps, at the positions of section 5.2 (the compact
derivative's own feed table, section 15.2), each crossing an ideal source
at the fast corner's 1.32 V. At those points the block's worst TopMetal1
piece carries 0.19 to 0.23 mA and its worst TopVia1 array 0.05 to 0.06 mA,
against limits of 54 mA and 4.2 mA; the Metal1 rails, at up to 0.14 of
their limit, carry the most of any grid item and do not depend on the
feed. The chip must therefore:

- feed every TopMetal1 strap of each net at least once per 150 um along
  it, with a TopVia2 array at each crossing that carries 0.25 mA at
  1.32 V (one TopVia2 carries 10 mA by the SG13G2 Process Specification,
  section 2.15);
- keep straps at a wider pitch, or fewer crossings, within what the
  block's own TopMetal1 carries: at a 300 um pitch each crossing takes
  about twice the current, still under a hundredth of the strap's limit,
  but this pitch was not analysed for currents;
- count the block's SRAM supply pins as fed by the block's own Metal5
  straps, whose Via4 arrays carry at most 0.01 of their limit.

The limits are those of the kit at 105 C for 11 years; the kit gives none
at the slow corner's 125 C. The cut layers are read per cut, as the
Process Specification states them. Read per square micron of cut, as the
LEF/DEF language defines a cut layer's figure, 305 to 415 single-cut vias
of clock nets on each level would be over, at up to 3.75 times (run r46;
specification, section 16.5); a chip flow that reads the LEF that way
will report them.

16.2 Coupling from the chip
---------------------------

The block's signals run on Metal2 to Metal5 and its straps on TopMetal1.
The chip's TopMetal2 wires over the block couple to the block's Metal5
wires through the gaps between the TopMetal1 straps. None of that coupling
is in the sign-off's extraction or in the crosstalk bounds. The bounds'
headroom on the layouts of release 1.5 (run r46) is what the chip's wiring
over the block may take:

- timing: the worst slack with each coupling counted twice at the slow
  corner and with none at the fast corner (section 16.3);
- quiet nets: the least difference between a net's noise margin and its
  bound 2 (section 16.3).

The safe course is to run only supply straps on TopMetal2 over the block,
or to route chip signals across it at right angles to the block's Metal5
(which runs east to west) and to time the top with the chip's own
extraction of the block's wires under them.

16.3 Figures
------------

The table gives each level's figures from the release run r46. Headroom is
what the chip's coupling may take before a bound fails; a negative figure
is an open miss (Spectrum Engine Release Notes, section 3.4).

==============================  ==========  ==========  ==========  ==========  ==========
Figure (run r46)                1.0         1.1 ECO     fast        low-power   compact
==============================  ==========  ==========  ==========  ==========  ==========
EM, worst ratio to the limit    0.120       0.120       0.138       0.125       0.110
fast-corner power (mW)          54.59       54.60       62.97       47.84       48.43
setup bound, func (ns)          +0.568      +0.568      +0.019      +0.173      +0.103
hold bound, worst mode (ns)     -0.013      -0.013      +0.084      +0.008      +0.053
least glitch headroom (V)       -0.048      -0.048      +0.036      +0.001      +0.001
==============================  ==========  ==========  ==========  ==========  ==========

On release 1.0 and the ECO layout the hold bound misses at ``u_bank_a0``'s
``A_DIN[17]``, 6 nets of the ``scan_en`` tree exceed their margins by up to
0.040 V and the synchronizer input ``u_dsp_crossing.segment_gray_q[23]``
by 0.048 V. These layouts stay as signed off in run r42; the three levels
built on now have no such miss.


17. Production Test (Release 1.6)
=================================

Every level has stuck-at patterns for its final netlist, made by the
project's own generator and simulated on that netlist (Spectrum Engine
Specification, section 17). This section gives the chip's test team what
it needs to apply them.

17.1 Test setup
---------------

Hold ``test_mode`` at 1 for the whole test; it bypasses both reset
synchronizers. Run both clocks at 40 ns (25 MHz). The test cycle and the
pins are listed below.

====================  ======================================================================
Item                  Value
====================  ======================================================================
Test cycle            40 ns; inputs change at 0 ns, outputs strobed at 28 ns, a pulsed
                      clock high from 30 to 35 ns
Load and unload       ``scan_en`` = 1, both resets 1, data inputs 0, both clocks pulse;
                      L cycles a load, L the longest chain (500 on the L-shaped levels
                      of release 1.0 to 1.2, 503 on the low-power level and the
                      compact derivative); shorter chains padded with 0 at scan-in
Capture               one cycle: ``scan_en`` = 0, ``scan_in`` = 0, data inputs as the
                      pattern gives, data outputs strobed, one pulse of the clock
                      that the pattern names, the other clock low
Reset pattern         one cycle in place of the capture: ``scan_en`` = 0, the named reset
                      port low from 0 to 20 ns, no clock
Chain test            pattern 0: a load of 0011 repeated, unloaded at once
Unknown bits          X in the expected data; never compared
Port budgets          inputs at most 10 ns after an edge, outputs valid 10 ns before the
                      next edge (shift and capture modes' constraints)
====================  ======================================================================

The capture and reset procedures, the waveforms and every pattern are in
the STIL file of the level's views (``test/spectrum_engine.stil``), the
chains with every flip-flop in order in ``test/spectrum_engine_chains.tsv``,
and the coverage by class and unit in ``test/spectrum_engine_coverage.txt``.
The top must connect ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``
to the tester, and hold ``test_mode`` at 0 in operation.

17.2 Patterns and coverage
--------------------------

The patterns of each level, from the release run r49, are given below.
Test time counts (N + 1) L + N - 1 cycles of 40 ns for N patterns, the
chain test included.

===============================  ===========  ===========  ===========  ===========  ===========
Figure (run r49)                 1.0          1.1 ECO      fast         low-power    compact
===============================  ===========  ===========  ===========  ===========  ===========
Patterns                         837          818          875          927          947
  ``clk_dsp`` captures           684          673          723          772          800
  ``clk_fabric`` captures        137          130          136          140          131
  reset patterns                 15           14           15           14           15
Test time at 25 MHz (ms)         16.8         16.4         17.6         18.7         19.1
Faults, uncollapsed              272,092      272,176      273,708      273,916      274,442
Test coverage, collapsed         95.99%       96.00%       96.01%       95.93%       96.04%
Test coverage, uncollapsed       93.98%       93.99%       94.24%       93.98%       93.87%
Fault coverage, collapsed        93.57%       93.57%       93.58%       93.49%       93.60%
===============================  ===========  ===========  ===========  ===========  ===========

Every pattern passed on the level's final netlist in simulation, from two
random start states (run r49).

17.3 What the patterns do not cover
-----------------------------------

- Faults whose only path to a flip-flop or an output goes through SRAM
  input pins (class SO, 3.6 to 3.8% of a level's faults) and faults that
  need an SRAM output at a known value (SC, 0.9 to 1.0%). Every SRAM output is unknown
  in a capture.
- Faults that act in shift and that the chain test does not show from an
  unknown start (AB, 1.1%), mostly scan-enable pins stuck at 0 on
  flip-flops whose own data the chain keeps unknown (1.1 to 1.2%). The
  netlist simulation detects some of them from its random start states.
- The synchronizer side of each reset bypass multiplexer, which
  ``test_mode`` = 1 blocks (class TM).
- Delay faults: the patterns are stuck-at patterns at 25 MHz, so no path is
  tested at the functional clock.
- The SRAMs' cells, decoders and sense amplifiers (section 17.4).

17.4 SRAMs in production
------------------------

No pattern tests an SRAM's array. From release 1.7 the low-power level and
the compact derivative have a memory built-in self-test that tests all
eight memories through the macros' BIST ports, started and read over the
AHB port at the functional clocks (Spectrum Engine Specification, section
18, and Spectrum Engine Interface, section 12). Release 1.0, the ECO
layout of release 1.1 and the fast grade stay as released, with the BIST
ports tied off in their wrappers. How each memory is tested on each level
is listed below.

=================================  =====================================  =====================================
SRAM                               Low-power level and compact            Release 1.0, ECO layout, fast grade
                                   derivative
=================================  =====================================  =====================================
``u_window`` (512x16)              memory test                            the host writes and reads every
                                                                          WINDOW entry over the AHB port while
                                                                          no run is in progress, so a march
                                                                          test of the whole array (for example
                                                                          March C-, 10 accesses a word, 5,120
                                                                          transfers) reaches every cell and the
                                                                          port's address and data paths
``u_acc_auto``, ``u_acc_cross``    memory test                            read over the AHB port as RESULT
(512x64)                                                                  words, written only by the
                                                                          accumulator in a run; a run with
                                                                          known samples (the bench's cases)
                                                                          writes data-dependent sums into every
                                                                          row, which the host reads back and
                                                                          compares, but no chosen pattern can
                                                                          be written
``u_bank_a0`` to ``u_bank_b1``     memory test, ``u_overlap`` through     no path from a port; written and read
(256x48), ``u_overlap`` (512x32)   port A and port B                      only by the transform and the overlap
                                                                          buffer in a run, so only the spectra
                                                                          of a run with known samples show a
                                                                          fault
=================================  =====================================  =====================================

The memory test of the two levels is given below.

==============  ===============================================================================
Item            Memory test, low-power level and compact derivative
==============  ===============================================================================
Algorithm       March C- with seven data backgrounds, all memories side by side, then port B of
                ``u_overlap`` in a second pass. The first failure of each memory is kept.
Setup           ``test_mode`` and ``scan_en`` at 0, ``clk_dsp`` at 8.51 ns, ``clk_fabric`` at
                20 ns, both resets applied
Procedure       Write 0x0000_0001 to TEST_CONTROL (0x3000) and read STATUS directly behind
                it, which must read busy 1. Poll STATUS until busy reads 0, and stop with a
                failure after 1 ms. TEST_STATUS (0x3004) reads 0x0000_0002 on a device that
                passes. On a failure, read TEST_RESULT 0 to 7 (0x3020 to 0x303C) into the
                datalog.
Run time        78,857 ``clk_dsp`` cycles, 0.671 ms; about 0.672 ms with the resets and
                transfers, plus the tester's polling interval
Afterwards      the window must be reloaded before a run
==============  ===============================================================================

The test time of a device of the two levels is that of the stuck-at
patterns of section 17.2 plus that of the memory test:

``T = ((N + 1) L + N - 1) x 40 ns + 0.671 ms``

With the release 1.7 patterns of the low-power level (run r53: 1,648
patterns, longest chain 547 flip-flops) this gives 36.1 + 0.67 = 36.8 ms,
against 18.7 + 0.67 = 19.4 ms with release 1.6's patterns (run r49). The
compact derivative has no release 1.7 layout and patterns yet (Spectrum
Engine Release Notes, section 3.11); with release 1.6's it gives 19.1 +
0.67 = 19.8 ms.

On release 1.0, the ECO layout and the fast grade, a memory test of the
four FFT banks and the overlap buffer, and of the accumulators with chosen
data, needs a built-in self-test or a test path that these levels do not
have, and it stays open (Spectrum Engine Release Notes, section 3.6).
