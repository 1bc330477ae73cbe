==============================
Spectrum Engine Specification
==============================

The spectrum engine (``spectrum_engine``) measures the frequency noise of two
delayed self-heterodyne laser channels. It takes both channels as complex
baseband on a 64-bit valid/ready stream, turns each sample into an
instantaneous frequency, and accumulates the two auto-spectra and the complex
cross-spectrum of 512-point segments taken at a 256-sample hop. The sums are
64 bits wide, enough for 2^24 segments in one run.

The block is one flat IHP SG13G2 design of about 32,000 standard cells and
eight SRAM macros. The data path runs on ``clk_dsp`` at 117.5 MHz (8.51 ns)
and sustains one segment per 3,400 cycles, which is 8.8 MS/s per channel. The
host interface runs on ``clk_fabric`` at 50 MHz, asynchronous to ``clk_dsp``.
The ports, registers and all behaviour seen at them are specified in the
Spectrum Engine Interface. The reference model in ``model/`` defines the
arithmetic of section 3 bit for bit, and the RTL matches it.


1. Design
=========

The units below are listed in data-flow order, followed by the control and
host units. Every unit is one module of the same name, and every SRAM, clock gate and synchronizer sits
behind a wrapper module.

=========================  ====================================================
Unit                       Function
=========================  ====================================================
``sample_input``           stream handshake, ``advance`` enable, run length
``cordic_vector`` (2)      I/Q to 16-bit phase, one iteration a stage
``phase_difference`` (2)   first difference of the phase, 16-bit frequency
``overlap_buffer``         512 x 32 two-port buffer of frequency pairs
``window_unit``            reads a segment, multiplies by the window, rounds
``fft_engine``             512-point complex radix-2 DIF, with twiddle table
``separation_unit``        X and Y spectra from bins k and 512 - k
``spectrum_accumulator``   64-bit read-modify-write of four sums a bin
``sequencer``              segment phases, segment count, run completion
``host_memory_port``       host accesses to window and result memories
``host_interface``         AHB-Lite slave and registers on ``clk_fabric``
``dsp_crossing``           ``clk_dsp`` side of the crossings
=========================  ====================================================

Every multiplier has registered inputs and outputs. Every SRAM output goes
straight into a register beside the macro, with no logic between, because the
access time at the slow corner leaves no room for it (section 10). From
release 1.7 the low-power level and the compact derivative place one
multiplexer there, the read bypass of section 18.8, and the memory test's
compare reads the same data over two cycles (section 18.6).


2. Interfaces
=============

The block has a sample stream against the acquisition front end, an AHB-Lite
slave port and an interrupt toward the system bus, and scan ports. Their
signals, timing and behaviour are given in the Spectrum Engine Interface. The
stream pins sit on the two inner edges of the floorplan's notch and the host
pins on the west edge (section 9.4).


3. Data Path
============

3.1 Sample input and the stall path
-----------------------------------

The stall path is the one path that must act within a single cycle. The
ready output and the advance enable are formed as

::

   iq_ready = run_q & ~full_q & ~hold_q
   advance  = iq_valid & iq_ready

from three registers and one gate, and the final layout meets the port
budgets of section 10 for them. Every
register of both phase pipelines is clocked through a clock gate enabled by
``advance``, one gate per stage and channel. A pipeline has
``D = CORDIC_ITERATIONS + 3`` stages (input register, pre-rotation, the
iterations and the difference register), so 34 gates share ``advance`` with
the design value ``CORDIC_ITERATIONS`` = 14.

The difference register's content is written to the overlap buffer in the
cycle in which the pipeline advances, once it holds a valid frequency sample.
``full_q`` and the buffer's write count take their next state from this
cycle's ``advance`` and the load's release pulse. The buffer therefore never
holds more than 512 unreleased samples, and no sample is overwritten before
the load has read it. ``advance`` thus reaches the clock gates, the buffer's
write enable, ``full_q`` and the write count in the cycle in which
``iq_valid`` arrives.

After a start the pipelines refill. Sample 0 of a run only seeds the previous
phase. A run of S segments needs 256 (S + 1) frequency samples, and the last
of them leaves the difference register when D further samples are accepted,
so a run accepts exactly ``256 (S + 1) + CORDIC_ITERATIONS + 4`` samples.
``run_q`` falls with the last of them.

3.2 CORDIC vectoring
--------------------

Each channel has its own unit. Input I and Q are signed 16-bit. The internal
x and y hold the value times 2^6 (six guard bits below the input LSB); x is
unsigned 23-bit and y is signed, with the widths of section 3.2.3. The angle z
is unsigned 23-bit and holds the phase times 2^7 (seven guard bits below the
phase LSB), so the full circle is 2^23 and angle arithmetic is modulo 2^23.
The input is first rotated into the right half-plane as follows.

==================  ==========  ==========  ==========
Input               x           y           z
==================  ==========  ==========  ==========
I >= 0              64 I        64 Q        0x000000
I < 0, Q >= 0       64 Q        -64 I       0x200000
I < 0, Q < 0        -64 Q       64 I        0x600000
==================  ==========  ==========  ==========

Iteration i = 0 to ``CORDIC_ITERATIONS`` - 1 is one pipeline stage::

   if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + ATAN[i]
   else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - ATAN[i]

``>>>`` is an arithmetic shift right, which rounds toward minus infinity. The
magnitude x is not used. The phase is the final z rounded half up to 16 bits::

   phase = ((z + 2^6) >> 7) mod 2^16

Adding 2^6 to the pre-rotation angle in place of the final z gives the same
phase bits, since the angle arithmetic is modular, so the rounding needs no
adder and no stage of its own.

The angle table holds ``ATAN[i] = atan(2^-i) x 2^23 / (2 pi)`` rounded half
up. No entry lies within 0.01 of a half, so the rounding is not sensitive to
the precision of the computation. The entries are given below.

=====  =========  =====  =========  =====  =========  =====  =========
i      ATAN[i]    i      ATAN[i]    i      ATAN[i]    i      ATAN[i]
=====  =========  =====  =========  =====  =========  =====  =========
0      1,048,576  4      83,335     8      5,215      12     326
1      619,011    5      41,708     9      2,608      13     163
2      327,068    6      20,859     10     1,304      14     81
3      166,025    7      10,430     11     652        15     41
=====  =========  =====  =========  =====  =========  =====  =========

The iteration count sets the phase resolution and the pipeline latency, and
moves the cell count more than any other choice, but does not change the
throughput. The arithmetic above serves any count from 12 to 16 with the
same widths and the same table. The count is the value within the accepted
range of 12 to 16 whose synthesized cell count comes nearest the estimate of
32,000 cells. The figure compared is the sign-off size check's count of all
synthesized cells, buffers and ties included. The design was first set to 16
iterations on the arithmetic with two guard bits (runs r01 and r03). With the
guard bits of this section, trial synthesis gives the counts below, and the
count is set to 14.

==========  ====  =============  ============
Iterations  Run   Cells          Distance to
                  (synthesized)  32,000
==========  ====  =============  ============
14          r06   32,565         +565
15          r07   33,118         +1,118
16          r08   33,635         +1,635
==========  ====  =============  ============

At 14 iterations the phase error bound is 1.84 LSB at full scale and 5.76 LSB
at -40 dBFS (section 3.2.2).

3.2.1 Phase error
~~~~~~~~~~~~~~~~~

The phase error is the difference between the phase and the exact angle
atan2(Q, I), in phase LSB (full circle = 2^16), taken modulo the full circle.
Let N be ``CORDIC_ITERATIONS``, r = sqrt(I^2 + Q^2) the input amplitude in
input LSB, a_i = atan(2^-i), and K_i the gain of the first i iterations, the
product of sqrt(1 + 2^-2k) for k = 0 to i - 1 (K_1 = 1.414, K_16 = 1.647).
The error is bounded by the sum of four terms.

* Angle term. In exact arithmetic the angle left after iteration 0 is at most
  a_0 = 45 degrees, and since a_(i-1) <= 2 a_i for every i, the angle left
  after iteration i is at most a_i. After N iterations it is at most
  A_N = a_(N-1) x 2^16 / (2 pi) LSB, which is 0.318 LSB at 16 iterations and
  doubles for each iteration less.
* Table term. Each entry is within 2^-8 LSB of its exact angle, and z adds N
  of them, so T_N is the sum of the N rounding errors of the table, at most
  N x 2^-8 LSB.
* x/y term. Each shifted operand is truncated by less than one unit (2^-6
  input LSB). The error bounds ex and ey of x and y start at 0 (iteration 0
  shifts nothing) and grow as ex' = ex + ey 2^-i + 1 and
  ey' = ey + ex 2^-i + 1, reaching ey = 15.1 units before iteration 15. An
  iteration can take the wrong direction only where the exact residual
  angle is within asin(ey / (64 K_i r)) of zero, and the bound of the angle
  left grows by at most that much. So
  B_N(r) = 2^16 / (2 pi) x max over i = 1 .. N - 1 of asin(ey_i / (64 K_i r))
  LSB, which grows as 1/r as the amplitude falls.
* Output rounding. The rounding of z to 16 bits adds at most 0.5 LSB.

The bound is therefore E_N(r) = 0.5 + A_N + T_N + B_N(r) LSB. It holds for
every input with r >= 1, including -32,768 components, since the
pre-rotation is exact and the registers cannot overflow (section 3.2.3).
The input (0, 0) has no angle. It gives phase 18,183 at 15 and 16
iterations, 18,182 at 14, 18,181 at 13 and 18,178 at 12: x and y stay 0, so
every iteration adds its table entry.

3.2.2 Guard bits
~~~~~~~~~~~~~~~~

The guard widths are the pair of least register cost for which the two
arithmetic terms together, the table term and the x/y term at full scale,
stay at or below a quarter of the angle term at the largest count, 16
iterations (0.0796 LSB). A guard bit of z costs one register bit a stage, a
guard bit of x and y two.
At 16 iterations the table term is 0.105, 0.057, 0.024 and 0.013 LSB with 5,
6, 7 and 8 guard bits of z, and the x/y term at full scale is 0.091, 0.046 and
0.023 LSB with 5, 6 and 7 guard bits of x and y. Seven bits of z and six of x
and y give 0.070 LSB. Six and six give 0.103 LSB, and six of z with seven of
x and y give 0.0797 LSB, just over the limit at a higher cost.

The guard widths do not follow the iteration count. The x/y term depends on
the amplitude and hardly on the count, so fewer guard bits at a lower count
would raise the error at small amplitudes, where the angle term no longer
dominates. One set of widths also keeps one table and one set of registers
for every count.

The bounds are given below at full scale (r = 32,767) and at -40 dBFS
(r = 327.67). The second amplitude stands for a beat note 40 dB below full
scale, as after a deep polarization fade of a delayed self-heterodyne
channel. There the rounding of I and Q to 16 bits alone moves the input's
angle by up to asin(0.5 sqrt(2) / 327.67) = 22.5 LSB, and the x/y term is
about a fifth of that (0.21 at most). Each bound holds for every amplitude at
or above its own, and is rounded up to two decimals; the terms are rounded to
three.

==========  =======  =======  ==========  ===========  ==========  ===========
Iterations  A_N      T_N      B_N, full   Bound, full  B_N, -40    Bound, -40
                              scale       scale        dBFS        dBFS
==========  =======  =======  ==========  ===========  ==========  ===========
12          5.093    0.018    0.034       5.65         3.355       8.97
13          2.547    0.018    0.037       3.11         3.658       6.73
14          1.273    0.018    0.040       1.84         3.961       5.76
15          0.637    0.022    0.043       1.21         4.264       5.43
16          0.318    0.024    0.046       0.89         4.566       5.41
==========  =======  =======  ==========  ===========  ==========  ===========

The reference model's tests hold the model to these bounds for every count
from 12 to 16, on the axes, the diagonals, inputs with -32,768 components,
small inputs and random inputs at both amplitudes.

The x/y term counts a truncation at every iteration from 1. Up to iteration 4,
however, the operands of iteration k are multiples of 2^(6 - k(k - 1)/2)
units, so the first truncation comes at iteration 4 (at iteration 3 with five
guard bits), and counted from there ey reaches only 11.1 units before
iteration 15, as the reference model's tests compute it. An input whose exact
residual angle stays outside asin(ey_i / (64 K_i r)) with these ey_i at every
iteration therefore takes the directions of exact arithmetic and gets the
phase of the same iterations on exact x and y. The tests check this at every
count on inputs near these windows after a run of one direction, where every
truncation moves y the same way, and check that five guard bits fail it.

3.2.3 Register widths
~~~~~~~~~~~~~~~~~~~~~

The input amplitude is at most r_max = 32,768 sqrt(2) = 46,340.95, and each
iteration scales the vector by its gain, so x is at most
64 x 46,340.95 x 1.64676 + 17 = 4,884,013 units (rounded up, with 17 units
of truncation error), below 2^23. x is never negative after the
pre-rotation, so it is unsigned 23-bit in every stage.

y entering iteration 0 is at most 2^21 in magnitude. Entering iteration
i >= 1, the residual angle is at most a_(i-1) plus the x/y term, so
``|y| <= 64 K_i r_max sin(a_(i-1)) + 2 ey_i``, where the second part covers the
truncation errors (at most 31 units). y entering iteration i is therefore
held as signed min(23, 25 - i) bits, from 23 bits at iterations 0 to 2 down
to 10 bits at iteration 15. The bounds, rounded up, and the widths are given
below. Each bound lies below 2^(w - 1) for its width w.

=====  ==========  ======  =====  ==========  ======
i      y bound     y bits  i      y bound     y bits
=====  ==========  ======  =====  ==========  ======
0      2,097,152   23      8      38,171      17
1      2,965,821   23      9      19,097      16
2      2,097,154   23      10     9,560       15
3      1,172,349   22      11     4,792       14
4      604,220     21      12     2,409       13
5      304,467     20      13     1,219       12
6      152,538     19      14     625         11
7      76,315      18      15     329         10
=====  ==========  ======  =====  ==========  ======

The reference model checks these ranges at every iteration in place of
wrapping. The low bits of x, y and z that are constant at a stage (the guard
bits before the shifts reach them, and the angle bits below the lowest set
bit of the entries added so far) need not be stored.

3.3 Phase difference
--------------------

The frequency sample is the modular first difference of the phase, taken as
signed 16-bit::

   freq[m] = (phase[m + 1] - phase[m]) mod 2^16

phase[0] belongs to the first sample accepted in a run. Its own difference is
discarded and it serves only as the previous phase, so freq[0] comes from the
first two accepted samples. The buffer word is ``{freq1, freq0}``, channel 1
in bits 31:16.

The phase takes odd and even values at every iteration count, and so does
the frequency sample. At 16 iterations every one of the 65,536 phase codes
occurs at full scale, so the frequency sample takes every value from -32,768
to +32,767. At fewer iterations z is one of fewer sums of the table, so phase
codes go missing below 16 iterations. Frequency values go missing only at 13
iterations (16 values) and 12 (8,724 values), since the differences of the
codes that remain still cover every value at 14 and 15. The counts over all
2^32 inputs are given below (record of run r06).

==========  ===========  ================
Iterations  Phase codes  Frequency values
==========  ===========  ================
16          65,536       65,536
15          51,524       65,536
14          25,827       65,536
13          12,955       65,520
12          6,503        56,812
==========  ===========  ================

3.4 Overlap buffer and load
---------------------------

Frequency pair m is written at buffer address m mod 512 through port B.
Segment n (n = 0 to S - 1) is freq[256 n] to freq[256 n + 511], and the load
reads its sample j at address (256 n + j) mod 512 through port A. Addresses
restart at 0 with every run. Each of a segment's first 256 samples is
released once the load has read it, because the next segment does not use
it. The writes therefore continue during a load.

3.5 Window
----------

Window entry w[j] is unsigned 16-bit (Q0.16) and multiplies sample j of every
segment. For each channel::

   p = f x w                   signed 32-bit
   v = (p + 2^7) >>> 8         signed 24-bit

The rounding is half up, and v cannot overflow 24 bits, since the product
lies between -32,768 x 65,535 and 32,767 x 65,535. The two channels form one
complex input ``z[j] = x[j] + j y[j]``, with x from channel 0 and y from
channel 1. The load reads one sample and one window entry a cycle, alternating
between j and j + 256, and feeds one stage-1 butterfly every two cycles.

3.6 FFT
-------

The FFT is a 512-point complex radix-2 decimation in frequency, natural order
in and bit-reversed order out, with one butterfly a cycle. Values are signed
24-bit per component, and a bank word is ``{imag[23:0], real[23:0]}``.

The twiddles come from a quarter-wave table of 129 entries::

   C[k] = round(32767 cos(2 pi k / 512)),  k = 0 .. 128

which begins 32767, 32765, 32757 and has C[64] = 23170 and C[128] = 0. No entry
lies at a rounding tie. The twiddle of exponent e (0 to 255) is
``W = (wr, wi) = (cos, -sin)`` of 2 pi e / 512, taken from the table as below.

==========  ===============  ===============
Exponent    wr               wi
==========  ===============  ===============
e <= 128    C[e]             -C[128 - e]
e > 128     -C[256 - e]      -C[e - 128]
==========  ===============  ===============

Stage s = 1 to 9 has ``span = 256 >> (s - 1)``. For every group base g (a
multiple of 2 span) and j = 0 to span - 1, the butterfly takes
``a = Z[g + j]``, ``b = Z[g + j + span]`` and ``e = j << (s - 1)``, and computes
per component::

   a' = (a + b + 1) >>> 1                         25-bit sum, fits 24 bits
   d  = a - b                                     signed 25-bit
   e == 0:  b' = sat24((d + 1) >>> 1)             exact unity
   e != 0:  br = (dr wr - di wi + 2^15) >>> 16
            bi = (dr wi + di wr + 2^15) >>> 16
            b' = sat24 of each

where sat24 clamps to -2^23 .. 2^23 - 1. The results are written back as
``Z[g + j] = a'`` and ``Z[g + j + span] = b'``. Each stage scales by one half
with round-half-up. The difference is kept at 25 bits, so the four butterfly
products are 25 x 16 in the model. b' saturates because a full-scale
difference rotated by 45 degrees exceeds the 24-bit range by a factor of
1.41. The exponent-0 twiddle is exact unity and saturates too, since a
difference of 2^24 - 1 rounds to 2^23. In the RTL the twiddle is held at 17
bits, so that exponent 0 is 2^15 exactly, and the product path then gives
sat24((d + 1) >>> 1) without a separate bypass, bit for bit as the model's
unity rule. Each complex product is formed from eight 25 x 9 partial
products, split by twiddle byte over two pipeline stages.
After stage 9, bin k lies at address bitrev9(k).

The twiddle is broadcast every cycle to all four butterfly multipliers, and
the window entry to both window multipliers. Each is registered once beside
its multipliers.

3.7 Separation
--------------

For k = 0 to 255, the separation unit reads ``Z = Z[k] = (zr, zi)`` and
``M = Z[(512 - k) mod 512] = (mr, mi)`` and forms, with 25-bit sums::

   Xr = R(zr + mr)    Xi = R(zi - mi)
   Yr = R(zi + mi)    Yi = R(mr - zr)
   R(s) = sat20((s + 16) >>> 5)

where sat20 clamps to -2^19 .. 2^19 - 1. X is the spectrum of channel 0 and Y
that of channel 1, each with signed 20-bit components. The Nyquist bin is
dropped.

3.8 Accumulation
----------------

The accumulator uses two 20 x 20 multiply-adds, each split into 20 x 10 and
20 x 11 halves over two pipeline stages, and spends 4 cycles a bin. It
adds, modulo 2^64, per bin k:

========  ============================  ========
Sum       Added                         Format
========  ============================  ========
Sxx       Xr Xr + Xi Xi                 unsigned
Syy       Yr Yr + Yi Yi                 unsigned
Re Sxy    Xr Yr + Xi Yi                 signed
Im Sxy    Xi Yr - Xr Yi                 signed
========  ============================  ========

The first segment of a run writes the sums without reading them, so no clear
pass is needed. The multiplier products take two pipeline stages, and the
64-bit add has a cycle of its own.

The sums never wrap within a legal run. One segment adds at most
2 x (2^19)^2 = 2^39 to an auto sum. It adds at most 2^38 in magnitude to a
cross sum, because X and Y come from the same two bins, so that
``Xr Yr + Xi Yi`` is close to ``(zr mi + mr zi) / 2^9`` and ``Xi Yr - Xr Yi``
to ``(zr^2 + zi^2 - mr^2 - mi^2) / 2^10``. Over 2^24 segments the auto sums
stay at or below 2^63, within the unsigned 64-bit range, and the cross sums
within plus or minus 2^62, within the signed range. The model test of the
extreme-input bounds checks both per-segment bounds.


4. Memories
===========

The eight SRAM macros are listed below. Every wrapper ties ``A_DLY`` and
``B_DLY`` to 1, the BIST inputs to 0 and the bit masks to all ones. In the
low-power level and the compact derivative of release 1.7 the memory test
drives the BIST inputs instead (section 18.5). Read data is valid in the
cycle after the access edge and is registered at once by the unit that
uses it.

=================  =================================  ================  =====================
Instance           Macro                              Wrapper           Use
=================  =================================  ================  =====================
``u_overlap``      RM_IHPSG13_2P_512x32_c2_bm_bist    sram_2p_512x32    overlap buffer
``u_window``       RM_IHPSG13_1P_512x16_c2_bm_bist    sram_1p_512x16    window table
``u_bank_a0``      RM_IHPSG13_1P_256x48_c2_bm_bist    sram_1p_256x48    FFT pair A, bank 0
``u_bank_a1``      RM_IHPSG13_1P_256x48_c2_bm_bist    sram_1p_256x48    FFT pair A, bank 1
``u_bank_b0``      RM_IHPSG13_1P_256x48_c2_bm_bist    sram_1p_256x48    FFT pair B, bank 0
``u_bank_b1``      RM_IHPSG13_1P_256x48_c2_bm_bist    sram_1p_256x48    FFT pair B, bank 1
``u_acc_auto``     RM_IHPSG13_1P_512x64_c2_bm_bist    sram_1p_512x64    Sxx, Syy
``u_acc_cross``    RM_IHPSG13_1P_512x64_c2_bm_bist    sram_1p_512x64    Re Sxy, Im Sxy
=================  =================================  ================  =====================

The macro inside each wrapper is named ``u_macro``. An FFT word at address a
(9 bits) lies in bank parity(a), the XOR of the nine bits, of its pair, at row
a[8:1]. The two operands of a butterfly differ in exactly one address bit, so
they lie in different banks, and each stage reads one pair and writes the
other at two words a cycle. ``u_acc_auto`` holds Sxx in rows 0 to 255 and Syy
in rows 256 to 511, and ``u_acc_cross`` holds Re Sxy and Im Sxy the same way,
row k or 256 + k for bin k.

The host reaches ``u_window``, ``u_acc_auto`` and ``u_acc_cross`` through
``host_memory_port`` only while no run is in progress. A host request carries
a 12-bit word address. Bit 11 selects RESULT, with the bin k in bits 10:3 and
the word of the Spectrum Engine Interface, section 5.7, in bits 2:0. With bit
11 clear, bits 8:0 give the WINDOW entry. A RESULT word selects the low or
high half of row k or 256 + k of the accumulator that holds its sum.


5. Segment Schedule and Throughput
==================================

The sequencer takes each segment through its states in turn: it waits for a
full buffer, loads the segment with stage 1, waits until the previous
spectrum has been read out of the pair that stage 2 writes, runs stages 2 to
9, and starts the separation and accumulation, which overlap the next
segment's load and stages. Every state change costs one cycle, and every
start and done pulse is a register. The phases and their memories are listed
below.

=====================  =============================  ==============================================
Phase                  Cycles                         Memories
=====================  =============================  ==============================================
load and stage 1       519, ``load_start`` to done    overlap port A, window, one FFT pair (write)
stages 2 to 9          8 (256 + L) = 2,088            both FFT pairs
separation read        1,022                          result pair (read)
accumulation           1,033, start to done           result pair (read), both accumulators
=====================  =============================  ==============================================

