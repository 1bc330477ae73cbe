..
   ============================================================================
   r47_capture_mode.rst : capture mode timed on the release 1.5 layouts
   ============================================================================

==============================================
r47: Capture Mode on the Release 1.5 Layouts
==============================================

Run r47 times the new capture mode (Spectrum Engine Specification, section
17.6) on the five final layouts of the release run r46, unchanged, with the
sign-off command's timing groups (``--only corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, crossings``) and the
configurations and constraints of commit a30329b, each level's run about
3 minutes on 4 threads. It decides whether any level needs a fix for the
capture mode before release 1.6: none does, so every final DEF stays that
of r46.


1. First runs
=============

The first runs failed only the ``sdc`` check, on the capture mode's clocks:

.. code-block:: text

   fail period/capture: clk_dsp: 40 ns (at most 8.51, the design's target_ns, where no
        [[timing.clock]] gives its period_ns); clk_fabric: 40 ns (at most 20, ...)
   fail uncertainty/capture: clk_dsp: no [[timing.clock]] gives uncertainty_ns (the SDC has
        [hold, setup] = [0.05, 0.25]); clk_fabric: ...

The specification's limits give periods and uncertainties for the func and
shift modes only. Each level's configuration now gives the capture mode's
two clocks the shift mode's 40 ns and uncertainties, and the check passed
(30 of 30 items). The crossings check needed an entry of scheme ``other``
for each reset port in the capture mode, where ``test_mode`` takes the port
straight to the reset pins; it passed with them (11 of 11).

A review of the test protocol (design review rows 98 to 111) then moved the
stream inputs' budget in this mode to 10 ns and gave ``iq_ready`` and
``irq`` a 10 ns output budget, and these runs were repeated.


2. Capture mode figures
=======================

Worst slack in the capture mode at each corner, in ns (slow and maximum RC,
typical, fast and minimum RC). Paths between the clocks take the
functional crossing bound, so the worst setup is a crossing into the host
interface; no removal check applies, since the reset ports have no hold
relation to the clocks.

.. code-block:: text

   level    check          slow      typ      fast   worst path (setup at slow, hold at fast)
   base     setup         +6.614   +7.373   +7.787   u_dsp_crossing.read_data_q[24] to u_host_interface.hrdata_q[24]
   base     hold          +0.368   +0.219   +0.118   u_fft_engine.g_bank[2].enable_q to u_bank_b0 A_MEN
   base     recovery     +34.856  +36.816  +37.921   rst_dsp_n to u_overlap_buffer.write_count_q[3]
   eco      setup         +6.616   +7.374   +7.788   as release 1.0
   eco      hold          +0.368   +0.219   +0.118   as release 1.0
   fast     setup         +6.025   +6.556   +6.861   u_dsp_crossing.read_data_q[26] to u_host_interface.hrdata_q[26]
   fast     hold          +0.361   +0.206   +0.098   u_fft_engine.partial_imag_low_q[11] to partial_real_high_q[3] SCD
   lp       setup         +6.856   +7.508   +7.863   u_dsp_crossing.error_q to u_host_interface.hreadyout_q
   lp       hold          +0.326   +0.200   +0.107   u_fft_engine.g_bank[0].write_q to g_bank[0].address_q[0] SCD
   compact  setup         +6.811   +7.486   +7.846   u_dsp_crossing.error_q to u_host_interface.hreadyout_q
   compact  hold          +0.283   +0.180   +0.108   u_window_unit.entry_read_q to u_cordic_1 x_q[3]

Output setup is at least +27.47 ns and output hold +0.146 ns on every
level. The clocks, electrical, constrained and exceptions checks passed on
all five with the capture mode included, and so did the clock-path slew
check (0.089 ns worst at the slow corner on release 1.0 in the capture
mode, the same as in the functional mode).


3. Crosstalk bounds
===================

The crosstalk check (``flow/check_crosstalk.py``) with the capture mode
added passed on the fast grade, the low-power level and the compact
derivative. On release 1.0 and the ECO layout the capture mode's hold bound
is -0.0133 ns on the path of their functional and shift misses
(``u_fft_engine.butterfly_second_q[17]`` to ``u_bank_a0`` ``A_DIN[17]``),
now an open row of ``signoff/pending`` beside those. The layout stage of
crosstalk repairs keeps reading only the functional and shift constraints,
so the repaired levels' DEFs stay those of r45.


4. Scan enable
==============

The scan enable check (``make check-scan-enable``) timed ``scan_en`` to
every SCE pin, changing 10 ns after either clock's edge, on the same
layouts. Worst slack in ns:

.. code-block:: text

   level    SCE pins   setup slow  hold slow  setup fast  hold fast
   base     3,786      +25.280     +1.064     +28.096     +0.377
   eco      3,788      +25.275     +1.096     +28.094     +0.378
   fast     3,783      +24.105     +0.745     +27.514     +0.267
   lp       3,842      +24.564     +0.701     +27.699     +0.227
   compact  3,838      +24.478     +0.557     +27.698     +0.178

With ``scan_en`` changing 39.9 ns after the edge the check fails setup
(-4.620 ns at the slow corner) with exit status 1, as
``make check-scan-enable-bad-input`` requires. The minimum input delay of
0 ns counts from the clock's mean arrival at the registers, as every port
budget does; counted from the clock port, hold would read -0.203 ns on
release 1.0 and -1.070 ns on the compact derivative at the slow corner. The
test cycle changes ``scan_en`` 10 ns after the edge, so neither figure is a
failure of the test, but the margin rests on that convention.