L is the butterfly latency, 5 cycles from a butterfly's issue to its write
request (bank address register, SRAM read, word register, sum and
difference, partial products); the plan assumed about 6. A stage issues one
butterfly a cycle, and the last write request starts the next stage's issue
or sets the done flag at the next edge, so a stage takes 255 + L + 1 =
256 + L = 261 cycles. The eight stages after the load leave the result in the
pair that the load wrote. The accumulation of segment n reads that pair
while the load of segment n + 1 writes the other, so the pair that a load
writes alternates from segment to segment.

Cycles are counted below in ``clk_dsp`` edges, for a source that holds
``iq_valid`` high with the hold bit clear. An event at edge t is a register
set by edge t, or a sample accepted at edge t, and edge 0 accepts sample 0
of the run. Nothing in a run waits for ``clk_fabric``, so the counts hold at
any clock ratio.

5.1 First segment
-----------------

The first segment waits only for its samples. The table below follows it
from sample 0 to the first release, the edge that accepts the first sample
after the buffer has stayed full between two loads (Spectrum Engine
Interface, section 3.6), at ``CORDIC_ITERATIONS`` = 14.

============================================================  ======  =====
Phase                                                         Cycles  Edge
============================================================  ======  =====
sample 0 accepted; it only seeds the previous phase                   0
sample 1 through the D = 17 stages; sample 18 writes freq[0]  18      18
freq[1] to freq[511]; the 512th write sets the full flag      511     529
WAIT_BUFFER to LOAD: ``load_start``                           1       530
first buffer and window read, first release                   1       531
reads 2 to 512, one a cycle                                   511     1,042
SRAM, sample register, window product, rounded value          4       1,046
last butterfly: sum and difference, partial products          2       1,048
``load_done``                                                 1       1,049
LOAD to WAIT_SEPARATION                                       1       1,050
``stages_start``: no spectrum is being read out               1       1,051
first issue of stage 2                                        1       1,052
stages 2 to 9, 8 (256 + L); ``stages_done``                   2,088   3,140
STAGES to WAIT_ACCUMULATOR                                    1       3,141
``accumulate_start``: the accumulator is idle                 1       3,142
``load_start`` of segment 1; the buffer is full since 1,043   1       3,143
first read and release of segment 1                           1       3,144
full flag cleared                                             1       3,145
``iq_ready`` high: a sample is accepted, the first release    1       3,146
============================================================  ======  =====

The first release thus falls at edge ``CORDIC_ITERATIONS`` + 3,132, which is
3,146 in this design. Only the first 18 cycles depend on the iteration count.

5.2 Steady state
----------------

From the second segment on, stage 2 waits for the separation unit, which
reads the previous spectrum out of the pair that stage 2 writes. The table
below counts from the edge A that sets ``accumulate_start`` for segment n
(A = 3,142 for segment 0).

==========================================================  ======  =========
Phase                                                       Cycles  Edge
==========================================================  ======  =========
``accumulate_start`` of segment n                                   A
separation starts reading; ``load_start`` of segment n + 1  1       A + 1
Z[k] and Z[512 - k] of bins 0 to 255, to the last read      1,022   A + 1,023
WAIT_SEPARATION to STAGES: ``stages_start``                 1       A + 1,024
first issue of stage 2                                      1       A + 1,025
stages 2 to 9, 8 (256 + L); ``stages_done``                 2,088   A + 3,113
STAGES to WAIT_ACCUMULATOR                                  1       A + 3,114
``accumulate_start`` of segment n + 1                       1       A + 3,115
==========================================================  ======  =========

The steady-state period is therefore exact::

   T = (4 x 256 - 2) + 8 (256 + L) + 5 = 1,022 + 2,088 + 5 = 3,115 cycles

where the 5 cycles are the handoffs of the table. Loads, releases (at
A + 4) and segment completions follow with the same period, from the first
segment on. The accumulator sets its done flag 1,033 cycles after its start,
so the n-th segment of a run completes at edge 4,175 + 3,115 (n - 1).

The critical path is thus the loop from one accumulation's start through the
separation's reads and the eight stages of the next segment to the next
accumulation's start. The load, the accumulation's tail and the samples run
beside it. The table below gives the edge at which each of them is ready,
the last edge at which it could be without moving the schedule, and the
difference.

=============================================  ===========  ===========  ======
Path                                           Ready        Needed       Slack
=============================================  ===========  ===========  ======
load of segment n + 1, ``load_done``           A + 520      A + 1,022    502
accumulation of segment n, busy falls          A + 1,034    A + 3,114    2,080
256 new samples, the full flag is set          A + 514      A + 3,115    2,601
=============================================  ===========  ===========  ======

No source makes the period shorter than 3,115 cycles. A source that pauses
moves the schedule only where it delivers the 256 new samples of a segment
later than their slack allows: 2,601 cycles in steady state, and 2,099 for
segment 1, since segment 0's stage 2 waits for no separation. The first
segment has no slack, so any pause before sample 529 is accepted moves every
later release. The stream can deliver a sample each cycle, so with a steady
source the input is never the limit.

The period of 3,115 cycles lies 8.4% under the 3,400 required. At 3,400
cycles a segment the block accepts 256 samples per 28.9 us, which is
8.8 MS/s per channel. The workload run of the testbench measures the period
as the mean time between segment completions after the second segment, from
SEGMENTS_DONE polls that resolve a few cycles: 3,113 cycles at 8.51 ns and
3,116 at 7.50 ns (run r31). The long count run gives 3,115.0 over 32,765
segments (run r13), and the bench checks every release of the stream on its
edge at both periods (run r27).


6. Clocks
=========

The two clocks are listed below. They have no phase relation.

==============  =========  ===========  ==================================
Clock           Function   Period       Scan shift
==============  =========  ===========  ==================================
``clk_dsp``     data path  8.51 ns      40 ns
``clk_fabric``  host       20 ns        40 ns
==============  =========  ===========  ==================================

Every register group with an enable is clocked through a clock gate
(``clock_gate``, wrapping sg13g2_slgcp_1 with its test enable on
``scan_en``), so the gates are transparent in scan shift. The largest group
of gates is the 34 on ``advance`` in the phase pipelines. ``clk_dsp`` enters
at the notch, near the inner corner, and ``clk_fabric`` on the west edge.
The fast grade of release 1.2 runs ``clk_dsp`` at 7.50 ns and clocks three
groups of SRAM read ports early on purpose, outside the skew budget below
(section 13).

6.1 Skew and slew of the clock trees
------------------------------------

Each clock tree has a skew budget of 150 ps between its registers, which
the tree builder gets as its bound. Every pin of both trees (ports, buffers,
clock gates and the clock pins of registers and SRAMs) has a slew limit of
0.11 ns at every corner and in both modes; the slow corner binds. The
constraints set it with ``set_max_transition -clock_path`` for each clock.

The limit follows from the clock slews at which the sinks are characterized
at the slow corner and from the skew budget. The ranges and the sensitivity
of each sink's delay to its clock slew are listed below (slow corner; cell
delays at 23.4 fF, SRAM access at 10 fF).

==========================  ===================  =============  ===========================
Sink                        Clock slew in the    Limit of the   Delay growth per ps of
                            tables               pin            clock slew
==========================  ===================  =============  ===========================
flip-flops (``sdfrbpq``,    18.6 to 2,507 ps     2.507 ns       0.56 (18.6 to 96.6 ps),
``sdfrbp``), clock to Q                                         0.44 (96.6 to 174 ps)
clock gate ``slgcp_1``,     18.6 to 2,507 ps     2.507 ns       0.45, 0.38
clock to gated clock
SRAMs, clock to read data   8 to 595.2 ps        0.5952 ns      0.36 to 0.37 (8 to 107 ps),
(all four macros)                                               0.17 to 0.27 (107 to 192 ps)
==========================  ===================  =============  ===========================

The tree builder balances the arrivals at the clock pins, which do not show
how a sink's own delay grows with its clock slew, so a spread of clock
slews between two registers acts as skew beyond the balanced arrivals. That
part may take a third of the skew budget, 50 ps. Between the sharpest
characterized edge (18.6 ps) and a slower one, the flip-flops' clock to Q
grows by 43.5 ps up to 96.6 ps and then by 0.44 ps per ps, so it reaches
50 ps at 96.6 + 6.5 / 0.44 = 111 ps: the limit is 0.11 ns. It lies inside
every table above and far below the SRAMs' own limit of 0.595 ns, and the
SRAMs and the clock gate are less sensitive than the flip-flops.

The trees meet the limit at the slow corner with maximum RC: the slowest
edge is 0.093 ns, at leaf buffer inputs of ``clk_dsp``, and 0.089 ns on
``clk_fabric`` (r10).

A tree's skew is the latest less the earliest arrival of its clock at the
clock pins of its flip-flops, on the final layout at the slow corner with
the sign-off's extraction at maximum RC, in each mode. The arrivals are the
tree's own, without the OCV derate, which scales every one of them alike,
and a register behind a clock gate or on a generated clock counts under the
master clock. The clock gates are not registers, since their clock pins lie
higher in the tree by design (section 13.4). The SRAM clock pins are not
counted either. The planned groups of the fast grade lie outside the budget
by design (section 13.2), and the other SRAM pins are reported beside the
registers. The skews on the final layouts of the release run r31 are given
below, equal in both modes. The fast grade's layout of release 1.2 (r25)
spread its ``clk_dsp`` registers over 0.238 ns and its ``clk_fabric``
registers over 0.039 ns. Release 1.2.1 balances them (section 13.2).

==============  ===========  ===========  ==========
Clock           Release 1.0  Release 1.1  Fast grade
==============  ===========  ===========  ==========
``clk_dsp``     0.130 ns     0.130 ns     0.120 ns
``clk_fabric``  0.029 ns     0.029 ns     0.036 ns
==============  ===========  ===========  ==========

In releases 1.0 and 1.1 the clock pin of ``u_window`` arrives 18 ps before
the earliest register, so the spread with the balanced SRAM pins is
0.148 ns.


7. Resets
=========

Each domain has its own active-low reset port, asserted asynchronously by the
environment. The port reaches its domain only through a two-flop reset
synchronizer (``reset_sync``) that samples it as data, so the internal reset
both asserts and ends on clock edges and every output changes only on a clock
edge. In ``test_mode`` the synchronizer is bypassed and the port drives the
domain directly. Both clocks must run during either reset, except that
``clk_dsp`` may be stopped during the power-up fabric reset when the
``clk_dsp`` reset follows it.

Each reset must last at least 4 ``clk_fabric`` cycles and at least 80 ns with
both clocks running. The length covers the slower of the two synchronizer
chains and every handshake that a reset must clear, and it is derived at the
slowest ``clk_fabric`` period used with ``test_mode`` = 0, 25.53 ns in the
memory test procedure (section 18.9), where 4 cycles are 102.1 ns. A
``clk_dsp`` reset keeps the dsp-alive flag low for at least its length less
one ``clk_dsp`` cycle, 93.6 ns, so the three fabric edges that its
synchronizer needs (76.6 ns) see it. A fabric reset holds the fabric requests
low for about its length less one ``clk_fabric`` cycle, 76.6 ns, long enough
for the ``clk_dsp`` side, which needs at most four of its cycles (34 ns), to
see them fall and drop its acknowledges. At 20 ns the same rule gives 80 ns,
and the flag is then low for 71.5 ns against 60 ns and the requests for 60 ns
against 34 ns. Registers that hold control state have a reset, and data
registers are qualified by them, so one edge of the internal reset empties
every pipeline.

A reset of the ``clk_dsp`` domain alone aborts a run, empties the pipelines
and the buffer, holds ``iq_ready`` low and leaves the SRAM contents
undefined. The fabric side sees the domain in reset through the dsp-alive
flag, refuses memory accesses and start writes, and withdraws any request
that is still open. Done, ``irq`` and SEGMENTS_DONE do not change while the
flag is low. The ``clk_dsp`` request edge detectors leave reset in the state
"request seen", so a request still high when the reset ends is not served.

A reset of the ``clk_fabric`` domain alone returns the registers to their
reset values and holds ``ahb_hreadyout`` low. A run in progress continues,
but the fabric side no longer takes its done event (section 8). A
data-phase flag without reset loads ``ahb_hsel & ahb_htrans[1]`` only in
cycles with ``ahb_hready`` high and holds otherwise, so a transfer that the
reset caught is still known when the reset ends and gets ERROR. The flag's
power-up value is undefined, so the first reset after power-up must contain
a cycle with ``ahb_hready`` high.

The two resets need no order at power-up. The ``clk_dsp`` reset can come
first, overlap the fabric reset, or begin only after the fabric reset has
ended, as it does where ``clk_dsp`` comes from a PLL that locks after
``clk_fabric`` runs. In the last case the ``clk_dsp`` domain runs from an
arbitrary state until its reset, and the fabric side keeps done, ``irq`` and
SEGMENTS_DONE at 0 because no start write has started a run (section 8). The
host waits for both resets before it starts a run. Release 1.0 required the
``clk_dsp`` reset to begin before the fabric reset ended, and release 1.1
removes that rule with the change of section 12.

No port accepts a transfer while the logic behind it is in reset. The exact
port behaviour, with its bounds in cycles, is given in the Spectrum Engine
Interface, section 8.


8. Clock Domain Crossings
=========================

The signals below cross between the clocks. Every other signal stays in one
domain.

========================  ==============  ==================================================
Signal                    Direction       Scheme
========================  ==============  ==================================================
hold                      fabric to dsp   two-flop synchronizer
start, segment count      fabric to dsp   four-phase request and acknowledge, count held
memory request            fabric to dsp   four-phase, address, write data and write held
read data, error flag     dsp to fabric   held while acknowledged
dsp alive                 dsp to fabric   two-flop synchronizer
busy                      dsp to fabric   three-flop synchronizer, fall delayed two cycles
run done                  dsp to fabric   four-phase event, two flops each way
segments done             dsp to fabric   25-bit Gray count, three-flop synchronizers
resets                    port to domain  reset synchronizer
========================  ==============  ==================================================

Each synchronizer is an instance of ``sync_cell``, and each reset
synchronizer an instance of ``reset_sync``. The fields that a handshake holds
(address, write data, write flag, the copy of the segment count, read data,
error flag) have no reset and load only while no request is high or when
their request or acknowledge rises, so they are stable whenever the other side
samples them. Only the requests, acknowledges and synchronizers are
reset, so a reset on one side never changes a field while the other side
samples it.

On the fabric side, busy reads 1 from the start write until the start
handshake is complete (acknowledge seen high and then low again) and the
delayed synchronized busy is low. The busy synchronizer resets to 1, so busy
also reads 1 after a fabric reset until the synchronizer and its two delay
stages have refilled with the ``clk_dsp`` domain's busy, five cycles in all.
A start is therefore taken only while no run is in progress, including a run
that began before a fabric reset. The busy and count synchronizers are one
stage longer than the dsp-alive flag, and the fall of busy is delayed two more
cycles, so a ``clk_dsp`` reset shows as "dsp in reset" before busy falls and
never looks like a finished run. Done, ``irq`` and SEGMENTS_DONE change only
while the synchronized dsp-alive flag is high. The ``clk_dsp`` side clears its
Gray count before it raises the start acknowledge, and SEGMENTS_DONE reads 0
from a start write until that acknowledge has returned low, so a read never
shows the previous run's count. The ``clk_dsp`` side serves a memory request
only while no run is in progress and answers it with the error flag otherwise.
A start request that arrives during a run is acknowledged without effect.
Release 1.7 adds the memory test to these rules (section 18.6).

The fabric side takes a done event only for a run that it started. A flag
``run_open_q`` is set by the start write that starts a run and cleared when
that run's done is taken or when the synchronized dsp-alive flag is low,
since a ``clk_dsp`` reset aborts the run. A done event while the flag is low
is acknowledged as usual, so the four-phase handshake returns to zero, and is
dropped. This covers a run that a fabric reset orphaned and a done event that
a ``clk_dsp`` domain raises before its first reset. Busy covers the whole run
and falls two cycles after the done event has crossed, so the next start
cannot be taken before the previous run's done event has been seen. A second
flag ``run_started_q``, set by the first start write that starts a run after
a fabric reset, lets SEGMENTS_DONE load the synchronized count, so it reads 0
until then whatever state the ``clk_dsp`` count holds.


9. Floorplan
============

9.1 Outline and area
--------------------

The front end sits by the ADC pads in the northeast corner, so the outline is
an L. Its bounding box has an aspect ratio of 1.4:1, and a notch of 40% of
the width by 45% of the height is cut from the northeast corner. The L covers
1 - 0.40 x 0.45 = 82% of the box.

The area is set by 54% utilization of cells and macros over the L-shaped
core. The estimate below gives the size. The macro areas come from the
macros' LEF.

===========================================  ===============
Item                                         Area
===========================================  ===============
standard cells, about 5,000 scan flip-flops  0.58 to 0.64 mm2
u_overlap, 685.5 x 219.8 um                  0.151 mm2
u_window, 236.8 x 191.3 um                   0.045 mm2
four FFT banks, 596.5 x 118.8 um each        0.283 mm2
two accumulators, 784.5 x 191.3 um each      0.300 mm2
total                                        1.36 to 1.42 mm2
L-shaped core at 54%                         2.52 to 2.63 mm2
===========================================  ===============

With ``0.82 x 1.4 H^2`` equal to the core area, H is 1,480 to 1,515 um and W
is 2,075 to 2,120 um. The box is therefore about 2,100 x 1,500 um, the notch
840 x 675 um, and the inner corner lies at (1,260, 825) from the southwest
corner of the die. The notch has no rows, and a placement and routing
blockage covers it on every layer.

The outline is fixed at RTL freeze from 54% utilization measured on the
synthesized design. The figures above are the estimate made before the
freeze.

9.1.1 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit de61968, with ``CORDIC_ITERATIONS`` = 16. From
then on an RTL change needs a reason from a report, a review or a failing
test, and its record in runs/. The flow's outline script measured the frozen
netlist (450,510 um2 of cells, 53,634 um2 more for the scan flip-flops and
779,564 um2 of macros) and set the outline below, on the site and row grid.
The standard-cell area came out below the estimate, so the block is smaller
than the estimate above.

The CORDIC arithmetic was changed after the freeze (six guard bits on x and
y, seven on z, section 3.2), after the review recorded in the Spectrum Engine
Design Review, and ``CORDIC_ITERATIONS`` was set to 14 by the trial syntheses
r06 to r08. Synthesis at 14 iterations gives 459,860 um2 of cells (run r06),
2.1% more than the previous arithmetic at 16 iterations on the same cell
library (450,320 um2, in the same record), and the outline below is kept.
The RTL is frozen again at commit 62386e3.

The frozen outline is given below.

===========================================  =======================
Item                                         Value
===========================================  =======================
box (width x height)                         2,046.24 x 1,462.86 um
aspect ratio                                 1.399
die area                                     2.993 mm2
notch (width x height)                       818.40 x 657.72 um
inner corner                                 (1,227.84, 805.14) um
core margins (x, y)                          10.08, 11.34 um
L-shaped core                                2.380 mm2
utilization of cells and macros              53.9%
===========================================  =======================

9.2 Macro placement
-------------------

The macros stand along the outer edges with their pin edge toward the logic.
The coordinates below are the lower-left corners of the estimate. MX faces
the pins north and R0 faces them south.

=================  ==============  ============  ==================
Instance           Place (um)      Orientation   Faces
=================  ==============  ============  ==================
``u_bank_a0``      (30, 30)        MX            butterfly channel
``u_bank_a1``      (667, 30)       MX            butterfly channel
``u_overlap``      (1,355, 30)     MX            window channel
``u_bank_b0``      (30, 430)       R0            butterfly channel
``u_bank_b1``      (667, 430)      R0            butterfly channel
``u_window``       (1,300, 430)    R0            window channel
``u_acc_cross``    (30, 900)       MX            spectrum channel
``u_acc_auto``     (30, 1,259)     R0            spectrum channel
=================  ==============  ============  ==================

All macros lie inside the L. The highest, ``u_acc_auto``, ends at y = 1,450,
and ``u_overlap`` ends at x = 2,041. ``u_window`` ends at y = 621, below the
notch.

The flow places the macros from the frozen outline as below (lower-left
corners in the final layout).

=================  ======================  ============
Instance           Place (um)              Orientation
=================  ======================  ============
``u_bank_a0``      (10.08, 11.34)          MX
``u_bank_a1``      (657.12, 11.34)         MX
``u_overlap``      (1,350.24, 11.34)       MX
``u_bank_b0``      (10.08, 415.80)         R0
``u_bank_b1``      (657.12, 415.80)        R0
``u_window``       (1,303.68, 415.80)      R0
``u_acc_cross``    (10.08, 895.86)         MX
``u_acc_auto``     (10.08, 1,258.74)       R0
=================  ======================  ============

In the final layout ``u_overlap`` ends at x = 2,035.7 and ``u_window`` at
y = 607.1.

9.3 Channels and logic placement
--------------------------------

The logic fills the channels between the macros in data-flow order. The
channel widths follow from the macro heights, as below for the final layout.

==================  ============================================  =========
Channel             Between                                       Width
==================  ============================================  =========
butterfly           bank rows A (top 130.1) and B (415.8)         285.7 um
window              ``u_overlap`` (top 231.1) and ``u_window``    184.7 um
spectrum            ``u_acc_cross`` (top 1,087.2) and             171.5 um
                    ``u_acc_auto`` (1,258.7)
==================  ============================================  =========

The plan put the phase pipelines within 500 um of the inner corner, with no
SRAM between them and their pins. The placer was left free there, and in the
final layout channel 0 lies west of the notch and channel 1 south of it,
within about 900 um of the corner, with the port budgets met. The window unit lies in the window channel between ``u_overlap`` and
``u_window``, which opens west into the butterfly channel. The twiddle table
and the four butterfly multipliers sit together in the middle of the
butterfly channel, and the two window multipliers beside the window table's
output register. The separation unit and the sequencer occupy the band
between bank row B and ``u_acc_cross``. The spectrum accumulator lies between
that band and the spectrum channel (about half of its cells in the channel).
The host interface lies at the west edge beside its pins.

``advance`` runs from the inner corner to the gates of both pipelines and to
the write enable of ``u_overlap`` at about (1,680, 250), which is
420 + 575 = 995 um, about 1,000 um of buffered route.

9.4 Pins
--------

The pins are placed as below in the final layout. The Spectrum Engine
Integration Notes give every pin's edge and layer.

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Pins
     - Edge
     - Count
   * - ``iq_valid``, ``clk_dsp``, ``rst_dsp_n``, ``iq_data[31:0]``
     - notch, horizontal, Metal4, 4.80 um pitch from the inner corner
     - 35
   * - ``iq_ready``, ``iq_data[63:32]``
     - notch, vertical, Metal3, 4.62 um pitch from the inner corner
     - 33
   * - AHB, ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - west, Metal3, y = 552 to 862 um
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, Metal3, three groups beside the chains' ends
     -

The west pins stand at a pitch of 3.36 um. Every stream pin lies within
175 um of the inner corner.

9.5 Routing and power
---------------------

Signals may use Metal1 to Metal5. The flow routes them on Metal2 to Metal5,
and Metal1 holds the cells' pins and the rails. The SRAMs block Metal1 to
Metal4, so only Metal5 crosses them. The power grid uses Metal1 rails along the rows,
TopMetal1 straps as the block's supply pins, and Metal5 straps over each
macro that join its Metal4 supply pins. TopMetal2 belongs to the chip and
holds nothing of the block. Static IR drop stays within 2% on each rail,
21.6 mV at the slow corner's 1.08 V and 24 mV at the typical 1.20 V, where
the drop is analysed. The chip feeds the block where its TopMetal2 grid
crosses the block's TopMetal1 straps.


10. Timing Budgets
==================

The slow corner is 1.08 V and 125 C, with 5% OCV, 250 ps setup uncertainty on
``clk_dsp`` and 600 ps on ``clk_fabric``, and 50 ps hold uncertainty on both.
A ``clk_dsp`` register-to-register path therefore has
(8.51 - 0.25) / 1.05 = 7.87 ns, about 7.8 ns, for clock-to-output, logic,
wire and setup. The clock trees keep within the skew budget of 150 ps and
the clock slew limit of 0.11 ns of section 6.1, which bounds the clock-to-Q
that a register adds to these paths. The port and crossing budgets below
bind the design. The fast grade of release 1.2 has its own budgets at
7.50 ns, derived in section 13.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Path
     - Budget
   * - ``iq_valid`` to clock gates, ``u_overlap`` write enable, ``full_q``
       and write count
     - 8.51 - 3.4 - 0.25 = 4.86 ns, less derate, the gate's setup at its own
       clock pin and the macro's setup
   * - ``iq_data`` to input registers
     - 4.86 ns, registers beside the pins
   * - ``iq_ready``
     - 4.86 ns to the pin, three registers and one gate
   * - SRAM output to register
     - 1.0 to 2.3 ns after access time, derate and setup, nothing between
   * - AHB inputs and outputs
     - 10 ns of 20 ns, outputs from registers
   * - ``irq``
     - 9 ns of 20 ns, from a register
   * - crossings
     - one ``clk_dsp`` period (8.51 ns), hold check removed

The 4.86 ns follow from the 3.4 ns that the front end takes of the 8.51 ns
cycle and the setup uncertainty. The ``advance`` route of about 1,000 um is
estimated at 1.2 ns, well inside this budget. The SRAM margin rests on the
slow-corner access times of the macros' Liberty, 5.3 to 6.6 ns at a clock
slew of 0.10 ns and 7.5 fF (section 13.2), so it is an estimate: 8.26 ns
less 1.05 times the access time and a register's setup of 0.34 ns.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk_dsp`` period in each direction, and its hold check is removed with
``set_false_path -hold``. The bound keeps the skew between the bits of a held
field or of the Gray count, and between a field and its request, below the
two destination cycles that pass before the synchronized request samples the
field. The hold check does not apply because each destination samples the
path only through a synchronizer or after one. The reset ports are bounded in
the same way by one period of their own clock.


11. Test and Sign-off
=====================

The sign-off level is ``spectrum_engine``, with the clocks named ``clk_dsp``
and ``clk_fabric`` in the SDC. The two modes are listed below.

=========  ===========  =============  ====================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ====================================
func       0            0              8.51 ns and 20 ns
shift      1            1              both 40 ns
=========  ===========  =============  ====================================

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6 are
clocked by ``clk_dsp`` and chain 7 by ``clk_fabric``, so no chain crosses
between the clocks. The chains are stitched by location after the first
global placement, and ``scan_out`` is tied low in the RTL until then.

The self-checking testbench is written from this specification and the
Spectrum Engine Interface, and compares the sums bit for bit with the
reference model. Its runs are listed below. The sign-off list runs the first
six in eleven entries, with their seeds and start states; long_count is
selected only by its own plusarg and is not in that list.

=============  ================================================================
Run            Content
=============  ================================================================
workload       six segments, tones and noise, realistic window, ``iq_valid``
               always high, prints ``FIGURE segment_cycles N``
stalls         twelve segments with random front-end stalls and hold pulses
host           register access, errors, start and poll, results, the
               SEGMENT_COUNT written during a run used by the next start
resets         each reset alone and both together, in mid-traffic, at the
               minimum length, accesses in the first cycles after each reset
handshakes     each reset alone and both together cut into every
               ``clk_fabric`` and ``clk_dsp`` cycle of a WINDOW write, a
               RESULT read and a start handshake
limits         full-scale alternating input on channel 0 with a flat window
               of 0xFFFF, driving butterfly and separation saturation
long_count     one run of 2^15 + 1 segments, about 10^8 ``clk_dsp`` cycles,
               which takes bit 15 of the Gray-coded segment count across
=============  ================================================================

The sign-off command turns the printed figure into ``bench_segment_cycles``,
with a goal of at most 3,400. The test inputs and expected sums are written
by the model into ``tests/cases/``.

Three entries of the sign-off list start from the simulator's random
two-state state (``+verilator+rand+reset+2``) rather than from zeros, each
with another order of the power-up resets (``+power_order``): host seed 2
with the ``clk_dsp`` reset alone first and the fabric reset alone 20 us later,
resets seed 3 with the fabric reset first and the ``clk_dsp`` reset
overlapping it, handshakes seed 2 with both together.

The table below traces each test that the customer requirements name to the
run that performs it and its result in run r13. The bench names its
procedures in ``tb/spectrum_engine_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Required test
     - Run and procedure
     - Result (r13)
   * - each reset alone in mid-traffic
     - resets: ``fabric_reset_mid_run`` (40 register and memory transfers
       through a fabric reset while a run streams, run ends bit-exact) and
       ``dsp_reset_mid_run`` (64 STATUS, SEGMENTS_DONE and WINDOW reads
       through a ``clk_dsp`` reset that aborts a run, then a new run)
     - pass, seeds 1 to 3
   * - an access in the first cycle after each reset ends
     - resets: ``fabric_reset_edges`` (SEGMENT_COUNT, STATUS, WINDOW read
       and CONTROL write; a hit in the first cycle is required),
       ``fabric_reset_start_writes`` (start writes in each of the first six
       cycles after fabric resets during a run), ``dsp_reset_edges`` (STATUS,
       WINDOW read and start write in the first cycle after ``rst_dsp_n``
       rises) and ``dsp_reset_first_served`` (the first start write served
       as dsp in reset falls); ``iq_ready`` is checked in every ``clk_dsp``
       cycle
     - pass, seeds 1 to 3
   * - the resets at their minimum length, alone and together
     - every reset in resets and handshakes lasts 80 ns (4 ``clk_fabric``
       cycles), the power-up of those runs included; one longer reset of each
       domain follows in resets
     - pass
   * - from a random start state
     - host seed 2, resets seed 3 and handshakes seed 2, from random
       two-state starts with the three power-up orders above
     - pass; the fabric reset alone first and the ``clk_dsp`` reset only
       after it (``+power_order=fabric_alone``, outside the Spectrum Engine
       Interface, section 8.1) fails from some starts with done set
   * - in each cycle of a transfer between the clocks
     - handshakes: ``sweep_series`` places the reset port's fall by the
       clock edges so that the internal reset asserts in each of the 16
       ``clk_fabric`` and 37 ``clk_dsp`` cycles from the address phase
       through the return to zero, counts the cycles that its reset models
       see and fails on any one missed; a fabric reset alone, a ``clk_dsp``
       reset alone and both, for each of the three handshakes
     - pass, seeds 1 and 2, 32 to 52 resets per series
   * - the sustained run of twelve segments with random stalls, bit-exact
     - stalls: 12 segments, ``iq_valid`` in random phases of 3% to 100%,
       six hold pulses, all 2,048 result words compared
     - pass, seeds 1 and 2
   * - the throughput figure
     - workload: mean segment period after the second segment, as
       ``bench_segment_cycles``; long_count: the same over 32,765 segments
     - 3,113 cycles; 3,115.0 cycles over the long run (limit 3,400)
   * - the schedule at the stream port
     - every run whose source holds ``iq_valid`` high: each release of the
       full buffer on its cycle of the Spectrum Engine Interface, section
       3.6; the release 1.1 bench also bounds the samples accepted in runs
       orphaned by a fabric reset by the earliest segment completions given
       there
     - pass at 8.51 and 7.50 ns (r27)
   * - the activity for power
     - workload: window between the second and the last segment completion
       (``steady_from_ns``, ``steady_to_ns``)
     - 150,918 ns to 256,878 ns
   * - the four-state reset check (``make xcheck``)
     - ``tb/xcheck_tb.sv`` from an unknown state, both resets for 80 ns, on
       the RTL and the synthesized netlist: no unknown output in 420
       ``clk_fabric`` cycles, register reset values, a WINDOW write and read
     - pass, RTL and netlist
   * - the scan shift simulation through every chain (``make scan-shift``)
     - ``tb/scan_shift_tb.sv`` on the placed netlist: each of the 8 chains
       traced and shifted
     - pass, 3,695 scan flip-flops, each chain delayed by its length

Six mutants of the sign-off draw survive (run r13). Five cannot be told from
the design by any sequence at the ports that the Spectrum Engine Interface
allows, for the reasons below, and the sixth needs the long_count run, which
kills it. The draw follows the RTL, and at the release (run r17) four of the
same mutants survive: Gray-count bit 15, the window memory's read enable,
the held segment count and the "request seen" flag. The same four survive
the draws of release 1.1 and the fast grade in run r31. In r31's release
1.0 draw the overlap buffer's write count without reset survives again: the
sign-off command sets such a mutant aside where it changes only a RAM's
pins while idle, as it did in r25 and in r31's release 1.1 draw, and left
it undecided in that draw once the macro ran on the project's model
(section 13.2). Its reason stands in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason
   * - bit 15 of the Gray count's fabric synchronizer stuck at 0
     - the bit is 1 only from 2^15 segments on; long_count reads SEGMENTS_DONE
       wrong from there and fails (r13)
   * - write count of the overlap buffer without reset
     - the start of every run clears the count, and no sample is written
       between a reset and the next start (``iq_ready`` and the refill flag
       are reset), so the count is never used before it is cleared
   * - read enable of the window memory stuck at 1
     - a host WINDOW write then also drives the written word onto the
       memory's output; nothing takes that output before the next read,
       since host reads capture only their own read data and the window
       multiply only the words of its own reads
   * - start of the fabric's held segment count loading in every cycle but
       the start's
     - the held count can then differ only from 2 ``clk_fabric`` cycles
       (40 ns) after the start is taken, when a SEGMENT_COUNT write behind
       the start lands, while the ``clk_dsp`` side takes the count within
       3 of its cycles (25.5 ns, 34 ns with one more synchronizer cycle)
       after the request rises; with ``clk_dsp`` slower than about 13.4 ns
       the host run kills it
   * - "request seen" flag of the ``clk_dsp`` memory handshake without reset
     - the flag loads the synchronized request every cycle, and the
       synchronizer holds 1 in reset, so the first ``clk_dsp`` edge of a
       reset sets it; only a reset without a clock edge, which the
       Spectrum Engine Interface excludes, leaves it differing
   * - stage shift of the transform without reset
     - every load or stage pass sets it before use, and no bank access or
       twiddle step happens between a reset and the next load


12. Release 1.1
===============

12.1 Change
-----------

Release 1.0 required the ``clk_dsp`` reset to begin before the fabric reset
ended at power-up (Spectrum Engine Design Review, row 28). A chip whose
``clk_dsp`` comes from a PLL that locks after ``clk_fabric`` runs releases
``rst_fabric_n`` first and applies ``rst_dsp_n`` only after lock. The
``clk_dsp`` domain then runs from its power-up state in between and can raise
a done event that the fabric side took, so done and ``irq`` read 1 after both
resets with no run started. Release 1.1 removes the rule with three changes
on the fabric side of the crossings (sections 7 and 8), listed below.

===================================  ===========================================
Change                               Registers
===================================  ===========================================
done taken only for an own run       ``run_open_q`` (new), ``done_q``, ``irq_q``
SEGMENTS_DONE held until a start     ``run_started_q`` (new),
                                     ``segments_done_q[24:0]``
busy synchronizer resets to 1        ``u_sync_busy.stage_q[2:0]``
===================================  ===========================================

The ``clk_dsp`` domain, the data path and the arithmetic are unchanged, so
the reference model, its tests and the bench cases stay as they are. The
review of the change is recorded in the Spectrum Engine Design Review (rows
32 to 36).

12.2 Delivery as an ECO
-----------------------

The change goes into the signed-off release 1.0 layout as a functional ECO.
The release 1.0 RTL, bench, constraints and layout scripts are unchanged, so
``make`` still rebuilds the release 1.0 database and signs it off as before.
The RTL and bench changes of release 1.1 form one patch in ``eco/``, which
make applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``. The
release's synthesis script builds the patched copy, and the ECO stage
(Spectrum Engine Functional ECO Stage) patches the routed release database:
the changed registers' next-state logic is rebuilt from the resynthesized
netlist, dead gates are swept, new cells take free sites next to their pins
with every start cell locked, the changed nets are routed again, repair runs
only for what the change broke, and the layout is filled and streamed to
GDS. The two new flip-flops are scan flip-flops stitched into chain 7 and
clocked from existing leaf nets of the ``clk_fabric`` tree, which is not
rebuilt.

The ECO has its own sign-off configuration with the locked limits, its own
design file for the patched copy and its bench, and a ``[frozen]`` table
whose start is the release 1.0 final layout. Ports, pins, outline, placement
and clock tree are kept. The exceptions are the cells that the patch leaves
without loads, which are swept, and the two new flip-flops, which join the
clock tree. The size of the change is bounded by goals of the configuration,
set from what the patch needs before the sign-off run (run r18), as below.

==================  =========  ==============================================
Figure              Bound      Reason
==================  =========  ==============================================
cells added         25         2 registers and 13 gates of the patch, and
                               buffers that repair may add on rewired nets
cells removed       10         old gates of the rewritten cones
cells resized       5          drivers of rewired nets
cells moved         0          every start cell is locked
nets rerouted       80         nets whose pins change and their neighbours
==================  =========  ==============================================

12.3 Verification
-----------------

The release 1.1 bench is the release 1.0 bench with the changed outcomes of
sections 8.2 to 8.6 of the Spectrum Engine Interface. Its sign-off list adds
``+power_order=fabric_alone`` from random two-state starts with three seeds,
each with a start write in the first cycle after the fabric reset while the
``clk_dsp`` domain is still unreset, and each ending with done, ``irq`` and
SEGMENTS_DONE at their reset values and a following run bit-exact. The new
entries fail on the release 1.0 RTL (run r18). The list is given below.

=====  ==============================================================================
Entry  Plusargs
=====  ==============================================================================
1      ``+test=workload``
2      ``+test=stalls +seed=1``
3      ``+test=stalls +seed=2``, fabric_alone, random start, simulator seed 4
4      ``+test=limits``
5      ``+test=host +seed=1``
6      ``+test=host +seed=2``, dsp reset first, random start, simulator seed 3
7      ``+test=host +seed=3``, fabric_alone, ``clk_dsp`` held for 1 us, random start,
       simulator seed 11
8      ``+test=resets +seed=1``
9      ``+test=resets +seed=2``, fabric_alone, random start, simulator seed 2
10     ``+test=resets +seed=3``, fabric reset first, random start, simulator seed 5
11     ``+test=handshakes +seed=1``
12     ``+test=handshakes +seed=2``, random start, simulator seed 6
=====  ==============================================================================

``make signoff`` signs off release 1.0 and then the ECO layout, each
followed by the project's own checks. Both passed from a clean checkout in
run r19.


13. Release 1.2: Fast Grade
===========================

Release 1.2 adds a second implementation of the block, the fast grade, with
``clk_dsp`` at 7.50 ns (133.3 MHz), which at 3,400 cycles a segment is
10.0 MS/s per channel. Its RTL is that of release 1.1 bit for bit, the
release 1.0 RTL with the change of section 12.1, which the build applies as
a patch to a copy, so sections 1 to 8 and 12 hold for it unchanged. It has its own synthesis, placement,
clock tree and routing, in the outline of release 1.1 and with its pins, so
the chip can take either grade without a change of its floorplan. The
117.5 MHz grade stays and keeps signing off.

13.1 Targets
------------

The targets that differ between the grades are listed below. The register
path is (period - 0.25) / 1.05 at the slow corner.

==============================  ===================  ===================
Target                          117.5 MHz grade      Fast grade
==============================  ===================  ===================
``clk_dsp`` period              8.51 ns              7.50 ns
throughput at 3,400 cycles      8.8 MS/s a channel   10.0 MS/s a channel
register path                   7.87 ns              6.90 ns
``iq_data`` to input registers  4.86 ns              3.85 ns
``iq_ready``                    4.86 ns              3.85 ns
``iq_valid`` to clock gates     4.86 ns              3.85 ns
crossing bound                  8.51 ns              7.50 ns
SRAM clock pins                 balanced             three groups early
==============================  ===================  ===================

Corners, OCV, uncertainty, ``clk_fabric``, scan shift, port delays, layers,
IR drop and clock slew are as for the 117.5 MHz grade (sections 6, 9 and
10). The stream ports keep 3.4 ns of input and output delay, since the
front end's clock-to-output and flight time do not shrink with the block's
period.

The starting point is run r20, the routed release 1.1 layout timed at
7.50 ns by the layout flow's timer on its own extraction, with propagated
clocks, at the slow corner in functional mode. Its groups are given below.
The WNS is -0.067 ns and the TNS -0.489 ns, over 10 SRAM read endpoints.

===============================================  ====================
Group                                            Slack (r20)
===============================================  ====================
window SRAM read, to ``window_entry[0]``         -0.067 ns
overlap SRAM read, to ``sample_q[6]``            -0.055 ns
accumulator SRAM reads                           +0.088, +0.091 ns
FFT bank reads                                   +0.546 to +0.726 ns
paths into port B of ``u_overlap``               +2.113 ns
paths into the other macro ports                 +3.10 to +5.60 ns
``advance``                                      +0.496 ns
``iq_data`` to the input registers               +2.691 ns
``iq_ready``                                     +1.617 ns
multipliers                                      +0.199 ns
AHB                                              +6.33 ns
hold at the fast corner, worst                   +0.130 ns
hold out of the macros, fast corner              +1.81 ns or more
hold into the macros, fast corner                +0.130 ns or more
===============================================  ====================

The SRAM clock pins arrive at 1.268 to 1.317 ns (r20). In the window path
the 512x16 access with derate takes 6.655 ns, a buffer that repair added
for the maximum capacitance adds 0.265 ns between ``A_DOUT`` and the
register, and the scan flip-flop's setup is 0.371 ns (r20).

13.2 SRAM read paths and clock skew
-----------------------------------

The clock-to-read-data times (``A_CLK`` to ``A_DOUT``, the larger of rise
and fall) are given below at a clock slew of 0.10 ns and 7.5 fF, one
register input and a short wire (Liberty, slow corner). They lie 0.05 to
0.06 ns above the tables' first entries (8 ps, 0.8 fF).

=====================  ===========  ===========  ===========
Macro                  First entry  Access       x 1.05
=====================  ===========  ===========  ===========
2P 512x32              6.555 ns     6.610 ns     6.940 ns
1P 512x64              6.417 ns     6.471 ns     6.795 ns
1P 512x16              6.250 ns     6.304 ns     6.619 ns
1P 256x48              5.259 ns     5.315 ns     5.581 ns
=====================  ===========  ===========  ===========

The capture registers are the scan flip-flops ``sg13g2_sdfrbpq_1`` and
``_2``, whose setup at a clock slew of 0.10 ns is 0.34, 0.375 and 0.41 ns
at a D slew of 0.1, 0.2 and 0.3 ns (Liberty, slow corner). The macros'
outputs slew 0.075 ns into 7.5 fF, so a read path has
7.50 - 0.25 = 7.25 ns for 1.05 times the access, the wire (0.03 ns), a
setup of 0.34 ns and the OCV penalty of the clock paths below the point
where the launch and capture trees part, 0.05 x 2 x the un-shared latency.
Taking 0.5 ns of the 1.27 to 1.32 ns latency at the SRAM pins (r20) as
un-shared gives about 0.05 ns, so with a balanced tree the margin is
6.83 ns less 1.05 times the access. The skew needed brings this estimate
to +0.10 ns. The table gives it beside the planned skew, in ns at the slow
corner.

==================================  ========  ======  =======  ========  ================
Read port                           Margin,   Skew    Planned  Margin,   Slack (r20),
                                    balanced  needed  skew     planned   balanced
==================================  ========  ======  =======  ========  ================
``u_overlap`` port A                -0.110    0.21    0.40     +0.290    -0.055
``u_window``                        +0.211    0       0.40     +0.611    -0.067
``u_acc_auto``, ``u_acc_cross``     +0.035    0.07    0.30     +0.335    +0.088, +0.091
FFT banks                           +1.249    0       0        +1.249    +0.546 to +0.726
==================================  ========  ======  =======  ========  ================

The 512x32 read cannot close on a balanced tree, since its access and setup
alone take 7.28 ns. The window read has room on the estimate, but lost
0.27 ns to a repair buffer in r20, which the planned skew covers too
(-0.067 + 0.40 = +0.33 ns). The banks keep +0.55 ns or more in r20 and
stay balanced. A repair buffer on ``A_DOUT``, or a read data net near its
limit of 0.064 pF, can cost a read path up to 0.28 ns as in r20, which
would leave the overlap read at about +0.01 ns with the planned skew, so
the skew is not allowed to fall short of the plan by more than 0.05 ns,
and the read paths are judged on the routed layout (sections 13.6). The
groups are given below. A group's skew is the mean arrival of the
registers that its read data reaches (its capture registers) less the
arrival at its clock pins, at the slow corner, since a capture register
early in the balanced tree takes its lead off the skew that the path
sees.

=======================  ==============================================  ========
Group                    Clock pins                                      Skew
=======================  ==============================================  ========
``overlap_read``         ``u_overlap`` ``A_CLK``                         0.40 ns
``window_read``          ``u_window`` ``A_CLK``                          0.40 ns
``accumulator_reads``    ``u_acc_auto`` and ``u_acc_cross`` ``A_CLK``    0.30 ns
none (balanced)          ``u_overlap`` ``B_CLK``, the four FFT banks     0
=======================  ==============================================  ========

Port B of ``u_overlap`` is the write port from the stream, and ``advance``
reaches its enables (section 13.4), so it stays balanced. The macro's
Liberty has no arc between ``A_CLK`` and ``B_CLK``, so the timer checks
neither order of a read and a write to one address. A write reaches an
address only after the read that released it (section 3.4), so an earlier
read clock widens that gap. A read follows the write of its address by at
least two cycles: the load starts only after the registered full flag is
set by the 512th write of the segment, through the registered
``load_start``, and its first read comes three cycles after that write.
The load reads sample j and sample j + 256 of the segment on consecutive
cycles, so with samples arriving back to back the shortest gap is 259
cycles, at sample 256 (run r28). The earlier read clock shortens that gap
by 0.40 ns of at least 15 ns.

Both orders are checked in simulation by the project's own model of the
512x32 macro, which the sign-off configurations of release 1.0, release
1.1 and the fast grade name for the bench, the gate-level runs and the
mutant runs, so the release 1.1 bench runs unchanged. The model fails a
run on a read less than two cycles after the last write of its address, a
write over a sample that no read has taken, a read and a write of one
address at one edge, and a read of a sample that its load has already
released or that an earlier run left. It sees only the macro's pins, so it
finds the start of a run from the addresses, which a start or a reset
returns to 0 (run r28 gives the rule).

Both orders are also proved on the RTL for every state reachable from
reset (run r32, ``make overlap-proof``). The proof takes the clk_dsp side of
the host crossing, the sample input, the overlap buffer, the sequencer, the
window unit and the transform unchanged, leaves the stream, the hold, the
resets, the segment count and the handshakes of the separation unit and the
accumulator free, and follows one freely chosen address. It shows that a
read comes at least two cycles after the last write of its address, that no
read and write of one address share a cycle, and that a write reaches only
a released sample, where a run's first 256 samples are released by their
one read and every later sample by its second. Every read finds a sample
that the load still needs, and the release pulse comes with the releasing
read. The proof therefore also covers a write over a sample that has had
only its first read, which the model cannot see.

Twelve covers show that each case on which these properties rule occurs
(run r35): the full flag set, a read of a sample two or more cycles after
its write (down to the shortest gap of 259 cycles), a read and a write of
different addresses in one cycle, the release of one of a run's first 256
samples by its one read, a later sample's first read and its releasing
second read, and writes after a release, over a sample left by a run that
a reset cut short and over one left by the previous run. Four cover tasks
reach them from reset in one stream without stalls, at steps 26 to 3,431
(the second read first at 3,153). With them ``make overlap-proof`` takes
5 min 19 s on 4 threads, against 24 s for the proof alone, and it fails on
an unreached cover, which was seen on a copy of the RTL whose full flag is
never set. The proof models the clock gate cell as its latch and AND, so
a register behind a gate loads only in the cycles in which its enable is
high, with ``scan_en`` low; the enable's timing at the gate is left to the
clock-gating check. ``OVERLAP_PROOF_RTL_DIR`` runs it on a patched copy.

The capture registers are
not moved to later branches. Their outputs feed the window multipliers, the
butterfly and the accumulator adders, the next tightest paths (about
+0.2 ns, r20), where a later capture clock would move the miss.

After the tree builder has built the balanced tree with the bound of 150 ps
of section 6.1 and the clock stage has repaired its edges to the clock slew
aim, a script of the clock stage takes each clock pin of a group off its
leaf net and gives it a buffer of its own (``sg13g2_buf_8``). The buffer is
fed from an ancestor net of the same tree, found by query up the chain of
tree buffers above the pin, and stands beside that net's driver, so that
the wire to the macro loads the new buffer and not the branch. Of the
ancestors whose fanout lies below the library's limit of 8, the script
tries each and takes the one whose arrival at the pin comes closest to the
mean arrival of the pin's capture registers less the group's skew, among
those that keep the skew 20 ps inside the stop rule's band below where one
does. Legalization and the edge repair move a pin by up to 10 ps, and a
branch chosen 1 ps inside the band stopped the stage in r30. It finds
the capture registers by walking the nets forward from the port's read data
pins through logic to the first registers. The edge repair then runs again
for the new buffers, and the clock stage stops where a skew, measured once
more, falls short of the plan by more than 0.05 ns or exceeds it by more
than 0.15 ns. A leaf buffer left without loads is removed. The script
reports each pin's skew against its capture registers and against all
registers, its clock slew, and the spread of the register arrivals. At the
fast corner the tree's buffers take about 0.44 of their slow-corner delay
(``sg13g2_buf_8`` at 30 fF, Liberty), so the skews there are about 0.18
and 0.13 ns.

The edge repair resizes about 40 buffers of this grade's ``clk_dsp`` tree,
against 15 in release 1.0's, and spreads the register arrivals from
0.11 ns to about 0.26 ns (r22, r23). It grows the drivers of branches whose
loads see slow edges, which then arrive early (the accumulators' read
registers, 0.13 ns early), and shrinks the buffers that unload a buffer at
the largest size, whose branches then arrive late (about 150 FFT and
accumulator address registers, 0.09 ns late). Release 1.2.1 brings the
registers back within the 150 ps budget of section 6.1 in two steps
(r30).

* At the clock stage, after the edge repair and before the skew script, a
  balancing pass tries each late branch's tree buffer one size up and keeps
  the change where its branch comes earlier by 5 ps or more without taking
  any register before the earliest. It then delays every branch whose
  registers all arrive more than 0.10 ns before the latest one. Each tree
  buffer size is tried in front of the highest cell of such a branch, and
  the size is kept whose earliest register comes closest to 20 ps inside
  that window, without passing the latest register. Aiming low adds the
  least delay, so early registers that launch the multiplier paths keep as
  much of their lead as the budget allows. Every trial is timed on
  placement estimates and kept only where every tree pin stays within the
  clock slew aim. The pass runs again after the skew script where its
  moves widen the spread by more than 15 ps, and leaves the tree above the
  groups' clock pins as it is.

* Routing moves register arrivals by up to 0.05 ns against those
  estimates, and the router's own extraction reads the spread about 45 ps
  narrower than the sign-off's, which extracts with OpenROAD from the same
  rules and scales the capacitance by 1.12 for maximum RC. The last repair
  stage therefore writes the routed layout, has OpenROAD extract it that
  way, and reads the register arrivals at the slow corner. Where they
  spread over more than 0.13 ns, which leaves 20 ps of the budget, it runs
  the same changes with a window of 0.11 ns, each pin's placement estimate
  corrected by what that extraction read more or less there. The changed
  nets are routed again and extracted, the repairs run again, and the
  spread is measured once more, at most twice.

The clock-path slew limit and the groups' skews are checked after each
step as before.

13.3 Paths into the SRAMs and hold
----------------------------------

A path into a moved macro from a register at the mean arrival loses the
group's skew at setup and gains it at hold. A path out of it gains the skew
at setup and loses it at the register's hold. Hold out of a macro at the
fast corner is estimated as 0.95 times the access at 0.05 ns and 5 fF
(2.368, 2.331, 2.273 and 1.902 ns in the order of section 13.2), plus
0.09 ns for the register's negative hold requirement, less 0.05 ns of
uncertainty (Liberty, fast corner). The margins are given below.

==================================  ===========  ====================  ====================
Macro port                          Skew, slow   Setup into the port   Hold out, fast,
                                    and fast     (r20 less the skew)   balanced and skewed
==================================  ===========  ====================  ====================
``u_overlap`` port A                0.40, 0.18   +2.70 ns or more      2.29, 2.11 ns
``u_overlap`` port B                0            +2.113 ns             no read data
``u_window``                        0.40, 0.18   +2.70 ns or more      2.20, 2.02 ns
``u_acc_auto``, ``u_acc_cross``     0.30, 0.13   +2.80 ns or more      2.25, 2.12 ns
FFT banks                           0            +3.10 ns or more      1.85 ns (r20 1.81)
==================================  ===========  ====================  ====================

The setup column starts from the smallest r20 slack into a port other than
port B, +3.10 ns. Hold into a moved macro gains about 0.18 or 0.13 ns over
the r20 floor of +0.130 ns at the fast corner, and the full skew at the
slow corner, where the macros ask more hold (0.80 ns on the address and
0.64 to 0.98 ns on data, against 0.30 and 0.19 to 0.32 ns, Liberty). Hold
out of a moved macro at the slow corner keeps more than 5 ns. In scan shift
the SRAMs are in no chain and ``clk_dsp`` runs at 40 ns on the same tree,
so setup into the macros gains 32.5 ns and hold keeps the margins above.

13.4 Advance enable
-------------------

``advance``, formed from ``iq_valid`` (input delay 3.4 ns), ``full_q``
and the host's hold bit (section 3.1), must reach the 34 clock gates,
``B_MEN`` and ``B_WEN`` of ``u_overlap``, ``full_q`` and the write count in
the cycle. The budget is 7.50 - 3.4 - 0.25 = 3.85 ns, less derate, the
gate's setup at its own clock pin and the macro's setup. The setups and the
path that fits, (3.85 ns less the setup) / 1.05, are given below (Liberty,
slow corner, clock slew 0.10 ns).

=======================================  ==========  ========  ===========
Endpoint                                 Data slew   Setup     Path
=======================================  ==========  ========  ===========
clock gate ``sg13g2_slgcp_1``, ``GATE``  0.2 ns      0.23 ns   3.11 ns
``u_overlap`` ``B_MEN``, ``B_WEN``       0.2 ns      0.54 ns   3.15 ns
``full_q`` and write count               0.2 ns      0.375 ns  3.17 ns
=======================================  ==========  ========  ===========

The port budget counts from the mean clock arrival at the registers. A
clock gate's clock pin lies higher in the tree than its registers, at
least by its own delay and that of the buffer after it, which the clock
slew limit requires (0.367 ns with a ``sg13g2_buf_8``, early derate 0.95),
so the gates are the tightest endpoints. The row of ``full_q`` allows for a
register 0.15 ns early in the tree. The buffer tree of the fan-out, about
47 sinks in two levels below the gate that forms ``advance``, is estimated
at about 2.1 ns with derate, within each row.
The route of about 1,000 um from the notch's inner edges (section 9.3) is
carried by a buffer tree that the repairs build. The release 1.1 layout has
+0.496 ns on this group at 7.50 ns (r20).

13.5 Coefficient broadcast and multipliers
------------------------------------------

The twiddle registers and the window coefficient are broadcast each cycle
to the four butterfly multipliers and the two window multipliers (section
3.6). Every multiplier path runs from register to register in one cycle,
with (7.50 - 0.25) / 1.05 = 6.90 ns for clock-to-Q, logic, wire and setup.
A scan flip-flop's clock-to-Q of 0.44 ns at 23.4 fF and setup of 0.34 ns
(Liberty, slow corner) leave about 6.1 ns for the broadcast buffers, the
partial products and the wire. The release 1.1 layout, synthesized for
8.51 ns, has +0.199 ns on this group at 7.50 ns (r20), from
``twiddle_imag_q`` to ``partial_real_high_q``. The fast grade is
synthesized for 7.50 ns.

13.6 Implementation and sign-off
--------------------------------

The fast grade is a full build of the patched release 1.1 RTL in a build
folder of its own: synthesis at 7.50 ns, scan insertion, the outline of
section 9.1 with the macro places and pins of release 1.1 unless a path
calls for another macro place, the power grid, placement, the clock tree
with the skews of section 13.2, routing, repair, fill and GDS. The grade
has its own sign-off configuration with its locked limits. The grade is no
ECO, but the configuration carries a ``[frozen]`` table whose start is the
routed release 1.1 layout and which keeps ports, pins and outline, so that
the sign-off compares the drop-in with release 1.1 shape by shape. Its
constraints differ from the 117.5 MHz grade's only in the ``clk_dsp``
period and the crossing bound.

Equivalence is checked between the grade's final netlist and the release
1.1 RTL, the patched copy. The release 1.1 bench entries of section 12.3
run with ``+period_ns=7.5``. The project's own checks run as for release 1.1, the
floorplan and scan check, no shape on TopMetal2, the clock-path slew at
every tree pin at each corner and in each mode, the register skew against
the budget of section 6.1, the scan shift through every chain and the
four-state reset check.

The chip takes the same LEF for both grades, and the Liberty model, SPEF
and SDC of the grade that it uses. The layout runs of the fast grade are
r21 onward, and this section quotes none of their figures. If 7.50 ns is
still missed after three attempts, the fast grade stays listed as pending
with its best figure.


14. Release 1.3: Low-Power Implementation
=========================================

Release 1.3 adds a third implementation of the block, ``spectrum_engine_lp``,
of the release 1.1 function at 8.51 ns in the outline and with the pins of
release 1.1, so that the chip can take it in place of release 1.1 without a
change of floorplan. It must draw at most 38.6 mW on the workload, 10% under
release 1.1's 42.94 mW, measured as release 1.1 is measured: functional mode,
typical corner (1.20 V, 25 C), over the steady part of the workload run
between the second and the last segment completion. The ports behave cycle
for cycle as in release 1.1. The supply, the corners and the workload do not
change.

14.1 Where the power goes
-------------------------

The breakdown below is that of release 1.1 on its signed-off layout, from
the sign-off's power figures of run r31 (``flow/power_breakdown.py``, run
r33). The power by kind is listed first.

=================  ========  =======
Kind               mW        Share
=================  ========  =======
clock network      5.784     13.5%
registers          11.170    26.0%
other logic        6.695     15.6%
SRAM macros        19.294    44.9%
total              42.943
leakage, included  0.009     0.0%
=================  ========  =======

By instance path, the largest shares are the clock tree (909 buffers,
5.69 mW), the FFT engine's registers (678, 4.41 mW), the four FFT banks
(12.91 mW with their antenna diodes), the two accumulator memories
(5.25 mW), the accumulator's registers (446, 2.34 mW), the flat synthesized
logic (4.29 mW) and the repair buffers (2.00 mW). The table gives every unit
whose registers run on ``clk_dsp`` without a clock gate. The share of cycles
in which a unit's registers can take a new value follows from the segment
schedule of section 5 (3,115 cycles a segment).

============================  =========  ======  ==============================
Unit                          Registers  mW      Cycles with a possible change
============================  =========  ======  ==============================
``u_fft_engine``              678        4.411   load and stages, 84%
``u_spectrum_accumulator``    446        2.337   accumulation, 33%
``u_window_unit``             219        1.136   load, 17%
``u_dsp_crossing``            154        0.777   host events only, under 1%
``u_separation_unit``         150        0.686   accumulation, 33%
``u_host_memory_port``        47         0.240   none during a run
``u_sequencer``               36         0.178   every cycle (state, counters)
============================  =========  ======  ==============================

A register that never changes but is clocked every cycle costs 5.1 uW at
this corner (the 154 registers of ``u_dsp_crossing``: 0.777 mW in r31). The
34 clock gates of the phase pipelines bring their 1,744 registers to 0.5 uW
each (0.873 mW), their data toggles included.

Each SRAM is set below against the floor of its accesses: the Liberty's
energy of a read and of a write at the clock pin, times the accesses of one
segment in steady state, over the workload run's measured period of 3,113
cycles (``bench_segment_cycles``, run r31). Over the exact period of 3,115
cycles (section 5) each floor would be 0.06% lower.
Each FFT bank takes 256 reads and 256 writes in each of 4.5 passes on average,
because the pair that the load writes alternates.

===============  ======  ======  =========  =========  ========
SRAM             Reads   Writes  Floor mW   Measured   Ratio
===============  ======  ======  =========  =========  ========
``u_overlap``    512     256     1.105      0.827      0.75
``u_window``     512     0       0.378      0.318      0.84
FFT bank, each   1,152   1,152   3.751      3.18-3.27  0.85-0.87
``u_acc_auto``   512     512     2.878      2.621      0.91
``u_acc_cross``  512     512     2.878      2.624      0.91
===============  ======  ======  =========  =========  ========

Every SRAM is enabled only in cycles with a needed access (the chip-enable
duty of each bank in the workload run is 0.72 to 0.74 against 0.74 from the
schedule, and 0.329 for each accumulator against 0.329), so there is no
SRAM power to recover. The measured figures lie under the floor for two
reasons. The workload's window holds three loads in four segment periods, so
the overlap buffer and the window table show three quarters of their rate.
And the power analysis takes the static probabilities of the enable pins as
independent: the wrappers drive the read enable as the complement of the
write enable, so the analysis charges part of each cycle at the energy of a
joint read and write, and part of it at none. A change that drove the read
enable only in read cycles would lower the sign-off's figure by about 6 mW
without changing the energy of one access. Release 1.3 therefore keeps every
SRAM pin cycle for cycle as in release 1.1 and takes no saving on the macros.

14.2 Power that serves no function
----------------------------------

Three sources remain, all outside the macros.

* Registers clocked while they cannot change: the seven units of the table
  above hold 1,730 registers on the ungated tree. Some load through an enable
  (a multiplexer holds the value). Others load in every cycle from sources
  that change only in a few cycles, for example the registers beside each
  SRAM, whose read data changes only after a read.
* Clock tree beyond the budgets: the tree has 692 leaf buffers for 3,741
  sinks, 5.4 sinks a leaf, where the fanout limit of the libraries allows 8,
  because the sink clusters are held to 60 um. The leaf buffers and their
  nets take 3.38 mW, the 172 larger buffers above them 2.27 mW.
* Cells beyond what timing needs: 3,114 repair buffers (2.00 mW) and the
  sizes that timing repair chose.

The multipliers and wide adders do not toggle when their results are
discarded. Their operand registers hold while no operand arrives, so operand
isolation would save nothing that the clock gates below do not already save.

14.3 Measures
-------------

The measures are listed below. Each register measure names its group of
registers, their count, and the share of cycles in which its gate must be
open in steady state, from the schedule of section 5 (3,115 cycles a
segment). A register saves 4.7 uW for each share of cycles in which its
gate is closed: 5.05 uW ungated without toggles (``u_dsp_crossing``),
against nearly nothing behind a closed gate.

====  ======================================================  =========  ======  ======
No.   Registers gated (breakdown line)                        Registers  Open    mW
====  ======================================================  =========  ======  ======
R1    accumulator operands, products, tags, sums, addresses   297        33%     0.94
      (``u_spectrum_accumulator``)
R1    accumulator read words (``u_spectrum_accumulator``)     128        16%     0.51
R2    separation words and results (``u_separation_unit``)    128        8%      0.55
R3    window sample, coefficient, products, value             160        16%     0.63
      (``u_window_unit``)
R3    window value held for the pair (``u_window_unit``)      48         8%      0.21
R4    FFT read words, one gate a bank (``u_fft_engine``)      192        37%     0.57
R5    FFT twiddle, sum and difference, partials, results      423        74%     0.52
      (``u_fft_engine``)
R6    crossing fields without reset (``u_dsp_crossing``)      103        1%      0.48
R7    host memory port fields (``u_host_memory_port``)        25         0%      0.12
====  ======================================================  =========  ======  ======

The register measures save 4.53 mW. The gates and the registers that form
their enables cost about 0.13 mW (about 20 gates at 2 uW and 20 enable
registers at 5 uW), so 4.40 mW net. The layout measures follow.

====  ======================================================  ======
No.   Measure (breakdown line)                                mW
====  ======================================================  ======
C1    leaf buffers behind the new gates stop with them        0.60
      (clock network)
I1    clock tree built to the slew and skew budgets           0.60
      (clock network)
I2    downsizing off the critical paths after repair          0.30
      (other logic)
====  ======================================================  ======

C1 counts 962 closed register-cycles per cycle, 25.7% of the 3,741 sinks,
against the leaf level of a tree built by I1, taken as 70% of release 1.1's
3.38 mW. The budgets that I1 builds to are those of section 6.1: 150 ps of
register skew and 0.11 ns of clock slew at every tree pin, against which
release 1.1 measures 0.130 ns and 0.089 ns. I1 and I2 are estimates, which
a trial layout of release 1.1's RTL with the level's settings replaces
(run record of the trial). The RTL measures and C1 alone give
42.94 - 5.00 = 37.94 mW, 0.66 mW under the goal. With I1 and I2 the estimate
is 37.04 mW, 1.56 mW under it. The per-register figure varies by about 10%
between units, about 0.45 mW on the register measures.

R1 to R7 are RTL measures in one patch, applied after the release 1.1
patch. C1 follows from them. I1 and I2 are settings of the level's own
flow. Each gate is a ``clock_gate`` instance with its test enable on
``scan_en``, placed among its registers so that its gated tree stays short.

14.4 Rules for the gates
------------------------

Let q be a gated register and d its next state in release 1.1. Its gate
enable must be high in every reachable state in which d differs from q, and
in every cycle in which its clock domain's reset is asserted. Each register
of release 1.3 then holds the value of its release 1.1 counterpart in every
cycle, from reset on, and the ports behave as in release 1.1. The enables
are formed as follows.

* A group that loaded through an enable in release 1.1 takes that enable.
  Where the registers of one gate had different enables, the gate takes
  their OR and each register keeps its own multiplexer.
* A register beside an SRAM takes the SRAM's read at the previous edge, a
  register that copies the macro's chip and read enable pins as they were
  sampled. The SRAM models change their output only in a cycle with the
  chip enable and the read enable high, and the wrappers drive the read
  enable as the complement of the write enable, so a write leaves the
  output as it was. The copy is taken at the macro's pins, so host reads
  of the window table and of the sums, and the separation unit's reads of
  the FFT banks, open the gate as the engine's own reads do.
* A register that loaded in every cycle from other registers takes the
  OR of its sources' enables one cycle later, a register of its own.
* Every register that forms an enable is a register with an asynchronous
  reset, outside every gate, and resets to 1, so each gate is open while
  its domain's reset is asserted and for its pipeline's depth after the
  reset ends, as the clock of release 1.1 flushed those pipelines. An
  enable never comes from a gated register or from a register without
  reset.

The following stay as in release 1.1:

* the advance path: the sample input, the phase pipelines, the overlap
  buffer's write port, the buffer-full flag, ``iq_ready`` and the
  synchronized hold bit, with their next-state logic; no gate enable takes
  ``iq_valid`` or the advance enable;
* every register with an asynchronous reset in the proof's cone of section
  13.2: the sequencer (its state and segment count), the window unit's read
  sequence, the transform's pass control and the ``clk_dsp`` side of the
  crossing;
* the synchronizers and the request and acknowledge registers of every
  crossing, and the reset synchronizers;
* the clock pins and every input pin of the SRAMs.

An enable launched by a register with clock arrival L and checked at a gate
with clock arrival G has the period plus G - L, less the gate's setup time
and the uncertainty. Gates sit above the leaves of the tree, so G is smaller
than L and the enables lose L - G against the multiplexers of release 1.1.
The enables come from registers or one gate level after them, so the loss
is taken from several nanoseconds of slack. The twiddle and window
coefficient registers, which drive the broadcast nets of section 13.5, are
gated, so their launch moves to a gated branch, and the multiplier path
group is reported before and after.

In scan shift ``scan_en`` opens every gate, and the gated registers keep
their scan flip-flops and their place in the chains. The shift mode's hold
at the fast corner covers chain neighbours on both sides of a gate. The
asynchronous resets reach the gated registers directly, and the gates are
open during a reset, so the resets of section 7 and their minimum lengths
act as before. The gate cell's model is a latch that is transparent while
the clock is low, so an enable that changes after a rising edge takes effect
at the next one.

14.5 Power measurement
----------------------

The SRAM pins are unchanged, but the tree and the sizes change the slews
at the macro pins, which the Liberty's energies depend on. The release run
therefore compares each macro's power in release 1.3 with release 1.1 on the
same workload window. The macros' deselected cycles cost 0 pJ at the clock
pin with chip, read and write enables low, and 0.31 to 0.35 pJ with only the
read enable high, which the wrappers hold in deselected cycles. A gate on an
SRAM clock would save at most 0.15 mW over the eight macros and is not
taken. The workload's window starts at the second segment completion, after
the next load has begun, so it holds four accumulations but three loads,
which lowers the overlap buffer and the window table against their floor.
The four kinds of section 14.1 add up to the total. Leakage is part of them
and is listed apart.

14.6 Verification
-----------------

* The release 1.1 bench runs unchanged in every entry on the patched RTL,
  the synthesized netlist and the final netlist, at the sign-off. Its
  entries include the sustained twelve-segment runs with random stalls
  (seeds 1 and 2), each reset alone and together in mid-traffic, from a
  random start state, and accesses in the first cycle after each reset.
  The schedule of interface section 3.6 is checked in every run with a
  steady source.
* The sign-off compares the final netlist with the patched RTL. This
  cannot find a wrong enable, because both hold it. The project's own
  equivalence job (``make lp-equiv``) first checks the clock gate copies
  that the layout made: the copies must be those of the placement log, and
  each must be its original's cell with every input traced through
  buffers and inverters, of equal parity, to the original's net on the same
  pin. It then joins each copy's gated clock to its original's, and the
  equivalence checker proves that netlist equal to the patched RTL within
  its budget of 3,600 s. A failed copy check or an undecided proof fails
  the job. On the release layout the 11 copies pass and the proof decides
  all 2,042 compare points in 50 s (run r39); the final netlist as written
  had left 26 undecided at the budget.
* An own lockstep check runs the release 1.3 and release 1.1 RTL side by
  side under the bench's stimulus in all of its entries and compares every
  port and every register of release 1.1 in every cycle. It also counts
  each new gate's open cycles in the workload run and fails where a gate is
  open in more cycles than the open share of section 14.3 allows, so a gate
  held open is seen there though the ports cannot show it.
* An own proof for each of the six changed units (``make lp-gate-proof``,
  run r36) runs the release 1.1 and release 1.3 unit side by side from
  reset, with the reset free after the first cycle, the same inputs and
  equal power-up values, and proves by k-induction on z3 that each of the
  134 register paths of release 1.1 (1,740 bits, every variable its
  always_ff blocks assign) and each output equals its counterpart in every
  reachable state with ``scan_en`` low; with ``scan_en`` high every new gate
  is shown open. The gate cell is read as a latch transparent while the
  clock is low, which makes each gated register an enabled one. SRAM read
  data changes only after an edge with the macro's chip and read enables
  high at its pins, host accesses included; signals of neighbouring units
  are models that the neighbour's own proof checks, and the top level's
  connections that they rely on are checked on its text. For the six
  registers that load a product or sum in every cycle the proof assumes
  that such a register holds when its sources held, true of any function
  and checked against the RTL, since the solvers do not find it through
  the multipliers. All six units pass (induction of 2 to 4 cycles, 33 s in
  all); ten of eleven seeded bugs fail, and the eleventh, an enable
  register reset to 0 that an OR with another holds open, is equivalent.
  The top level and the gates' timing are outside the proof.
* The overlap buffer's proof of section 13.2 and its twelve covers run on
  the patched RTL (``make overlap-proof-lp``). The proof top connects the
  ports that the patch adds to the units of its cone (the test enable, the
  window macro's read and the next pair marker as free inputs or left
  open) and reads the gate cell as a latch, so the gated data registers
  of the window unit and the transform stay in the model; the proof and
  every cover pass.
* Mutants of the patched RTL run with the locked bench. A mutant that holds
  a gate open changes only power, so it would survive there; the draw of
  run r37 holds none. It kills 28 of 30 and 17 of 20 control mutants. The
  survivors are those of release 1.1 (section 11) and the transform's
  stage shift register without reset, which is loaded at every load and
  stage start before any read and feeds only addresses and twiddle indices
  taken while valid bits with a reset are high, so no port sequence tells it
  apart.
* The scan shift through every chain, the four-state reset check, the
  crossing check, setup and hold in both modes at the slow and fast corners,
  the clock-path slew at every tree pin (the new gates included) and the
  register skew run on the level as on release 1.1. The advance path
  group, the multiplier group and each gate's enable are reported before
  and after.

The lockstep check (``make lp-lockstep``, ``flow/lockstep.mk``) copies the
release 1.1 RTL and the release 1.3 RTL (release 1.1 with the low-power
patch, or the patch that ``LP_PATCH`` names) with every module renamed, and a
generated top of the block's name runs both on the same inputs and gives the
bench the outputs of release 1.3. It compares the six outputs, every
variable that an always_ff of release 1.1 assigns, found in the elaborated
instance tree with its generate blocks and with each element of an unpacked
array on its own (302 registers of 3,827 bits, run r34), and every
input pin of the kit cells of release 1.1 (the SRAM macros and the clock
gates of the phase pipelines, 246 pins), each at the same path in release
1.3. A release 1.1 register or pin without that counterpart fails the check;
registers new in release 1.3 are not compared. The values held just before
every rising and falling edge of ``clk_dsp`` and ``clk_fabric`` are compared
in all twelve entries of the release 1.1 bench, which must also pass. They
must be equal as four-state values, bit for bit: an unknown bit of release
1.3 passes only where the release 1.1 bit is unknown too, and a known bit
against an unknown one fails either way round. The comparison starts at
time zero, before the first reset. The six entries without a random start
begin with every variable unknown; the six that ask for a random start
begin with every variable at zero in both copies, because the simulator
cannot give two copies one random start. The first difference stops its
entry with the signal's path, the time, the cycle counts of both clocks and
both values.

In the workload entry the check also counts the open cycles of each
``clock_gate`` instance that release 1.3 has and release 1.1 lacks (20 in
the low-power patch) over the sign-off's power window: the rising edges of
``clk_dsp`` between the run's figures ``steady_from_ns`` and
``steady_to_ns`` (the second and the last segment completion). A gate is
open at an edge where its enable or test enable was high just before it,
and its gated clock must rise at exactly those edges. Each gate's limit is
the open share of section 14.3 for its register group plus 2 points
(``flow/lockstep_open_limits.txt``): the window holds whole segment periods,
so a gate on the enable of section 14.4 measures its planned share or less,
but for the plan's rounding and a few cycles of enable pipeline at each
burst, which the 2 points (62 cycles a segment) cover. The check fails where
a gate is over its limit, an edge in the window is unknown, a new gate has
no limit or a limit names no new gate. In run r34 the 20 gates measure 0.0%
to 71.7%, each under its limit; a gate held open measures 100% and fails
though every register agrees.

14.7 Implementation and results
-------------------------------

The level is a full build of the patched RTL: synthesis at 8.51 ns with the
block's script, the outline, macro places and pins of release 1.1, the
power grid, placement, the clock trees, routing, repair, fill and GDS, with
the settings of ``flow/lp/`` over the block's own. The layout measures that
the trials kept differ from those planned (run r37). The sink clusters span
up to 100 um (I1), and power recovery sizes cells down after setup repair
while every path keeps 0.2 ns (I2); they saved 0.33 and 0.04 mW on the
release 1.1 RTL against the 0.60 and 0.30 mW planned. Three measures came
from the trials. A gate whose registers lie in two groups more than 220 um
apart, such as both sides of an FFT bank, gets a copy on the same enable,
test enable and clock for the further group after the first placement, so
that no gated tree crosses a macro on Metal5 alone; the phase pipelines'
gates stay whole. Each gate is moved to the middle of its registers before
the trees are built and beside its tree's first buffer after, since the
gate has one size. The register balance of the fast grade delays early
branches only, because growing the late branches' drivers cost 1.1 mW of
clock power in a trial. The skew budget of section 6.1 holds with 3 buffers
inserted at the clock stage and 68 on the routed wires.

The level's figures against release 1.1 are given below (sign-off figures,
release 1.1 from run r19, the low-power level from the release run r38,
which rebuilt the layout of r37 to the same DEF).

==================================  =================  =================
Figure                              Release 1.1        Low-power level
==================================  =================  =================
workload power                      42.94 mW           37.40 mW
clock network                       5.78 mW            4.16 mW
registers                           11.17 mW           7.43 mW
other logic                         6.69 mW            6.52 mW
SRAM macros                         19.29 mW           19.29 mW
setup, functional, slow corner      +0.928 ns          +0.515 ns
hold, worst of both modes, fast     +0.100 ns          +0.071 ns
register skew of ``clk_dsp``        0.130 ns           0.120 ns
worst clock-path slew, slow corner  0.089 ns           0.096 ns
cells after synthesis               32,558             32,663
cell area                           599,884 um2        599,639 um2
signal wire                         1.87 m             1.85 m
segment period (bench)              3,113 cycles       3,113 cycles
==================================  =================  =================

The macros' power is that of release 1.1 to 3 uW, since their pins switch
cycle for cycle as before. Nearly all of the saving is in the registers
(3.74 mW) and the clock network (1.63 mW), which follows from the gates:
the measures R1 to R7 and C1 were planned at 5.00 mW together. The level
draws 5.55 mW (12.9%) less than release 1.1, and 5.11 mW less than a fresh
build of the release 1.1 RTL with the block's settings (42.51 mW, run r37).



15. Release 1.4: Compact Derivative
===================================

Release 1.4 adds the level ``spectrum_engine_compact``, a new implementation
of the release 1.3 function (the release 1.1 RTL with the clock gates of
section 14) for a floorplan without the front end's notch. The front end lies
to the north of the block and the system bus to the west. The outline is a
plain rectangle whose size follows from 70% utilization of cells and macros,
at most 1.92 mm2 of die. Clocks, modes, uncertainties, port budgets, IR
drop, layers, the cell ceiling, the throughput and the workload power (at
most 38.6 mW, measured as in section 14.5) are those of release 1.3. The RTL
and the bench entries of section 12.3 do not change.

15.1 Outline
------------

The outline is sized as section 9.1.1 sizes the L, on the synthesized
release 1.3 netlist with every flip-flop counted at its scan size. The area
to place is given below (flow outline script on the release 1.3 netlist,
run r38's synthesis, 32,663 cells).

==========================================  ===============
Item                                        Area
==========================================  ===============
standard cells                              462,650 um2
scan flip-flops over plain ones (3,763)     54,621 um2
macros                                      779,564 um2
total                                       1,296,835 um2
core at 70% utilization                     1,852,621 um2
==========================================  ===============

The two accumulators, 784.48 um wide each, stand side by side on the south
edge (section 15.3), so the core must be at least 1,569 um wide plus a gap
between them. At 1.4:1 the core is 1,616 um wide, which leaves a 47 um gap;
at 1.3:1 it is 1,557 um and the pair no longer fits. Wider outlines than
1.4:1 shorten the channels that run east to west, which are already the
tightest dimension (section 15.4). The aspect ratio is therefore 1.4:1. With
the core margins of section 9.1.1 (21 sites and 3 rows) the outline on the
site and row grid is as below.

===========================================  =======================
Item                                         Value
===========================================  =======================
die (width x height)                         1,636.32 x 1,168.02 um
aspect ratio                                 1.401
die area                                     1.911 mm2
core                                         (10.08, 11.34) to (1,626.24, 1,156.68) um
core (width x height)                        1,616.16 x 1,145.34 um
core rows and sites                          303 rows of 3,367 sites
utilization of cells and macros              70.06%
===========================================  =======================

The die is 0.5% under the 1.92 mm2 limit and 36% smaller than the L's
bounding box (2.993 mm2).

15.2 Pins
---------

The pins face the neighbours that drive or take them, as listed below.
Horizontal edges carry Metal4 pins and vertical edges Metal3 pins, as on
the L. The flow lays the tracks of every signal layer on the cells' grid,
0.48 um in x and 0.42 um in y, so both pitches below are whole numbers of
tracks (10 and 8).

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Pins
     - Edge and place
     - Count
   * - ``iq_data[31:0]``, ``clk_dsp``, ``rst_dsp_n``, ``iq_valid``,
       ``iq_ready``, ``iq_data[63:32]``
     - north, Metal4, 4.80 um pitch, one row centred on the die
     - 68
   * - AHB, ``irq``, ``clk_fabric``, ``rst_fabric_n``
     - west, Metal3, 3.36 um pitch, centred on the butterfly channel
     - 93
   * - ``scan_in[7]``, ``scan_out[7]``, ``scan_en``, ``test_mode``,
       ``scan_in[3:2]``, ``scan_out[3:2]``
     - west, just north of the AHB group
     - 8
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - west, at the mouth of the spectrum channel
     - 4
   * - ``scan_in[6:4]``, ``scan_out[6:4]``
     - west, at the mouth of the north band
     - 6

The stream row is 68 x 4.80 = 326 um long, with channel 0 to the west of
``iq_valid`` and ``iq_ready`` and channel 1 to the east, so each channel's
bits lie above its own half of the north band. ``clk_dsp`` and
``rst_dsp_n`` come from the front end's side, as on the L. The fabric clock
and reset come with the system bus. The test ports lie on the west edge,
where the chip's test access is, and each chain's ends lie beside the band
that the chain is expected to cover (section 15.8). The east and south
edges have no pins.

15.3 Macro placement
--------------------

The macros form four rows across the core, all flush with its east edge so
that a free column on the west side carries the wires between the bands,
next to the host interface. Every macro has its pins on one edge (south in
R0, north in MX). The places below are lower-left corners on the site and
row grid, as the floorplan script sets them.

=================  ======================  ============  ==================
Instance           Place (um)              Orientation   Pins face
=================  ======================  ============  ==================
``u_acc_cross``    (10.08, 11.34)          MX            spectrum channel
``u_acc_auto``     (841.44, 11.34)         MX            spectrum channel
``u_bank_b0``      (382.56, 306.18)        MX            butterfly channel
``u_bank_b1``      (1,029.60, 306.18)      MX            butterfly channel
``u_bank_a0``      (382.56, 650.16)        R0            butterfly channel
``u_bank_a1``      (1,029.60, 650.16)      R0            butterfly channel
``u_window``       (683.04, 808.92)        MX            north band
``u_overlap``      (940.32, 782.46)        MX            north band
=================  ======================  ============  ==================

The accumulators stand on the south edge, 46.9 um apart, with their pins
north into the spectrum channel, where the accumulator's multipliers and
adders and the host memory port's read side lie. The two bank pairs face
each other across the butterfly channel, as on the L, so the butterflies
reach all four banks from one channel, and the separation unit reads them
from its west end. ``u_overlap`` and ``u_window`` lie in one row with their
pin edges level (1,002.23 and 1,000.26 um) and facing the north band. Port
B of ``u_overlap``, which the phase pipelines write, and port A, which the
window unit reads, have their control pins 307 to 378 um from the macro's
west edge, at x = 1,247 to 1,319 um. The window unit is not fenced: its
capture registers lie by the read-data pins of ``u_overlap`` and
``u_window``, and its multipliers between them and the open west end of the
overlap row.

The placement keep-outs are those of the L, 10.08 um around each macro and
20.16 um along its pin edge, except that bank row A and the overlap row,
whose facing edges carry no pins, share one keep-out of 10.08 um. The
strip between the accumulators is a placement blockage, since its rows
could only be reached from the spectrum channel, and so are the 50.6 um
passages between the bank pairs, which carry wires between the butterfly
channel and the bands on either side. The west ends of the bank rows
(x = 10.08 to 372.48 um) and of the overlap row (x = 10.08 to 672.96 um)
stay open for cells and wires.

15.4 Channels and logic placement
---------------------------------

The logic fills the bands between the macro rows in data-flow order, from
the north edge southward. The band heights follow from the cell area of
each unit, which the placement trials of run r40 measured by tracing every
unnamed cell forward to the registers or macros that it feeds. The units'
placed areas are listed below (run r40, first trial, 558,619 um2 of cells
before the clock tree).

================================  ===========  ======  =======================
Unit                              Area (um2)   Share   Band
================================  ===========  ======  =======================
phase pipelines (two CORDICs)     188,222      33.7%   north band, west end
FFT engine                        156,849      28.1%   butterfly channel
spectrum accumulator              77,275       13.8%   spectrum channel
window unit                       39,378       7.0%    north band, west end
separation unit                   21,332       3.8%    west column
host interface                    21,258       3.8%    west column
crossing                          16,206       2.9%    west column
sample input, overlap control     13,225       2.4%    north band
sequencer, host memory port       7,680        1.4%    west column
other                             17,193       3.1%    west column
================================  ===========  ======  =======================

The bands below are sized so that each unit fills about two thirds of its
rows, with the west column taking the small units and the overflow of the
spectrum channel. The heights are those between macro edges, the rows
exclude the keep-outs, and the last column gives the placed cells of the
band's units over its rows (the north band's figure covers the west end of
the overlap row too).

===============  =====================================  ============  ==========  =========
Band             Between                                Height        Rows (um2)  Cells
===============  =====================================  ============  ==========  =========
north band       overlap row (1,002.23) and north edge  154.5 um      217,000     65%
overlap row      its west end, x < 673 um               220 um        150,000     (north)
butterfly        bank rows B (424.96) and A (650.16)    225.2 um      230,000     68%
spectrum         accumulators (202.68) and bank row B   103.5 um      105,000     73%
west column      x < 372 um, y = 203 to 782 um          579 um        200,000     42%
===============  =====================================  ============  ==========  =========

The first trial sized the spectrum and butterfly channels at 130 and 161 um.
There the FFT's multipliers did not fit the butterfly channel, and the
placer put part of each multiplier below bank row B in the spectrum channel,
150 um away in a straight line but only reachable around the macros, so the
multiplier group missed by 0.19 ns at placement. The bands above, with a
placement density target of 0.80 (the L's 0.60 could not keep a multiplier
together at this utilization), give +0.308 ns at placement and +0.878 ns
after the clock tree (run r40).

On the L the last global route used 13.75% of the routing resources on
Metal2 to Metal5, with no overflow, and its tightest 28.8 um tile 115% (run
r38's low-power layout). The rectangle's core is 77.8% of the L's, so the
same wires give about 17.7% on average. The channels are the narrow
places, since the SRAMs block Metal1 to Metal4 and Metal5, the only layer
over them, runs east to west and carries the macros' supply straps, so every
wire between two bands runs north to south through the west column (362 um,
about 750 tracks on each of Metal2 and Metal4), the passages between the
bank pairs (50.6 um, about 105 tracks each) or the slot between
``u_window`` and ``u_overlap`` (20.5 um). About 400 nets cross between bands
(the window unit's bank writes, the separation unit's sums to the
accumulator, the host memory port to ``u_window`` and the accumulators, the
sequencer's controls, resets, scan and clock nets), under a quarter of those
tracks. The macro pins that open into the bands, counting data, address,
enables and clock (the bit-mask pins are tied), are about 440 in the
butterfly channel, 280 in the spectrum channel and 140 in the north band.
The layout is judged at global route on the congestion map before any
detailed route (section 15.9).

15.5 Timing budgets
-------------------

The advance enable (section 13.4 lists its endpoints) has 8.51 - 3.4 - 0.25
= 4.86 ns less derate and setup. On the L it runs about 995 um from the
notch's inner corner to the farthest sink and keeps +1.025 ns at the slow
corner on the sign-off extraction (run r38's low-power layout, worst slack
of the advance group by the project's group timing script, run r40). Here
``iq_valid`` lies at the middle of the north edge, x = 818 um. The phase
pipelines fill the north band from edge to edge and the west end of the
overlap row, so their farthest clock gates lie about 800 um east or west
and up to 400 um south, about 1,000 to 1,200 um away, and the write enables
of ``u_overlap`` at x = 1,283 um and y = 1,002 um lie 465 + 166 = 631 um
away. The route is as long as the L's or up to 20% longer, about 0.1 ns at
0.45 ns/mm of buffered wire, so the group is planned at about +0.9 ns.
Placement gives +1.228 ns and the clock tree +0.942 ns (run r40).

The twiddle registers feed the four butterfly multipliers, and the window
table's output register the two window multipliers, every cycle. On the L
the multiplier group is the tightest of the design at +0.515 ns (run r40),
from the twiddle registers across about 650 um of the butterfly channel.
The butterfly channel here is as long as the L's and holds the same logic,
so the distance is planned at the L's 650 um or less and the slack at
about the L's, once the multipliers stay inside the channel (section 15.4).
The window coefficient runs from the table's pins to the multipliers beside
them, about 200 um, against the 6.90 ns that section 13.5 gives at
7.50 ns, so it is not expected to bind.

The SRAM reads have 8.51 - 0.25 ns less the access time with derate (up to
7.03 ns for ``u_overlap`` at the slow corner) and the capture register's
setup, about 1.0 ns for the wire. On the L the group has +0.958 ns (run
r40), so each capture register must lie by its macro's pins. The read data
of ``u_acc_auto`` spans x = 852 to 1,615 um and the accumulator's logic
leans west toward ``u_acc_cross``, so its reads are the group's tightest at
placement (+0.325 ns in the first trial, run r40). The paths into the
SRAMs have +2.005 ns on the L. The longest here are the window unit's
words to the banks, which leave the north band through the west column and
reach the farthest bank pins (east end of ``u_bank_a1``) up to about
2,200 um away, about 1.0 ns of buffered wire, so about +1.0 ns is planned.

Hold at the fast corner has +0.107 ns in the functional mode and +0.071 ns
in shift on the L, and +0.326 ns at the slow corner, where the SRAMs' input
hold is largest (run r40). The flow repairs hold at both corners with a
margin of 0.10 ns on its own extraction, in a constraint set that leaves
``scan_en`` free, so shift paths are repaired with the functional ones. The
sign-off's hold figures at both corners and in both modes are recorded for
the level.

15.6 Clock tree, wire and power
-------------------------------

The estimates below are against the low-power level (run r38), whose
implementation measures the derivative takes (section 15.9). The clock and
the logic switch as on the L, so the change lies in the wires.

=================================  ===============  =====================
Figure                             Low-power level  Compact, estimate
=================================  ===============  =====================
signal wire                        1.85 m           1.6 to 1.75 m
clock network power                4.16 mW          3.9 to 4.2 mW
workload power                     37.40 mW         37.1 to 37.5 mW
register skew of ``clk_dsp``       0.120 ns         under 0.150 ns
=================================  ===============  =====================

The core is 77.8% of the L's, so the tree's leaves and the signal wires are
a little shorter, and the SRAMs' 19.29 mW does not change. The goal of
38.6 mW is met with about 1.1 mW to spare.

15.7 Power grid and IR drop
---------------------------

The grid is that of section 9.5 over the rectangle: Metal1 rails along the
rows, TopMetal1 straps 3.60 um wide at a pitch of 37.92 um as the block's
supply pins, and Metal5 straps over every macro that join its Metal4 supply
pins. The chip's TopMetal2 straps, 150 um apart and at right angles to the
TopMetal1 straps, feed the block where they cross them, and the sign-off
analyses the drop from those points (a feed-point file of the level's own,
written from its layout). On the L the drop is 0.334 mV (run r38). The
rectangle draws the same current from a core 77.8% the size, and each cell
still lies within 19 um of a strap, so the drop is expected under 1 mV,
against the 24 mV limit at the typical corner. TopMetal2 holds nothing of
the block.

15.8 Scan chains
----------------

The chains are stitched by location as on the L (section 11): chains 0 to 6
take the ``clk_dsp`` flip-flops in horizontal bands of equal count from
south to north, each running east through the south half of its band and
back west through the north half, and chain 7 takes the ``clk_fabric``
flip-flops. The phase pipelines hold 45% of the ``clk_dsp`` flip-flops and
chains 4 to 6 only 43%, so chain 3 reaches from the butterfly channel into
the north band. The ports of chains 0 and 1 therefore lie at the mouth of
the spectrum channel, those of chains 2 and 3 just north of the AHB group
at about y = 700 um, and those of chains 4 to 6 at the mouth of the north
band. No chain ends on the first stage of a synchronizer.

15.9 Implementation
-------------------

The level has its own floorplan, pin and macro script and settings over the
block's and the low-power level's. It takes the low-power level's measures:
sink clusters of 100 um, clock gates moved to the middle of their registers
and split where their registers lie more than 220 um apart (the phase
pipelines' gates whole), gates beside their first tree buffer, power
recovery after setup repair, and the register balance of ``clk_dsp``. Each
is judged at placement or global route on the congestion map, the worst
paths and the layout picture before the detailed route. The final DEFs of
release 1.0, release 1.1, the fast grade and the low-power level must stay
as in run r38.

If the 1.92 mm2 outline does not route clean or does not close timing after
three different, well-founded attempts, the smallest outline that closes
stands, and the miss is listed with its figure and cause.

15.10 Results
-------------

The level signed off on its first full layout (run r41). The figures below
are the sign-off's and the project's own checks' on that layout, against
the low-power level's release run r38.

================================  ===================  ===================
Figure                            Low-power level      Compact level
================================  ===================  ===================
die                               2,993,363 um2 (box)  1,911,254 um2
utilization, placed and final     56.02%, 58.0%        71.92%, 74.97%
cells placed, cell area           42,443, 599,639 um2  42,466, 608,169 um2
signal wire                       1.852 m              1.757 m
workload power                    37.398 mW            38.324 mW
clock network                     4.156 mW             4.847 mW
setup, func slow                  +0.515 ns            +0.442 ns
hold, worst (shift, fast)         +0.071 ns            +0.086 ns
advance enable                    +1.025 ns            +1.045 ns
SRAM reads                        +0.958 ns            +0.900 ns
register skew ``clk_dsp``         0.120 ns             0.118 ns
clock-path slew, slow             0.096 ns             0.092 ns
IR drop, VDD                      0.334 mV             0.353 mV
================================  ===================  ===================

The budgets of section 15.5 held: the advance enable kept the L's margin,
the multipliers and the SRAM reads lie within 0.08 ns of the L's, and the
window unit's bank writes kept +2.891 ns. The estimates of section 15.6
held for the wire and the skew, but not for the clock network, which drew
0.69 mW more than on the L, since the clock stage grew more tree buffers to
``sg13g2_buf_8`` and the balance put more buffers in front of early
branches (run r41). The workload power of 38.32 mW stays under the 38.6 mW
goal. Of the low-power level's measures, the sink clusters, the gate moves,
the split (12 gates) and the register balance acted as on the L, and power
recovery took its own result back as it saved no area (run r41). Release
1.5 makes the tree's leaf buffers smaller, drops power recovery and repairs
the crosstalk bounds on this level; its figures are in section 16.8.


16. Release 1.5: Electromigration and Crosstalk
===============================================

Release 1.5 adds two analyses that the sign-off command does not make, as
checks of the project's own on the final layout of every level: the wire
and via currents against the kit's current-density limits, and the effect
of coupling capacitance on timing and on nets where a glitch is a failure.
The RTL, the bench and the limits are those of release 1.4. Release 1.0 and
the ECO layout of release 1.1 keep their final DEFs; the fast grade, the
low-power level and the compact derivative are repaired where an analysis
fails and signed off again.

16.1 Current-density limits
---------------------------

The limits are the average DC current densities of the kit's technology
LEF (``DCCURRENTDENSITY AVERAGE``), read at run time. The SG13G2 Process
Specification, section 2.15 Maximum Current Densities, gives the same
figures for a lifetime of 11 years at 105 C; it gives no other temperature.

==========  ==================  =====================================
Layer       Technology LEF      Process Specification, section 2.15
==========  ==================  =====================================
Metal1      1 mA/um             1 mA/um above 0.36 um; 0.36 mA flat
                                from 0.16 to 0.36 um
Metal2-5    2 mA/um             2 mA/um above 0.3 um; 0.6 mA flat
                                from 0.2 to 0.3 um
TopMetal1   15 mA/um            15 mA/um
TopMetal2   16 mA/um            16 mA/um
Via1-4      0.4                 0.4 mA per via
TopVia1     1.4                 1.4 mA per via
TopVia2     10                  10 mA per via
==========  ==================  =====================================

Wires are held to the LEF's figure times their width, which for the
narrow wires is stricter than the specification's flat figure. For the cut
layers the two sources disagree on the unit: the LEF/DEF Language
Reference reads a cut layer's ``DCCURRENTDENSITY`` in mA per square micron
of cut, which would give a 0.19 x 0.19 um Via1 cut 0.0144 mA, while the
Process Specification states its figures in mA per via. The kit's LEF
carries the Process Specification's per-via numbers in that field, so the
check reads a cut layer's figure per cut, as the kit's own document
defines it. The check also reports every item under the per-area reading;
under it only single-cut vias of clock nets fail (section 16.6).

16.2 Currents
-------------

Each level is analysed at its highest average current: the fast corner's
supply of 1.32 V and libraries (the SRAMs' fast views at 1.32 V), the
sign-off's extraction at maximum RC, the level's own clock periods from
its functional constraints, and the switching activity of the sign-off's
workload run on the final netlist, read into the power analysis pin by
pin. At the fast corner the workload draws 1.27 to 1.28 times the
sign-off's workload power at the typical corner (section 16.6).

- Power grid. The grid is solved for its wire currents with each cell's
  and SRAM's power as a current load, fed only at the feed points of the
  level's power table: where the chip's TopMetal2 straps, 150 um apart,
  cross the block's TopMetal1 straps. Every piece of the VDD and VSS grid
  on Metal1 to TopMetal1 is held to its layer's limit at its width, and
  every via array, from the Metal1 rails up to the Metal5 straps and from
  Metal5 to TopMetal1, to its cut count times the per-cut limit.
- SRAM supply connections. Each macro's current, from the power analysis
  at the fast corner, is put whole on each of its supply pins (``VDD!``,
  ``VDDARRAY!``, ``VSS!``) and spread evenly over the cuts of the Via4
  arrays that join that pin to the Metal5 straps; an array takes the
  larger of that share and the grid solution's own current.
- Signal and clock nets. Every routed net is rebuilt as a tree from its
  driver over the DEF's wire pieces and vias to the pins of its loads. The
  current through a wire piece or via is the capacitance downstream of it
  (wire and load pins) times the supply times the net's transition rate:
  two transitions a cycle on a clock net, the workload's toggle rate of
  the driver on other nets, and one transition a cycle of ``clk_dsp`` on a
  net without a measured rate. Wire capacitance per piece follows the
  technology LEF's area and edge figures, scaled so that each net's total
  equals the sign-off's extraction.

16.3 Crosstalk bounds on timing
-------------------------------

The sign-off extracts with coupling turned into ground capacitance and
scales all capacitance by 1.12 at the slow corner and 0.88 at the fast one.
The crosstalk check extracts each final layout again with the same
extractor, rules and cut resistances but keeps each coupling capacitance
between its two nets, and times two bounds in both modes, with the
constraints' uncertainties and derates and propagated clocks:

- setup at the slow corner, all capacitance x1.12 and every coupling
  capacitance counted twice, as if each neighbour switched against the
  path;
- hold at the fast corner, all capacitance x0.88 and coupling counted zero
  times, as if each neighbour switched with it.

Each bound fails below zero. With coupling counted once the check's
sessions give the sign-off's figures to 0.1 ps, which ties the bounds to
the signed-off parasitics.

16.4 Coupled noise and noise margins
------------------------------------

A glitch is a failure on the nets that hold a level while others switch:
every net of the ``clk_dsp`` and ``clk_fabric`` trees (a glitch is an extra
edge), each domain's reset from its synchronizer to every reset pin, the
``scan_en`` and ``test_mode`` trees, and the data inputs of every
synchronizer's first flip-flop. For each such net the check bounds the peak
coupled noise twice, at the fast corner's 1.32 V:

- bound 1: the supply times the net's coupling over its total capacitance
  (ground, coupling and receiver pins at maximum RC), the charge shared
  with a net that nothing holds;
- bound 2: with the driver holding the net, each aggressor i a ramp of its
  fastest transition t_i at the fast corner, summed over all aggressors
  switching together:
  V x (C_i / C_total) x (tau / t_i) x (1 - exp(-t_i / tau)),
  tau = R_hold x C_total. R_hold is the driver's weakest holding
  resistance, from the slope of its output transition against load at the
  slow corner over ln 4 (the library's 20 to 80% thresholds), plus the
  net's wire resistance.

A net passes where bound 2 is within the smallest noise margin of its
receivers, on the side that the net holds. The margins are DC noise
margins of the receiving cells' first stages, derived from the kit's cell
netlists and MOS models in ngspice (``flow/noise_margin.py``, table
``flow/noise_margin.tsv``): each input is swept from 0 V to the supply and
back with every other input held in every combination and each stored
latch state, and the unity-gain points of the nodes it drives give VIL and
VIH; NML = VIL, NMH = VDD - VIH, the least over the three timing corners
and the kit's skewed MOS corners sf and fs at 1.08 V and 125 C. The least
margins are 0.393 V low and 0.391 V high, both at a skewed corner (0.452 V
over the timing corners alone); a scan flip-flop's ``SCE`` has 0.435 and
0.419 V, its ``CLK`` 0.435 and 0.422 V. The SRAMs' clock pins, for which
the kit gives no transistor model, take the least margin of the standard
cells. DC margins are the conservative side: a short glitch is filtered
better than a level.

16.5 Findings on the release 1.4 layouts
----------------------------------------

Both checks ran on the five final layouts of run r42 (run r43). The
electromigration check found no item over its limit on any level with the
per-cut reading:

==========================  ==========  ==========  ==========  ==========  ==========
Figure (run r43)            1.0         1.1 ECO     fast        low-power   compact
==========================  ==========  ==========  ==========  ==========  ==========
power, fast corner (mW)     54.59       54.60       62.93       47.85       48.89
ratio to sign-off power     1.271       1.271       1.273       1.279       1.276
grid Metal1 rail            0.103       0.103       0.138       0.084       0.076
clock via (per cut)         0.120       0.120       0.135       0.125       0.109
signal via (per cut)        0.029       0.029       0.030       0.022       0.025
clock vias over, per area   371         371         415         326         440
==========================  ==========  ==========  ==========  ==========  ==========

The ratios are the worst current over its limit. The grid's rails carry
the most of the supply items, at a tenth of their limit; its via arrays,
the SRAM connections and TopMetal1 stay under 0.015. The clock tree's
single-cut vias near its ``sg13g2_buf_8`` drivers carry the most of any
via, 0.054 mA at worst, an eighth of the per-cut limit, and 3.75 times
the per-area one.

The crosstalk check failed on every level:

==========================  ==========  ==========  ==========  ==========  ==========
Bound (run r43)             1.0         1.1 ECO     fast        low-power   compact
==========================  ==========  ==========  ==========  ==========  ==========
setup, func (ns)            +0.568      +0.568      -0.008      -0.146      -0.662
  sign-off's figure         +0.928      +0.928      +0.307      +0.515      +0.442
hold, worst mode (ns)       -0.013      -0.013      -0.004      +0.008      -0.041
  sign-off's figure         +0.099      +0.100      +0.098      +0.071      +0.086
test-tree nets over margin  6           6           4           13          21
synchronizer inputs over    1           1           0           1           0
clock and reset nets over   0           0           0           0           0
==========================  ==========  ==========  ==========  ==========  ==========

Causes, from the worst paths and nets:

- Hold. Every miss is a data input of an SRAM: the FFT bank writes
  (``butterfly_second_q`` to ``A_DIN``) on the L and the accumulator
  writes (``sum_write_data`` to ``A_DIN``) on the rectangle. Their long
  data nets carry as much coupling as ground capacitance; on release 1.0,
  two nets of 193 and 302 um lose 0.166 ns when their 60 fF of coupling is
  taken away, and the SRAM's hold time leaves no margin for it.
- Setup. The misses lie in the FFT multipliers' partial products
  (``difference_q`` to ``partial_q``), behind chains of ``sg13g2_inv_1``
  and ``sg13g2_inv_2`` that setup repair left on long Metal5 runs. On the
  compact layout one such net has 43.7 fF of coupling against 26.1 fF of
  ground, and the path loses 1.10 ns when the coupling counts twice.
- Quiet nets. The ``scan_en`` and ``test_mode`` trees, built by the
  repair for slew alone, end in ``sg13g2_inv_1`` to ``sg13g2_buf_2``
  drivers on nets of 60 to 150 fF that run beside switching nets for 100 to
  220 um; their holding resistance of 1.8 to 4.5 kOhm lets up to 0.82 V
  through. One synchronizer input, driven by a flip-flop across 190 um of
  Metal2, is the other kind. The clock nets, driven by the tree's buffers,
  stay under 0.27 V against margins of 0.39 V and more, and the resets
  under 0.27 V.

16.6 Repairs
------------

Release 1.0 and the ECO layout of release 1.1 stay as signed off in run
r42: their misses are listed with their figures in the pending list and in
the Spectrum Engine Release Notes, and the chip's owner is told of them in
the Spectrum Engine Integration Notes. The fast grade, the low-power level
and the compact derivative gain a layout stage after their last repair
stage (``flow/spectrum_engine/xtalk.tcl``), which repairs at the cause:

- a quiet net over its margin takes a larger driver of the same kind
  (buffer or inverter), the smallest whose holding resistance brings bound
  2 under 85% of the margin, estimated from the check's own figures;
- where no size suffices, or the driver is a flip-flop, the net takes a
  non-default rule of double spacing on every layer and is routed anew;
- setup and hold are repaired on the check's own parasitics, coupling
  counted twice at the slow corner and not at all at the fast corner, with
  margins of 0.03 and 0.02 ns;
- only new and resized cells are legalized and only changed nets are
  routed anew, and the check runs again; the stage stops after three rounds
  and fails if a bound still fails.

The stage starts from the last repair stage's database and hands the fill
stage its own. Its cost on each level is given in section 16.8.

16.7 The compact derivative's clock network
-------------------------------------------

The compact derivative's clock network drew 4.85 mW against the low-power
level's 4.16 mW and the plan's 3.9 to 4.2 mW (section 15.6, run r41). The
two levels' clock trees compare as below (run r44, from the clock stage's
logs, the final DEFs of run r42 and the sign-off's power by instance).

===========================================  ==================  ==================
Figure (run r44)                             Low-power level     Compact, r42
===========================================  ==================  ==================
clock network power (sign-off)               4.156 mW            4.847 mW
  internal, switching                        2.434, 1.721 mW     2.975, 1.871 mW
leaf buffers; of them ``sg13g2_buf_8``       592; 140            573; 322
slew at those ``buf_8`` leaves (aim 82.5)    48.6 ps             45.6 ps
sinks a leaf; leaf span                      6.4; 57 um          6.6; 49 um
leaf wire; its capacitance                   40.3 mm; 4.72 pF    35.1 mm; 4.35 pF
buffer levels from the pin to a register     9 to 10             10 to 12
mean arrival at the clock gates              0.938 ns            1.177 ns
balance buffers at the clock stage           3                   38
tree buffers ``buf_2/4/8/16`` (final)        69/433/354/35       91/238/571/44
===========================================  ==================  ==================

The leaves are not the cause: they are shorter and carry less capacitance
than on the L, and the clusters are tighter. The tree builder drove more
than half of the compact derivative's clusters with ``sg13g2_buf_8`` at
edges of 46 ps, far sharper than its aim of 82.5 ps, on the latest
branches: it sized them for delay, not for load, and the larger cells'
internal power is about 0.54 of the 0.69 mW. The rest lies in a trunk two
levels deeper, whose first branch stands 340 um south of the north-edge
clock pin (about 0.4 mW more in the full-rate inner buffers), offset in part
by a cheaper balance in the last repair stage.

The measure (``flow/compact/clock_leaves.tcl``) follows the tree edge
repair at the clock stage: each leaf buffer takes the next smaller size
while every register that it drives stays within the slew aim, in rounds,
and the register balance then runs as before. On the compact layout 341
leaf buffers became smaller. With them, the low-power level's power
recovery kept its result on this outline where before it took it back,
saving 0.06 mW of other logic for 0.26 ns of routed setup slack, which the
crosstalk bound of setup needs; the level therefore recovers no power. The
deeper trunk stays: a compact-only setting did not move the tree's first
branch, and telling the builder to drive every leaf with ``sg13g2_buf_4``
saved about 0.57 mW in a trial but left 0.133 ns of skew after the balance
against its 0.110 ns window (run r44).

16.8 Results
------------

The release run r46 rebuilt every level from a clean checkout; the
repaired levels' DEFs equal those of run r45, and release 1.0's and the
ECO layout's those of run r42. Figures of the two checks and the sign-off
on each level:

==========================  ==========  ==========  ==========  ==========  ==========
Figure (run r46)            1.0         1.1 ECO     fast        low-power   compact
==========================  ==========  ==========  ==========  ==========  ==========
EM, worst ratio             0.120       0.120       0.138       0.125       0.110
EM, clock vias over/area    371         371         415         326         305
setup bound, func (ns)      +0.568      +0.568      +0.019      +0.173      +0.103
hold bound, worst (ns)      -0.013      -0.013      +0.084      +0.008      +0.053
quiet nets over margin      7 (open)    7 (open)    0           0           0
least glitch headroom (V)   -0.048      -0.048      +0.036      +0.001      +0.001
setup, func, sign-off (ns)  +0.928      +0.928      +0.290      +0.516      +0.901
hold, worst, sign-off (ns)  +0.099      +0.100      +0.098      +0.071      +0.065
workload power (mW)         42.94       42.94       49.46       37.40       37.94
clock network (mW)          5.78        5.78        7.62        4.16        4.38
==========================  ==========  ==========  ==========  ==========  ==========

The repairs cost the fast grade 0.017 ns of setup at the sign-off
(+0.307 to +0.290 ns) and 0.03 mW, and the low-power level nothing
measurable (run r45). On the compact derivative the clock measure and the
end of power recovery gave back 0.46 ns of setup and 0.38 mW, and took
0.021 ns of its shift-mode hold at the fast corner (+0.086 to +0.065 ns,
measured before the repair stage ran, run r44). Every repaired level's register skew (0.115 to 0.123 ns),
clock-path slew (0.090 to 0.098 ns) and IR drop (0.295 to 0.399 mV) stay
within their limits. The compact derivative's goals hold: 1,911,254 um2,
37.94 mW against 38.6 mW and 3,113 cycles a segment.


17. Release 1.6: Production Test
================================

Release 1.6 adds manufacturing test of every level: a capture mode in the
sign-off, stuck-at patterns with their coverage from the project's own
pattern generator and fault simulator, the patterns proved on each final
netlist in Verilator, and the test views for the chip. The RTL, the bench,
the limits and every level's final DEF are those of release 1.5.

17.1 Test mode
--------------

``test_mode`` is 1 for the whole test. It bypasses both reset
synchronizers, so that ``rst_dsp_n`` and ``rst_fabric_n`` drive the reset
pins of their domains directly. Every flip-flop is a scan flip-flop
(``sg13g2_sdfrbpq``) on one of eight chains; chains 0 to 6 shift on
``clk_dsp`` and chain 7 on ``clk_fabric``. Every clock gate
(``sg13g2_slgcp_1``) takes ``scan_en`` on its test enable. The test pins
are listed below.

=================  ====  ==========================================================
Pin                Dir   Use in test
=================  ====  ==========================================================
``test_mode``      in    1 throughout
``scan_en``        in    1 in load and unload, 0 in the capture or reset cycle
``scan_in[7:0]``   in    chain data in load, 0 in the capture or reset cycle
``scan_out[7:0]``  out   chain data, strobed in every load and unload cycle
``clk_dsp``        in    40 ns, pulses in every shift cycle and in ``clk_dsp`` captures
``clk_fabric``     in    40 ns, pulses in every shift cycle and in ``clk_fabric`` captures
``rst_dsp_n``      in    1, except 0 in the reset cycle of a ``rst_dsp_n`` pattern
``rst_fabric_n``   in    1, except 0 in the reset cycle of a ``rst_fabric_n`` pattern
data inputs        in    0 in shift, the pattern's values in its capture or reset cycle
data outputs       out   strobed in the capture cycle, never in shift
=================  ====  ==========================================================

17.2 Test cycle
---------------

Every test cycle lasts 40 ns (25 MHz). Inputs change at 0 ns, outputs are
strobed at 28 ns, and a clock that pulses in the cycle rises at 30 ns and
falls at 35 ns. An input therefore changes 10 ns after the previous clock
edge, and an output launched by that edge is strobed 38 ns after it and
2 ns before the next edge. The timing keeps inside the budgets that the
shift and capture modes' constraints assume: every input at most 10 ns after
an edge, and every output valid 10 ns before the next edge, which leaves
8 ns for the chip's pads ahead of the strobe. A pulsed clock is high for
5 ns. The cells' pulse-width limits are at most 0.36 ns at the clock paths'
0.11 ns slew limit and 2.1 ns at the 1.0 ns slew limit of other nets, and
the SRAMs' 0.4 ns (slow corner Liberty), so the 5 ns pulse and the 20 ns
reset pulse meet them. The sign-off times the clocks with its default
waveform, high for 20 ns, so its pulse-width figures do not describe the
tester's pulse.

17.3 Pattern sequence
---------------------

A pattern is a load, one capture or reset cycle, and an unload. The load
shifts L cycles, where L is the length of the longest chain of the level's
netlist. A chain of length l < L gets L - l padding bits of 0 first, which
pass through the chain and leave it during the load. The unload of one
pattern is the load of the next: each ``scan_out`` is strobed before every
shift edge, so the first strobe after a capture shows the chain's last
flip-flop, and strobe k shows the flip-flop k - 1 places from that end. On a
chain of length l only the first l strobes of an unload are compared; the
later ones show the next load's padding. The last pattern's unload shifts
with ``scan_in`` at 0.

1. Load: ``scan_en`` = 1, both resets 1, data inputs 0, both clocks pulse in
   every cycle, ``scan_in`` carries the chain data.
2. Capture cycle: at 0 ns ``scan_en`` falls to 0, ``scan_in`` goes to 0 and
   the data inputs take the pattern's values. At 28 ns the data outputs are
   strobed. At 30 ns one clock pulses, ``clk_dsp`` or ``clk_fabric`` as the
   pattern names; the other stays low.
3. Reset cycle, in a reset pattern in place of the capture cycle: at 0 ns
   ``scan_en`` falls and the named reset port falls to 0, at 20 ns it rises
   again; no clock pulses and no output is strobed.
4. Unload: ``scan_en`` = 1 again at 0 ns of the next cycle, and L shift
   cycles with the next pattern's load.

Pattern 0 is the chain test: a load of the repeating sequence 0011
followed by L further shift cycles that unload it, with no capture cycle
between; those L cycles are also pattern 1's load. The strobes of pattern
0's own load show the power-up state and are not compared. The chain test
fails where a chain does not shift or corrupts what it shifts, so it
detects faults that stop a flip-flop's clock or reset it, break the scan
path or keep ``scan_en`` from a scan-enable pin. It does not detect a fault
that acts only in a capture, such as a scan-enable pin stuck at 1, nor a
fault on an SRAM's clock branch (class SO, section 17.7).

17.4 Capture
------------

A capture pulses one clock, so only the flip-flops of that clock's domain
take a new value; the other domain's flip-flops keep what the load put in
them. The capture follows the last load edge by one cycle (40 ns), so every
path into a capturing flip-flop, from its own domain or from the other, is
launched by that load edge and has 40 ns. The capture mode times these
paths at every corner, and bounds the paths between the clocks by the
functional crossing bound of 8.51 ns (7.50 ns on the fast grade). No path
between the clocks is held by a hold check in a capture, because no edge of
the other clock falls within 40 ns of the capture edge. The pattern
simulation (section 17.9) asserts in every capture cycle that exactly one
clock pulses and ``scan_en`` is 0, and in every reset cycle that no clock
pulses, so the exceptions between the clocks, which the capture mode shares
with the functional and shift modes through the common constraints, hold in
test too.

A flip-flop captures the value at its data pin with ``scan_en`` = 0. A
flip-flop behind a clock gate captures only where the gate's enable was 1
before the edge: the gate's latch is open while the clock is low, so it
holds the enable computed from the loaded state and the data inputs, and a
gated flip-flop whose enable is 0 keeps its loaded value, which the unload
then shows. Where an unknown reaches the enable, the flip-flop's expected
value is X unless its data equals its loaded value. In shift, ``scan_en`` = 1 opens every clock gate.

A synchronizer's stages are scan flip-flops like any other. Its first stage
captures the other domain's signal, which is stable from the load, so the
captured value is defined. A reset synchronizer's first flip-flop captures
the reset port, which is 1 in a capture cycle, and its second captures the
first's loaded value; in test mode neither drives any reset pin.

17.5 Resets, memories and unknown values
----------------------------------------

Both reset ports are 1 in load, unload and capture. A reset pattern takes
its port to 0 for 20 ns with the clocks stopped, so every flip-flop on that
reset goes to 0 and the unload shows which did. The port is released 50 ns
before the next clock edge; the capture mode times that recovery against
one 40 ns period at every corner.

The SRAMs are clocked by the ungated clock trees and so are clocked in
every shift cycle, with whatever their address, enable and data pins carry
from the chains. Their contents and outputs are therefore unknown at every
capture. The patterns take every SRAM output as unknown (X), and the
specification gives no SRAM a defined output in test. Any unload or output
bit whose value follows from an unknown is X in the expected data and is not
compared. The generator computes the unknowns in three values (0, 1, X),
gate by gate. This is pessimistic where an unknown reconverges: an XOR of
an unknown with itself is X, although its value is 0, so such a bit is
masked although the SRAMs cannot change it. It is never optimistic, so no
compared bit can depend on an SRAM.

The data inputs are held at 0 in shift and take the pattern's values for
the capture or reset cycle. The data outputs are strobed only in a capture
cycle, before the clock pulses, so they show the logic between the loaded
flip-flops and the outputs. ``scan_out`` is observed only by the unload.

17.6 Capture mode timing
------------------------

The capture mode (``capture``) sets ``test_mode`` = 1, ``scan_en`` = 0 and
``scan_in`` = 0 by case analysis and runs both clocks at 40 ns. Its
constraints file takes the common clocks, uncertainties (0.25 and 0.60 ns
setup, 0.05 ns hold), derates, port budgets, crossing bounds and reset
bounds of the shift mode unchanged, and adds no exception of its own. The
sample stream's inputs get a maximum input delay of 10 ns in place of
3.4 ns, since the test cycle changes them 10 ns after an edge, and
``iq_ready`` and ``irq`` a maximum output delay of 10 ns, so that every
output is valid 10 ns before the strobe's edge. The
specification's limits have no entry for this mode, so each level's
sign-off configuration gives the two clocks the shift mode's period and
uncertainties for it. The crossings check takes the reset ports' direct
path to the reset pins in this mode as a listed bypass, since the test
protocol changes a reset port only with the clocks stopped.

Every mode holds ``scan_en`` constant, so none times its own transitions.
The project's scan-enable check (``make check-scan-enable``) times them in
the open timer on each level's final layout and the sign-off's
extraction: ``scan_en`` changes 10 ns after an edge of either clock, and
must reach every scan-enable pin of a flip-flop and every test-enable pin of
a clock gate with setup and hold met at the next edge, at the slow corner
with maximum RC and at the fast corner with minimum RC.

17.7 Faults and their classes
-----------------------------

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every pin of
every cell of a level's final netlist, the SRAM macros' pins included, and on
every port bit. Antenna diodes are left out and counted, and so are the
fillers, which the final DEF holds and the netlist does not; the levels have
no tap or decap cells. Equivalent faults are collapsed: a driver's output
and the single pin that its net loads, and a cell input stuck at a value
that forces the cell's output, with that output stuck at the forced value,
transitively. Coverage is reported over both lists. Each fault is put in
one class.

=====  ==========================  ================================================================
Class  Name                        Meaning
=====  ==========================  ================================================================
DT     detected                    a capture or reset pattern shows it at a compared bit
DC     detected by the chain test  pattern 0 shows it
TI     tied                        the site is constant at the stuck value with ``test_mode`` = 1
TM     blocked by the test mode    the solver finds a test only with ``test_mode`` free, or only
                                   with both it and the SRAM outputs free
RE     redundant                   the solver proves that no loaded state and no inputs show it
SO     behind an SRAM, unobserved  no path leads from the site to a flip-flop or an output but
                                   through SRAM input pins
SC     behind an SRAM, uncontrol.  the solver finds a test only with the SRAM outputs free
AB     aborted                     it acts in shift and the chain test is not shown to detect it
                                   from every start state, or the solver stopped at its conflict
                                   limit
=====  ==========================  ================================================================

Fault coverage is DT and DC over all faults; test coverage is DT and DC
over all faults but the untestable classes TI, TM and RE. SO, SC and AB
count as undetected in both. A fault that acts in shift is DC only with one
of the proofs of section 17.8 that the chain test detects it whatever the
flip-flops and latches held at the start; the coverage report counts the DC
faults by proof.

17.8 Pattern generation
-----------------------

The patterns are made by the project's own generator (``flow/atpg/``), since
no ATPG tool is installed. ``generate.py`` reads the final netlist and the
cells' functions from the slow corner's Liberty, decomposes every cell into
gates, gives every input pin on a net with more than one load its own
branch signal, so that a fault on it acts on that pin alone, and writes the
model, the fault list and its collapsing. The fault simulator ``fsim``, in
C++, simulates three values (0, 1, X) bit-parallel over 64 patterns a word
with the capture semantics of sections 17.3 to 17.5, and each fault by
propagating its effect only through its fan-out.

A fault whose site can change what the chains do in shift (it lies in the
shift-time fan-in of a flip-flop's scan data, scan enable, clock or reset
pin, of a clock gate's clock or test enable, or of a scan output, and its
stuck value differs from the site's value in shift) is simulated only in
the chain test, sequentially over its 2L shift cycles, with 256 faulty
machines a pass. The chain test starts from an unknown state; a fault that
it does not show from there is simulated again from both values of the
first flip-flop of each chain that failed to shift, and counts as detected
only where both runs show it. Every other fault is simulated in the
capture frame.

A shift-acting fault that neither run shows is simulated a third time under
the supposition that every strobe of the unload equals its expected value.
In each chain, the flip-flops behind the last one that may miss a shift or
see its reset pin other than 1 shift at every edge over a scan path that the
fault does not reach, so under the supposition each of them holds, in every
cycle whose value a strobe shows, exactly that strobe's expected value. The
run starts at X and takes those values as the flip-flops' states. Where the
faulty circuit computes a known state other than one of them, the
supposition is false, so the unload differs from the expected one from
every start state and the fault is DC. A fault whose effect a loop of
flip-flops can carry through the unload in step with the repeating 0011
escapes all three runs, as it should, since some start state makes it pass.

The generator first applies random patterns in blocks of 64 (52 ``clk_dsp``
captures, 10 ``clk_fabric`` captures and one reset pattern of each port a
block) and keeps only those that detect a new fault, until eight blocks
add nothing. For each fault left, a SAT solver (CaDiCaL 1.9 through
python-sat) solves a two-rail (0, 1, X) model of the capture frame with the
fault's effect over its fan-out, trying a ``clk_dsp`` capture, a
``clk_fabric`` capture and the reset patterns in turn, with a limit of
200,000 conflicts a try. A test found is filled at random from the seed and
simulated with the rest, so that it drops every fault it also detects. An
unsatisfiable fault is tried again with the SRAM outputs free (SC where that
finds a test), with ``test_mode`` free (TM), and with both free (TM, a site
between an SRAM output and a read bypass), and is otherwise redundant (RE). The set is then compacted: simulated in reverse order, a pattern that
detects no fault that a later one has not already detected is dropped,
until a pass drops nothing. Every expected value is then computed again
from the final set. The seed, the thread count and the conflict limit are
given on the command line, and a second run with the same ones writes the
same files.

The generator's and fault simulator's own tests (``make atpg-test``, run in
CI) run on small netlists and models written for them in
``tests/cases/atpg/``: hand-computed detections, a redundant fault proved, X
from an SRAM masking a bit, a gated flip-flop holding with its enable low, a
reset pattern, a chain test finding a broken link, scan enables closing
loops of flip-flops that the argument from the unload proves or must leave,
each checked from every start state, equal results on 1 and 4 threads, the
collapsed counts of a circuit worked by hand, and a failure on each kind of
bad input.

17.9 Patterns on the final netlists
-----------------------------------

Every level's patterns are applied to its final netlist in Verilator
(``flow/atpg/pattern_sim.py``) through the block's ports, exactly as sections
17.2 to 17.5 say, with the cells built from Liberty, the clock gate's own
model and the kit's SRAM models, whose memories are filled word by word from
the run's seed. A C++ bench reads the pattern file and the chain file,
applies the chains' inversions and padding, overlaps each unload with the
next load, and compares every expected bit that is not X. It asserts the
protocol in every cycle: one clock and ``scan_en`` = 0 in a capture cycle, no
clock in a reset cycle and the reset port released in it. The patterns run
twice, from two random start states and the second time in reverse order,
so that a bit wrongly marked as known, which would follow the SRAMs'
contents, differs between the runs; the run fails on any compared bit that
differs. ``make signoff`` runs this on every level.

The fault simulator is checked against the netlist (``make test-faults-LEVEL``,
run in ``make signoff``): a random sample, from a fixed seed, of 200 detected
faults and 50 undetected ones, each made switchable in one instrumented copy
of the netlist, is run, a detected fault with the pattern that detects it (the
chain test for DC) and an undetected one with every pattern. The check fails
where a fault classed as detected is missed, or where a fault classed as
untestable (TI, TM, RE) is detected; an undetected fault of another class
that the netlist run detects is listed as a pessimistic verdict.

Each check of this section was seen to fail on a bad input: a flipped
expected bit, the patterns applied with ``scan_en`` held high through the
capture, and a fault list with an undetected fault moved to DT.

17.10 Test views
----------------

``make views`` and each level's views target (``make fast-views``,
``lp-views``, ``compact-views``) write the level's test views into the
folder ``test/`` of its views: the STIL file (IEEE 1450-1999) with the
signals, the 40 ns waveform table, the scan structures with every chain's
cells by instance, the load and unload procedure, the capture and reset
procedures and every pattern; the chain description (``chains.tsv``: each
chain's scan input and output, clock, length and flip-flops in order from
the scan input, with the inversions to each); and the coverage report. The
read-back targets parse the STIL again into patterns, compare them with the
generator's, simulate them again on the final netlist, and compare the
chain description with a fresh trace of the netlist's own connections.

The low-power level and the compact derivative from release 1.7 add the
tester procedure of their memory test, written by ``flow/atpg/memory_test.py``
as a readable procedure (``spectrum_engine_memory_test.txt``) and as STIL
(``spectrum_engine_memory_test.stil``). Its tester cycle is one ``clk_dsp``
period of 8.51 ns, so that the test runs at its functional clock, and one bus
cycle of ``clk_fabric`` spans three tester cycles (25.53 ns): the inputs
change at the start of the first, the outputs are strobed at 3 ns of the
second and ``clk_fabric`` rises at 6.5 ns of the second. ``test_mode`` and
``scan_en`` stay at 0. The procedure resets both domains for 8 bus cycles,
reads STATUS (0x0000_0000), writes 0x0000_0001 to TEST_CONTROL, waits 8 bus
cycles, reads TEST_STATUS (running, 0x0000_0001), waits 29,000 bus cycles
(87,000 ``clk_dsp`` cycles, 0.740 ms), and reads STATUS (0x0000_0000),
TEST_STATUS (0x0000_0002) and TEST_RESULT 0 to 7 (0). Every data phase ends at
the first bus cycle with ``ahb_hreadyout`` = 1, a STIL MatchLoop of at most 16
bus cycles. ``make test-memory-lp`` and ``test-memory-compact`` (in ``make
test-lp`` and ``test-compact``) simulate the procedure on the final netlist in
Verilator with the cells built from Liberty, the clock gate's model and the
kit's SRAM models, from two random start states, and time the test by reading
STATUS in place of the wait. ``make test-memory-bad-lp`` and
``test-memory-bad-compact`` pass only where the procedure with one expected
TEST_STATUS bit flipped fails at that bit. The read-back parses the STIL
again, compares it with the procedure and simulates it.

17.11 Coverage and the design change it would take
--------------------------------------------------

Each level's coverage from the release run is given below, on both fault
lists; the classes of each level are in its coverage report.

==============================  ==========  ==========  ==========  ==========  ==========
Figure (run r49)                1.0         1.1 ECO     fast        low-power   compact
==============================  ==========  ==========  ==========  ==========  ==========
faults, uncollapsed             272,092     272,176     273,708     273,916     274,442
faults, collapsed               190,736     190,794     191,286     191,404     191,396
test coverage, collapsed        95.99%      96.00%      96.01%      95.93%      96.04%
test coverage, uncollapsed      93.98%      93.99%      94.24%      93.98%      93.87%
fault coverage, collapsed       93.57%      93.57%      93.58%      93.49%      93.60%
fault coverage, uncollapsed     90.71%      90.71%      90.97%      90.71%      90.62%
DT, uncollapsed                 210,611     210,678     210,958     211,733     211,648
DC                              36,201      36,223      38,030      36,746      37,050
TI                              9,267       9,267       9,267       9,267       9,267
TM                              4           4           4           8           4
RE                              205         206         231         238         242
SO                              10,244      10,244      9,748       10,154      10,378
SC                              2,574       2,574       2,364       2,439       2,677
AB                              2,986       2,980       3,106       3,331       3,176
patterns                        837         818         875         927         947
==============================  ==========  ==========  ==========  ==========  ==========

Of release 1.0's aborted faults, 2,981 act in shift and 5 stopped at the
solver's limit.

Test coverage meets 95% on the collapsed list of every level and misses it
on the uncollapsed list by about one point. Three classes hold it down on
release 1.0: SO (3.8% of the faults), logic whose only observation is an
SRAM input pin (data 5,584 faults, address 1,664, control 334, and the tie
cells of the BIST and bit-mask pins 2,662); AB (1.1%), scan-enable pins
stuck at 0 and ``scan_en`` tree buffers whose effect the three-valued chain
test cannot show from an unknown start; and SC (0.9%), logic behind the SRAM
outputs, which are unknown at every capture.

The smallest change found that lifts release 1.0 to 95% on the uncollapsed
list is a read bypass in test mode on 80 data bits of the four FFT banks:
a multiplexer per bit that gives the bank's data output its data input
when ``test_mode`` is 1 (32, 31, 10 and 7 bits of ``u_bank_a0``, ``u_bank_a1``,
``u_bank_b0`` and ``u_bank_b1``, chosen by the SO faults that each bit's data
input alone observes). It was measured with the generator on an edited model
of release 1.0's netlist, not built. The candidates measured are listed
below.

===============================================  =====  ==========  =============  ==========
Change on release 1.0                            Cells  Area (um2)  Uncollapsed    Collapsed
===============================================  =====  ==========  =============  ==========
none                                             0      0           93.98%         95.99%
XOR observation of 92 SRAM input pins into 7     93     1,686       95.05%         96.49%
scan flip-flops
bypass of two whole banks (96 bits)              98     1,760       95.15%         96.73%
bypass of 80 bits on the four banks              84     1,488       95.01%         96.61%
bypass of all 8 SRAMs, address and control       513    9,288       96.74%         97.29%
pins observed by 9 scan flip-flops
===============================================  =====  ==========  =============  ==========

The 80-bit bypass adds 80 ``sg13g2_mux2_1`` and 4 ``sg13g2_buf_2`` for the
select's fan-out. Each bank data input net gains 2.7 fF of pin, which adds
at most 27 ps to its driver at the slow corner, where those pins have at
least 3.8 ns of setup slack. Each bypassed read path gains a multiplexer,
about 0.26 ns net of the SRAM's smaller load, which takes the worst touched
read slack from +1.46 to about +1.27 ns; the block's worst read path
(``u_window``, +0.93 ns) is not touched. The coverage counts the bypassed
output pins and the multiplexers' SRAM-side inputs as untestable. The
estimate leaves out placement, routing and a timing run, the buffers' own
faults (about 16), and simulation of the changed design's patterns.
Release 1.6 does not make the change. Release 1.7 puts a read bypass on
every SRAM of the low-power level and the compact derivative and adds
observation points chosen by measurement (section 18.8).


18. Release 1.7: Memory Test
============================

Release 1.7 adds a built-in self-test of the eight SRAMs and test points
for the stuck-at patterns. A host write starts a march test that runs on
every memory through the macros' own BIST ports and records, for each
memory, whether it failed and where it failed first. A read bypass in
test mode on every SRAM lets the patterns control the logic behind the
memories and observe the logic in front of them. The figures of this
section come from the RTL, its simulation and its synthesis. Figures that
need a layout are marked as estimates, and the layout run of the release
replaces them.

18.1 Scope
----------

The low-power level and the compact derivative carry the memory test. Their
RTL is the release 1.6 RTL of the low-power level with a third patch,
applied after the release 1.1 patch and the low-power patch. The patch adds
the two units below, each one module of the same name, and changes the SRAM
wrappers, the host interface, the ``clk_dsp`` side of the crossings, the
host memory port and the top level.

==========================  ==========================================  ======================================
Unit                        Instances                                   Function
==========================  ==========================================  ======================================
``memory_test_controller``  ``u_memory_test``                           march sequence, command registers of
                                                                        every BIST port, expected word, first
                                                                        failing address and background of
                                                                        each memory, test registers
``memory_test_collar``      ``u_collar`` in each single-port wrapper,   BIST memory enable and write data of
                            ``u_collar_a`` and ``u_collar_b`` in        one macro port, compare, fail flag and
                            ``sram_2p_512x32``                          lowest failing bit
==========================  ==========================================  ======================================

The ports, the pins and both outlines stay as in release 1.6. With
``test_mode`` = 0 and no access to the addresses 0x3000 to 0x303F, each
level behaves cycle for cycle as its release 1.6 RTL, so the sample
stream, the schedule of section 5 (3,113 cycles a segment in the workload
run), the registers and the sums do not change. The release 1.1 testbench
must pass unchanged on the new RTL and on both final netlists. The workload
power limit of 38.6 mW still applies, and the test logic is clock-gated
while no test runs.

An equivalence check that pairs the registers of the two designs cannot
show this, because the registers that release 1.7 adds have no partner,
and what must be shown is that they stay idle. An own sequential proof
(``make lp-test-equiv``) therefore runs release 1.6 and release 1.7 of the
level side by side from reset on the same inputs, with ``scan_en`` and
``test_mode`` at 0, no transfer addressed to 0x3000 to 0x303F, and each
clock domain stepping freely. Every unit whose text is the same in both
releases, and each SRAM core behind the selection of its BIST inputs, is
one box that both releases share. The proof shows by k-induction on z3
that the outputs, every register of release 1.6 and the inputs of every box
are equal in every reachable state, and that every register that release
1.7 adds holds 0. The exceptions are the clock gate enables, which reset
to 1, and the held test bit of the start request, which lemmas bound.
Three covers show a run start, a WINDOW write and a RESULT read reached
under the same assumptions. On the RTL of this section the proof closes
at induction length 1 (15 s) and the covers are reached (32 s).

The synthesis of the low-power level (``make lp-synth``, slow corner)
gives the figures below, release 1.6's from run r49. The compact
derivative lays out the same netlist.

=============================  ===============  ===============  ==================
Figure (synthesis)             Release 1.6      Release 1.7      Change
=============================  ===============  ===============  ==================
cells                          32,663           37,232           +4,569
flip-flops                     3,763            4,073            +310
clock gates                    68               78               +10
cell area                      462,505.7 um2    517,729.6 um2    +55,224 um2 (+11.9%)
=============================  ===============  ===============  ==================

Of the 310 flip-flops, 187 are in the controller, 117 in the nine collars
(7 for the fail flag and bit and 6 for the compare of section 18.6 in each)
and 6 in the crossings and the host memory port. The ten gates are the
controller's and one for each collar. The collars' compare registers and
the AND before each compare (section 18.6) account for 1,079 cells and
10,255 um2 of the figures above: the first version of the patch, without
them, gave 36,153 cells and 507,474.4 um2. With the new flip-flops at their
scan size (section 15.1) the block gains about 60,000 um2 of cells to
place, about 3.2 points of the compact derivative's core and 2.5 points of
the L's. The compact derivative's placed utilization of 71.9% would then
rise to about 75%, above the band of 70 +- 3% that section 15.1 sized the
outline for, so the rule of section 15.9 applies if the outline does not
close. On the L it rises from 56.0% to about 58.5% (estimates from the
synthesis). The layouts of run r50 placed 61.05% of the L's core and
78.61% of the rectangle's, against their netlists' own figures within 3
points. The low-power level's layout of run r53 places 683,377 um2 of cells
(50.14% of the die by the sign-off's figure); the compact derivative's
layouts did not close (Spectrum Engine Release Notes, section 3.11).

With the memory test the compact derivative's spectrum channel narrows
from 105 to 85 um and its butterfly channel widens from 225 to 265 um, so
that the FFT's logic stays between the bank rows: no wire crosses a bank
row upright, since the macros block Metal1 to Metal4 and the supply
straps over them take Metal5 in x. Bank row B then stands at y = 287.28 um
and bank row A at y = 672.84 um, and the overlap row 22.68 um higher than
in section 15.3 (``u_overlap`` at y = 805.14 um, ``u_window`` at
831.60 um); the north band is that much lower, and the columns are those
of section 15.3. The pins keep the places of section 15.2, which the
floorplan takes from the channels of 105 and 225 um.

Release 1.0, the ECO layout of release 1.1 and the fast grade stay as
released. Their BIST ports stay tied off, the memory test registers are
unmapped on them, and their memory test stays open (Spectrum Engine
Release Notes, section 3.6).

18.2 Algorithm
--------------

Every memory is tested with March C-, whose six elements are listed below.
An element applies its operations to one word after the other, in
ascending or descending address order. March C- leaves the order of M0 and
M5 free, and the controller runs them ascending. w0 writes the data
background and w1 its inverse, and r0 and r1 read the word and expect the
background or its inverse. M5 follows each read with an idle cycle, so
that no port is read in two consecutive cycles (section 18.6). Each word
therefore takes ten operations in eleven cycles.

=======  ==========  ==========
Element  Order       Operations
=======  ==========  ==========
M0       ascending   w0
M1       ascending   r0, w1
M2       ascending   r1, w0
M3       descending  r0, w1
M4       descending  r1, w0
M5       ascending   r0, idle
=======  ==========  ==========

The faults that the test detects are listed below with the reason.

=============================  ===========================================================
Fault                          Why March C- detects it
=============================  ===========================================================
stuck-at cell                  every cell is written to 0 and to 1 and read in each state
                               (M1 and M2)
transition fault               every cell is taken from 0 to 1 (M1, M3) and from 1 to 0
                               (M2, M4), and each transition is read back by the next
                               element before the cell is written again
address decoder fault          each element reads the value that the previous element left
                               and then writes its inverse, in both address orders, so an
                               address that reaches no cell, another cell, or a second cell
                               gives a wrong read in one of the two orders
coupling between words         every word makes both transitions in an ascending and in a
                               descending element, and each word after it in that order is
                               read in the same element before it is written, so an
                               inversion, idempotent or state coupling fault between two
                               words shows in a read
coupling within a word         the data backgrounds below put each pair of bits of a word
                               at opposite values, so a state coupling fault shows in a
                               read, and a transition of one bit that forces another shows
                               where the fault model below holds
=============================  ===========================================================

The macros interleave two words in each row of cells (column multiplexer 2),
so cells that lie side by side can belong to different words. March C-
covers coupling between any two words whatever their place in the array.
The test looks for no data retention fault and no fault that needs a pause
or repeated reads.

The test writes whole words, so the aggressor and the victim of a coupling
fault within one word change in the same write. Such a fault is detected
only where the coupling effect wins over the value that this write puts
into the victim, which is the model of the bench's fault runs. A fault
whose effect the victim's own write masks is not detected, a weakness of
the test (Spectrum Engine Release Notes, section 4.38). The two ports of
``u_overlap`` are tested one after the other (section 18.3), so a fault
that shows only when both ports access the array in the same cycle, as
they do in a run, is not covered.

Every memory runs the full March C- with each of the seven data backgrounds
below. Background 0 is all zeros, and in background k (k = 1 to 6) bit i of
the word is bit k - 1 of the index i. Two different bits of a word differ
in at least one bit of their indices, so one background writes them to
opposite values, and its inverse the other way round. The backgrounds that
equal background 0 on a narrow word are run anyway, because every memory
runs the same sequence side by side.

==========  ========  ==============  ==================  ===================
Background  16 bits   32 bits         48 bits             64 bits
==========  ========  ==============  ==================  ===================
0           0x0000    0x0000_0000     0x0000_0000_0000    0x0000_0000_0000_0000
1           0xAAAA    0xAAAA_AAAA     0xAAAA_AAAA_AAAA    0xAAAA_AAAA_AAAA_AAAA
2           0xCCCC    0xCCCC_CCCC     0xCCCC_CCCC_CCCC    0xCCCC_CCCC_CCCC_CCCC
3           0xF0F0    0xF0F0_F0F0     0xF0F0_F0F0_F0F0    0xF0F0_F0F0_F0F0_F0F0
4           0xFF00    0xFF00_FF00     0xFF00_FF00_FF00    0xFF00_FF00_FF00_FF00
5           0x0000    0xFFFF_0000     0x0000_FFFF_0000    0xFFFF_0000_FFFF_0000
6           0x0000    0x0000_0000     0xFFFF_0000_0000    0xFFFF_FFFF_0000_0000
==========  ========  ==============  ==================  ===================

18.3 Memories, passes and run time
----------------------------------

All memories are tested side by side. One 9-bit address counter, which runs
from 0 to 511 in an ascending element and from 511 to 0 in a descending one,
serves every memory, and every memory takes the same operation in the same
cycle. A 256-word FFT bank takes an operation only where address bit 8 is
0 and is idle while the counter covers 256 to 511. It therefore sees its
words 0 to 255 in the same ascending and descending order as the others.

The two ports of ``u_overlap`` reach the same cells, and the macro has no
handling of a conflict between them, so they are tested one after the
other. The test makes two passes, each with the seven backgrounds in the
order 0 to 6, each background a full March C-. A background takes 512
cycles for M0 and 1,024 for each of M1 to M5, 5,632 cycles in all, of which
2,560 read and 2,560 write. The table counts the operations of one port.
In pass 0 an FFT bank takes half of them.

====  ==========================================  ======================  ======  ======
Pass  Memories                                    Cycles                  Reads   Writes
====  ==========================================  ======================  ======  ======
0     all eight, ``u_overlap`` through port A     7 x 5,632 = 39,424      17,920  17,920
1     ``u_overlap`` alone, through port B         7 x 5,632 = 39,424      17,920  17,920
all                                               78,848                  35,840  35,840
====  ==========================================  ======================  ======  ======

The test takes 78,857 ``clk_dsp`` cycles from the cycle in which its running
flag is set to the cycle in which it falls, 0.671 ms at 117.5 MHz. These are
the 78,848 cycles of the two passes and nine more: one to leave the idle
state, four at the start that clear the collars and switch the BIST ports on
two cycles ahead of the first access, and four at the end that take the last
compare and keep the macros idle around the switch back (section 18.5). The
memory test bench measures the run time in its good runs and checks it
against this count. The host sees in addition the start handshake and the
fall of busy, a few ``clk_fabric`` cycles (Spectrum Engine Interface,
section 12).

18.4 Power while the test runs
------------------------------

The power while the test runs needs the layout, and the figures of this
section are estimates that the layout run replaces with the power, IR drop
and current densities of the final layouts on the activity of a simulated
test. The macros' power is estimated from the energy of a read and of a
write at the clock pin in the typical corner's Liberty (1.20 V, 25 C),
which gives the BIST clock pin the same energies as the functional one. A
word takes five reads and five writes in the eleven cycles of each March
C-, so a macro that takes every operation draws 10/11 of the mean of the
two energies at 117.5 MHz. The estimate for each macro is listed below.

=====================================  ===========  ========  =======  ===============  =====
SRAM                                   Macro        Write pJ  Read pJ  Cycles with an   mW
                                                                       operation
=====================================  ===========  ========  =======  ===============  =====
``u_overlap``, one port                2P 512x32    42.32     36.01    10 of 11         4.18
``u_window``                           1P 512x16    23.47     19.57    10 of 11         2.30
FFT bank, each                         1P 256x48    48.44     37.82    5 of 11          2.30
``u_acc_auto``, ``u_acc_cross``, each  1P 512x64    80.02     68.90    10 of 11         7.95
=====================================  ===========  ========  =======  ===============  =====

Pass 0 draws an estimated 31.6 mW in the macros and pass 1, with
``u_overlap`` alone, 4.2 mW. The workload draws 19.3 mW in the macros
(section 14.7), so pass 0 draws 1.6 times as much for 0.34 ms. The
datasheets' total typical power of each macro is the energy of a
write-through (47.6, 25.7, 55.1 and 91.4 uW/MHz), which bounds pass 0 at
39.1 mW if every operation cost that much. The rest of the block is idle
in the test. Its logic drew 18.1 mW in the workload (clock network,
registers and other logic of the low-power level), which bounds it from
above, and the test's 260 flip-flops add about 1.3 mW at about 5 uW each
(section 14.1). Pass 0 is therefore estimated at about 32 mW in the macros
and at most about 51 mW in all. Scaled from the workload's 0.334 mV at
37.4 mW, the static IR drop would be about 0.46 mV, well within the 2% of
section 9.5.

The low-power level's final layout measured these figures on a simulation
of the whole test on its final netlist, from a start write over the host
bus, with every pin's activity and the sign-off's extraction at the
typical corner (run r53): 29.32 mW over the whole test and 39.66 mW over
pass 0, with a static drop of 0.579 mV on VDD and 0.620 mV on VSS in pass
0 (run r52: 29.82 and 40.16 mW; run r50, with the first collars: 34.61 and
45.05 mW). Both are within
the 2% of section 9.5, and the estimate above of at most 51 mW holds.

18.5 Macro port choice
----------------------

Every macro type in use has a BIST port beside each functional port.
``A_BIST_EN`` selects it, and ``A_BIST_CLK``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM`` take the place of the functional pins, with a B port on the
two-port macro. The test could drive either these ports or the functional
ports through a multiplexer in each wrapper. It drives the BIST ports, for
the reasons below.

* A wrapper multiplexer would sit on every functional address, data and
  control path into the SRAMs, among them the path from ``iq_valid`` to the
  write enable of ``u_overlap``, which has the tightest budget of the block
  (section 10), and the paths whose hold section 13.3 treats. The BIST ports
  leave every functional path as it is.
* In the macros' Liberty every BIST input has its setup and hold against
  ``A_BIST_CLK``, so the paths from the collar to the BIST pins are timed
  like any input of the macro. ``A_DOUT`` has one arc, from ``A_CLK``, and
  ``A_BIST_EN`` has none.
* In the kit's simulation model every input, the clock included, passes a
  2:1 multiplexer controlled by ``A_BIST_EN``, and the datasheet gives the
  BIST port the timing of the functional port.

``A_BIST_CLK`` and ``B_BIST_CLK`` are therefore connected to the net of
``A_CLK``, the wrapper's clock from the ungated ``clk_dsp`` tree. The
macro's clock multiplexer then switches between two copies of one signal,
so a change of ``A_BIST_EN`` cannot make a clock pulse, and the arc from
``A_CLK`` to ``A_DOUT`` (``B_CLK`` to ``B_DOUT`` on port B) also times
every read of the test, although the read is launched through the BIST
port. This holds as far as both pins see the same clock edge, so the
layout's clock stage puts each BIST clock pin on the leaf net of its
functional clock pin, and an own check (``make check-macro-clocks``) holds
both pins of every port to one net and to 5 ps of each other, early and
late, in every mode at every corner (81 items on the low-power level, run
r50). The BIST clock
pins are sinks of the clock tree like the functional ones and are held to
the clock-path slew limit of section 6.1. ``A_BIST_BM`` is tied to all ones.

The datasheet allows no read, write or write-through in the cycle before and
the cycle after a change of ``A_BIST_EN``, with ``A_MEN`` and ``A_BIST_MEN``
both 0. The functional enables are 0 throughout the test, since the test
starts only while no run is in progress and host accesses to the memories
are refused while it runs. One register of the controller drives every BIST
enable. It rises two cycles before the first operation, falls only after two
cycles without one at the end, and the running flag falls two cycles after
it. With both enables 0 around the change, even a pulse on the macro's
internal clock would perform no operation. The pin has no timing arc, and
the rule, not the timing of the pin, keeps the change safe.

The rule is not kept in two cases, in both of which the memories' contents
are undefined anyway. A ``clk_dsp`` reset in the middle of an element
clears the command registers at once, so a BIST enable can fall in the
cycle after an operation. In scan shift and capture the command registers
take the chains' data, so every BIST pin can change in any cycle.

The locked testbench's model of the overlap buffer serves the functional
ports only and stops a simulation that enables a BIST port, which the new
command registers can do from a random start state before the first reset.
The sign-off of the low-power level and the compact derivative therefore
simulates every macro on a model of the project's own. Each model serves
the functional and the BIST ports as the kit's model does, and is
fault-free unless a plusarg of the memory test bench gives its memory a
fault (section 18.7). Where the plusarg ``+bist_rules`` asks for them, the
models check two rules of the datasheet: no operation in the cycle before
or after a change of the BIST enable, and no BIST operation with both the
write and the read enable, which would be a write-through. These checks
start after four idle cycles with the BIST enable at 0, which the first
reset gives, so that no random start state trips them. The overlap
buffer's model also keeps the order checks of the locked model on the
functional ports. The release 1.1 testbench runs unchanged on these models
in the sign-off of both levels, the entries with a random start included,
and asks for no rule check. The memory test bench asks for them in every
entry except the four with a ``clk_dsp`` reset in the test, where the rule
on the BIST enable is broken as described above (three of these four
entries trip it when asked). ``make memory-test-bench`` runs the bench's
entries on the kit's models, without their faults.

18.6 Controller and collars
---------------------------

The controller runs on ``clk_dsp``. Its registers have the ``clk_dsp``
domain's synchronized reset, like every ``clk_dsp`` register, and sit
behind a clock gate of their own, whose enable register is high from the
cycle after a start until one cycle after the running flag falls. A test
register read opens the gate for the edge that takes the read word. Each
collar has its own clock gate, and all nine take their enable from one
register in the controller, which is high from the cycle in which the
controller leaves its idle state until the running flag falls. Every gate
follows the rules of section 14.4: its enable comes from a register outside
all gates that resets to 1, so every gate is open in reset, and its test
enable is ``scan_en``. The collars' enable register
is clocked by the controller's gate, which is open at the first edge after
a reset, so it falls at that edge and the collars see no clock edge
outside the test.

The start of a run and the start of the test share the start handshake of
section 8, which carries one more held bit that selects the test. The
``clk_dsp`` side takes a test start only while neither a run nor the test
is in progress, as it takes a run start, and acknowledges any other start
without effect. A served test start clears the segment count, as a run
start does, and the test's running flag is set at the edge that raises the
start acknowledge. The test's done flag is set at the edge that clears its
running flag. The busy that crosses to ``clk_fabric`` is the run's busy OR
the test's running flag, so busy reads 1 without a gap from the start write
until the test has ended. The test's end raises no done event.

Reads of the test registers reach the controller through the memory
request of section 8 and the host memory port, at addresses that no memory
uses. They are served in every state. A WINDOW or RESULT request that
reaches the ``clk_dsp`` side while the test runs is answered with the error
flag, as during a run.

The controller steps through five states. The idle state lasts one cycle
after a start. In the open state two cycles clear the collars' results,
and two more hold the BIST ports enabled with no operation. The march
follows. In the close state two cycles take the last compare, and in the
release state two cycles keep the macros idle after the BIST ports are
switched off. The controller's registers drive the signals
below to all nine collars. No collar holds a command, and each passes the
commands to its macro's BIST pins through logic alone; each also keeps the
expected word of its own reads, as described below.

======================  =====  ===================================================
Signal                  Width  Meaning
======================  =====  ===================================================
``command_enable``      1      the BIST ports are selected (every ``BIST_EN``)
``command_valid``       1      an operation in this cycle
``command_write``       1      the operation writes (``BIST_WEN``)
``command_read``        1      the operation reads (``BIST_REN``)
``command_address``     9      word address (``BIST_ADDR``, bits 7:0 in an FFT bank)
``command_invert``      1      0 the background, 1 its inverse
``command_background``  3      background 0 to 6
``command_port``        1      0 pass 0 (port A), 1 pass 1 (port B)
``command_clear``       1      clear the collars' results, at the start
``collar_enable``       1      enable of the collars' clock gates
======================  =====  ===================================================

A collar takes an operation only on its own port. The single-port collars
and ``u_collar_a`` take port 0, and ``u_collar_b`` takes port 1. Each
collar is instantiated inside its SRAM wrapper, so it lies beside its macro
in the hierarchy (for example ``u_window/u_collar``). It forms its port's
BIST pins as below.

==============  =================================================================
Pin             Driven by
==============  =================================================================
``BIST_EN``     ``command_enable``
``BIST_MEN``    ``command_valid`` where ``command_port`` is the collar's port and,
                in a 256-word FFT bank, ``command_address`` bit 8 is 0
``BIST_WEN``    ``command_write``
``BIST_REN``    ``command_read``
``BIST_ADDR``   ``command_address``
``BIST_DIN``    a decoder of ``command_background`` and ``command_invert``
``BIST_CLK``    the wrapper's clock, the net of the functional clock pin
``BIST_BM``     all ones
==============  =================================================================

A read's command is held in the controller's registers for one cycle, and
the macro performs the access at the edge that ends it. At that edge the
collar of the port that the read accesses (its ``BIST_MEN`` and
``BIST_REN`` high) loads the read's inversion and background into compare
registers of its own and sets its flag of a read in flight; at the next
edge it sets its compare flag, and at the second edge after the access,
the compare, both flags clear unless a new read of the port starts there.
Six flip-flops behind the collar's gate hold this, so the wires across the
die from the controller end at the commands and the expected word is
decoded beside the macro. The controller copies the read's address and
background through two register stages for the first failures. At the
compare the collar compares the wrapper's read data, taken after the
bypass of section 18.8, with the word that a second decoder forms from its
compare registers. The read data enters the compare through an AND with
the flag of a read in flight, so a functional read, in which the flag is
0, changes no node of the compare or of the lowest-bit encoder. A
difference sets the collar's fail flag and stores the index of the lowest
differing bit. Both then hold, and the flag is cleared only at
the start of the next test. The controller keeps each memory's first failing
address and background. They follow the compare registers until the
memory's collar has failed, which it does at the same edge, and then hold.

For ``u_overlap`` the memory's fail flag is the OR of both collars' flags,
and its address and background hold at the first failure of either port.
The port and the bit are port A's where ``u_collar_a`` failed, and port B's
otherwise. Pass 0 precedes pass 1, so a failure of port A is always the
first in time.

The path from the macro clock through the data output, the compare and the
lowest-bit encoder to the collar's fail and bit registers takes more than
one cycle at the slow corner. The constraints of the two levels' functional
mode therefore give the paths from the macro clock through ``A_DOUT`` and
``B_DOUT``, and from the collars' compare registers and flag of a read in
flight, to the collars' fail and bit registers two cycles for setup, with
hold checked at the edge of the access as on a one-cycle path. The reasons
are written with the constraints. The controller never reads a port in two
consecutive cycles and never writes it with the read enable high, so the
data outputs hold the read word from the access until after the edge that
takes it. The next access of the port can change them only from that edge
on. The collar's compare registers are loaded only at a read's access, so
they hold over the same two cycles. Only the compare flag, which enables
the capture, is a one-cycle path. A first version of the collar loaded its
compare registers one cycle after the access, which left the compare and
encoder a single cycle: under the crosstalk check's doubled coupling the
compact derivative's ``u_acc_cross`` collar, 64 bits along the macro's pin
edge, then stayed 26 ps to 0.8 ns short through five rounds of the layout's
crosstalk stage. With ``test_mode`` = 1 the registers take the bypass, which does not
pass through the macro, and the scan modes run at 40 ns, which covers the
compare in one cycle. The assertions below back the exception.

The worst paths of the new logic after synthesis (ideal clocks, slow
corner, the functional mode's constraints) are given below. The layout run
gives them with the clock tree and the wire. The command nets run from the
controller to every macro, and their hold at the BIST pins, which the
macros' Liberty asks as at the functional pins (section 13.3), is repaired
and reported there too.

==================================================  ==========================
Path                                                Setup slack (synthesis)
==================================================  ==========================
macro data output to a collar's fail or bit         +5.79 ns in two cycles
register                                            (-2.71 ns in one)
controller's command registers to the BIST pins     +5.32 ns
==================================================  ==========================

Each bypass multiplexer adds about 0.26 ns (section 17.11) to a functional
read path. The functional read paths measured +0.958 ns on the low-power
level and +0.900 ns on the compact derivative in release 1.4 (section
15.10), and the bypass takes them to about +0.70 and +0.64 ns (estimate).
The low-power level's final layout measures +0.426 ns on its SRAM read
paths (run r50, the flow's own timer at the slow corner), against +0.969 ns
in release 1.6.

Every register of the controller and the collars has the asynchronous
reset, so a ``clk_dsp`` reset clears every result. The command registers
reset to 0 and the march position returns to its start at the end of a
test, so every BIST pin but the clock and the bit mask is 0 in reset and
while no test runs.

The RTL holds the assertions below. They are left out of synthesis, hold
from the first reset on, and are checked in every simulation of the RTL,
the release 1.1 testbench's entries on the level, the memory test bench and
its fault runs included.

========================  ==========  ===========================================================
Assertion                 Unit        Property
========================  ==========  ===========================================================
``read_spacing``          collar      a BIST read of the port is never followed by another in the
                                      next cycle
``write_without_read``    collar      no BIST operation has both the write and the read enable
``compare_after_read``    collar      a compare of the port comes exactly two cycles after a BIST
                                      read of it
``collar_gate_closed``    controller  the collars' gate enable is 0 whenever the controller's own
                                      gate enable is 0 and no test runs
``compare_idle``          collar      no read is in flight whenever the collar's gate enable is 0
``compare_held``          collar      the compare registers and the flag of a read in flight do not
                                      change in the cycle before a compare
========================  ==========  ===========================================================

18.7 Results
------------

The test runs to its end whatever fails, so one run records every memory's
first failure. The results below are read through the test registers, whose
bits the Spectrum Engine Interface, section 12, gives.

=======================  ====================================================
Result                   Meaning
=======================  ====================================================
done                     the test has run to its end
fail, one per memory     at least one read of the memory differed from the
                         expected word
first failing address    the macro address of the first read that differed
                         (0 to 255 in an FFT bank)
bit                      the lowest bit that differed in that read
background               the data background of that read, 0 to 6
port                     ``u_overlap`` only: port A (pass 0) or port B (pass 1)
=======================  ====================================================

The first failure is the first in time. For ``u_overlap`` it is port A's
where port A failed, and port B's otherwise. The results keep their values
until the next test start or ``clk_dsp`` reset, and a run does not change
them. Section 4 gives which data lies at each macro address.

The memory test bench's fault runs (``make memory-test-faults``) take the
sign-off's macro models with one fault each and the BIST rules checked,
and check TEST_STATUS and every TEST_RESULT against the bench's own replay
of the test on the faulty memory, and in 19 runs also against a word
derived by hand. They are listed below. All 35 runs report the right
memory, port, address, bit and background, or no failure for the run
without a fault. With the collar's compare forced to 0 the 34 runs with a
fault fail, as they must (``make memory-test-faults-bad-input``).

=============================  ====  =================================================
Fault                          Runs  Placed in
=============================  ====  =================================================
none                           1     every memory fault-free
stuck-at cell                  4     each macro type
transition fault               4     each macro type
address decoder fault          4     each macro type
coupling between words         4     each macro type
coupling within a word         7     each macro type, in several backgrounds
one port of ``u_overlap``      7     port A (decoder) and port B (every kind above)
last address                   4     each macro type, at its last word
=============================  ====  =================================================

Two entries of the memory test bench in the sign-off give every memory a
fault of its own in one run (a plusarg for each memory), so that each of
the nine collars and the controller's first failures are checked there.
The second good run fails the overlap buffer on both ports, so port A
reports, and the first run with a ``clk_fabric`` reset fails it on port B
alone. The faults are stuck-at, transition and coupling faults. They
first show at addresses between 90 and 490, at bits whose index has
several bits set (such as 27, 29, 47, 59, 61 and 62), and in backgrounds
0, 2, 4, 5 and 6. Each completed test is checked against the
replay, and TEST_STATUS and TEST_RESULT reads during the test against the
expected failures. A faulty memory gives wrong sums, so these two entries
leave out the run after the test, which their twin entries keep.
``make memory-test-faults`` runs the sign-off entries on the same models.

18.8 Test points
----------------

Every SRAM wrapper of the two levels gets a read bypass. With
``test_mode`` = 1 the read data that the logic and the collar see is the
data at the wrapper's functional write port in place of the macro's
output. The two-port wrapper gives both its port A and its port B read
data the write data of port B. The read paths that the bypass touches are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 32 44

   * - Memory
     - Read data with ``test_mode`` = 1
     - Read by
   * - ``u_overlap``, port A
     - port B's write data (the frequency pair)
     - window unit's sample register, through the overlap buffer unit,
       and ``u_collar_a``
   * - ``u_overlap``, port B
     - port B's write data
     - ``u_collar_b`` only
   * - ``u_window``
     - the host memory port's WINDOW write data
     - window unit's coefficient register, the host memory port's WINDOW
       read, ``u_collar``
   * - FFT banks
     - the bank's write data from the FFT engine
     - FFT engine's read word registers, ``u_collar``
   * - ``u_acc_auto``, ``u_acc_cross``
     - the accumulator's sum write data
     - accumulator's read word registers (which RESULT reads also use),
       ``u_collar``

In the functional mode ``test_mode`` is 0 by case analysis, so each read
path is the macro output through the multiplexer's 0 input, timed at every
corner. The functional read paths have no exception. Only the paths to
the collars' fail and bit registers have the two cycles of section 18.6.
The capture mode times the bypass input. The
macros' outputs stay unknown in test, and the patterns still take them as
X, but with ``test_mode`` = 1 no flip-flop sees them. The logic in front of
each macro's data inputs becomes observable through the bypass, and the
logic behind its outputs becomes controllable. The memory test must run
with ``test_mode`` = 0, since the bypass would make every read return the
data at the functional write port.

Further test points were considered that observe SRAM address and control
pins, each an XOR of such pins into a scan flip-flop clocked only while
``test_mode`` is 1. The memory test adds logic whose only observation is an
SRAM input pin (class SO): each collar's BIST memory enable and
``BIST_DIN`` decoder, and the nets from the controller's command registers
that reach only BIST pins. The candidates would leave out the
advance-enable group of section 13.4 and the SRAM inputs whose hold section
13.3 treats. Measured with the project's pattern generator on the low-power level's
final netlist, with the AB faults counted as undetected, the read bypass
alone reached the aim of 95.5% on the uncollapsed list in run r51 (95.56%),
so no observation point was added. The layout of run r52, with the
collars' compare registers and more hold buffers on the SRAM inputs,
reaches 95.17%, and that of run r53, with the clock tree and repairs that
meet the power limit, 95.13%: over the target of 95%, under the aim
(Spectrum Engine Release Notes, weakness 4.42). The figures are given
below.

====================================  ================  ================
Figure (final netlist)                Low-power level   Compact level
====================================  ================  ================
test coverage, uncollapsed            95.13% (r53)      no final layout
test coverage, collapsed              97.43% (r53)      no final layout
patterns                              1,648 (r53)       no final layout
====================================  ================  ================

From this release the stuck-at target of 95% test coverage must hold on both
the uncollapsed and the collapsed fault list of the low-power level and the
compact derivative. The three levels without the change keep their release
1.6 coverage, open on the uncollapsed list (section 17.11).

18.9 Memory test in production
------------------------------

The memory test is run at the functional clocks through the host port,
from whatever master the chip gives that port. The tester applies the
steps below.

1. Hold ``test_mode`` and ``scan_en`` at 0, and run ``clk_dsp`` at 8.51 ns
   and ``clk_fabric`` at 20 ns.
2. Apply both resets for at least 4 ``clk_fabric`` cycles and at least
   80 ns (section 7), in either order, and poll STATUS until it reads
   0x0000_0000 (not busy, not in reset).
3. Write 0x0000_0001 to TEST_CONTROL, and read STATUS directly behind the
   write. Busy must read 1. Where it reads 0 the start was not taken, and
   the test registers still hold an earlier result.
4. Poll STATUS until busy reads 0. The test takes 78,857 ``clk_dsp``
   cycles, 0.671 ms, and the tester stops with a failure after 1 ms.
5. Read TEST_STATUS. A device passes when it reads 0x0000_0002 (done 1,
   running 0, no failure).
6. Where it fails, read TEST_RESULT 0 to 7 into the datalog.

The tester procedure of the test views (section 17.10) applies these steps in
a form that a tester repeats exactly. Its cycle is 8.51 ns, so ``clk_dsp``
runs at 117.5 MHz and ``clk_fabric`` at a third of that rate (25.53 ns), the
nearest period that the cycle divides. It resets both domains for 8 bus cycles
(204 ns). It reads TEST_STATUS once, 8 bus cycles after the start write and so
after the bound of the Spectrum Engine Interface, section 12.1 (running 1),
waits a fixed 29,000 bus cycles (87,000 ``clk_dsp`` cycles, 0.740 ms, about
10% over the test's run time) in place of polling, and then expects STATUS
0x0000_0000, TEST_STATUS 0x0000_0002 and every TEST_RESULT 0. Each data phase
ends at the first cycle with ``ahb_hreadyout`` = 1, within 16 cycles. The
procedure passes on the low-power level's final netlist with the kit's SRAM
models (run r51).

For a device that passes, the resets, the transfers and the crossings in
both directions add less than 1 us by the bounds of the Spectrum Engine
Interface, so the device takes about 0.672 ms for the memory test, with the
tester's polling interval on top. Each TEST_RESULT read of a failing device
adds at most 16 ``clk_fabric`` cycles. The stuck-at patterns (section 17)
run before or after it, in their own setup with ``test_mode`` = 1, and the
test time of both is that of the patterns plus 0.671 ms (Spectrum Engine
Integration Notes, section 17.4). After the test every memory holds
background 6, so a functional test that follows must load the window first.
