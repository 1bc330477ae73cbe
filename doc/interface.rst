==========================
Spectrum Engine Interface
==========================

The spectrum engine (``spectrum_engine``) takes two channels of complex
baseband samples on a valid/ready stream clocked by ``clk_dsp``, converts each
sample to an instantaneous frequency, and accumulates the two auto-spectra and
the cross-spectrum of 512-point segments taken at a 256-sample hop. A host
loads the window, sets the segment count, starts a run and reads the sums
through an AHB-Lite slave port clocked by ``clk_fabric``. This document
specifies everything that can be seen at the ports and registers. The
arithmetic behind the sums is given in the Spectrum Engine Specification,
section 3.


1. Ports
========

The block has the ports listed below. Every port is a scalar or a packed
vector, and all inputs are sampled on the rising edge of the clock named.

=================  ===  =====  ==========  ==========================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  ==========================================
``clk_dsp``        in   1                  data path clock, 8.51 ns (7.50 ns fast)
``rst_dsp_n``      in   1      async       ``clk_dsp`` domain reset, active low
``iq_valid``       in   1      clk_dsp     sample offered
``iq_ready``       out  1      clk_dsp     sample accepted when high with ``iq_valid``
``iq_data``        in   64     clk_dsp     two complex samples, see table below
``clk_fabric``     in   1                  host clock, 20 ns
``rst_fabric_n``   in   1      async       ``clk_fabric`` domain reset, active low
``ahb_hsel``       in   1      clk_fabric  slave select
``ahb_haddr``      in   16     clk_fabric  byte address
``ahb_htrans``     in   2      clk_fabric  transfer type
``ahb_hwrite``     in   1      clk_fabric  write when high
``ahb_hsize``      in   3      clk_fabric  transfer size, only 3'b010 is legal
``ahb_hwdata``     in   32     clk_fabric  write data, data phase
``ahb_hready``     in   1      clk_fabric  bus ready, previous transfer complete
``ahb_hreadyout``  out  1      clk_fabric  this slave's ready
``ahb_hresp``      out  1      clk_fabric  0 OKAY, 1 ERROR
``ahb_hrdata``     out  32     clk_fabric  read data
``irq``            out  1      clk_fabric  run done, level, active high
``scan_en``        in   1      test        scan shift enable, 0 in operation
``test_mode``      in   1      test        test mode, 0 in operation
``scan_in``        in   8      per chain   scan chain inputs
``scan_out``       out  8      per chain   scan chain outputs
=================  ===  =====  ==========  ==========================================

The sample word carries one signed 16-bit I/Q pair per channel, packed as
follows.

===============  =========  =========================
Bits             Channel    Field
===============  =========  =========================
``[15:0]``       0          I, two's complement
``[31:16]``      0          Q, two's complement
``[47:32]``      1          I, two's complement
``[63:48]``      1          Q, two's complement
===============  =========  =========================

HBURST, HPROT and HMASTLOCK are not ports. Bursts are served as a sequence of
single transfers, and NONSEQ and SEQ are treated alike.


2. Clocks and Port Timing
=========================

``clk_dsp`` runs at 117.5 MHz (8.51 ns) and ``clk_fabric`` at 50 MHz (20 ns).
The fast grade of release 1.2 runs ``clk_dsp`` at 133.3 MHz (7.50 ns) with
the same RTL. The counts of this document hold for it: the bench of release
1.1 checks them at both periods, and a bound in ``clk_fabric`` cycles that
includes ``clk_dsp`` cycles only gains from the shorter period. The two clocks have no phase relation. In scan shift (``scan_en`` = 1,
``test_mode`` = 1) both run at 25 MHz (40 ns). In operation both clocks
must run whenever either reset is asserted; the reset cycles of the test
patterns, with ``test_mode`` = 1, are the one exception (section 11).

The external delays below are those that the block is designed for. An input
delay is the time after the clock edge at which the environment drives the
input, and an output delay is the time that the environment needs before the
next edge.

================================  ============  ===========  ============
Ports                             Clock         Input delay  Output delay
================================  ============  ===========  ============
``iq_valid``, ``iq_data``         clk_dsp       3.4 ns
``iq_ready``                      clk_dsp                    3.4 ns
AHB inputs                        clk_fabric    10 ns
AHB outputs                       clk_fabric                 10 ns
``irq``                           clk_fabric                 9 ns
================================  ============  ===========  ============

``iq_ready``, the AHB outputs and ``irq`` are driven from registers (or one
gate after registers), and no output depends combinationally on an input.


3. Sample Stream
================

3.1 Handshake
-------------

A sample is transferred on a rising edge of ``clk_dsp`` at which both
``iq_valid`` and ``iq_ready`` are high. The block places no rule on
``iq_valid``, which can rise and fall in any cycle. ``iq_ready`` is formed
from three registers:

``iq_ready = run & ~full & ~hold``

where ``run`` is set by the start of a run and cleared by the last sample that
the run accepts, ``full`` is set while the overlap buffer holds 512 samples
that are not yet released, and ``hold`` is the synchronized CONTROL hold bit.
``iq_ready`` is low between runs, during a reset of the ``clk_dsp`` domain and
while the hold bit is set.

3.2 Samples per run
-------------------

A run of S segments accepts exactly

``N = 256 (S + 1) + CORDIC_ITERATIONS + 4``

samples. ``CORDIC_ITERATIONS`` is a parameter of the top module, 14 in this
design and legal from 12 to 16, so a run accepts 256 (S + 1) + 18 samples.
``iq_ready`` is low in the cycle after the last of them is accepted and stays
low until the next start. The samples have the
following roles, counted from 0 in the order accepted:

* Sample 0 only seeds the previous phase. Its own difference is discarded.
* Samples 1 to 256 (S + 1) give the frequency samples ``freq[0]`` to
  ``freq[256 (S + 1) - 1]``, where ``freq[m]`` is the phase of sample m + 1
  minus the phase of sample m.
* The last ``CORDIC_ITERATIONS`` + 3 samples only push the phase pipeline and
  do not affect the result.

Segment n (n = 0 to S - 1) is ``freq[256 n]`` to ``freq[256 n + 511]``. No
sample or phase carries over from one run to the next.

3.3 Start of a run
------------------

``iq_ready`` rises no later than 1 ``clk_fabric`` cycle plus 6 ``clk_dsp``
cycles after the edge that completes the start write, unless the hold bit is
set. This is a bound, since the start request crosses a two-flop synchronizer
whose delay depends on the phase between the clocks.

3.4 Hold
--------

The hold bit stops sample acceptance and nothing else. The transform of
segments already in the buffer continues, and the run completes once the
remaining samples have been accepted. A change of the hold bit reaches
``iq_ready`` within 4 ``clk_dsp`` cycles after the edge that completes the
CONTROL write. Samples accepted before that are processed normally.

3.5 Throughput
--------------

With ``iq_valid`` held high, the block accepts 256 samples per segment period
in steady state. The segment period is the number of ``clk_dsp`` cycles
between the completion of one segment's sums and the next. Its mean over the
segments after the second of a run must not exceed 3,400 cycles, which is
8.8 MS/s per channel. With a steady source the period is exactly 3,115
cycles (section 3.6), and no source makes it shorter. The bench's figure
from its SEGMENTS_DONE polls, which resolve a few cycles, is 3,113 (run r31).
A segment completion is seen at the host as an increment of SEGMENTS_DONE.

For a watchdog, the run's last sums are written no later than 7,200
``clk_dsp`` cycles after the last sample is accepted (two segment periods of
3,400 cycles and a margin for the pipeline), and done is set at most 6
``clk_fabric`` cycles later. This bound is derived from the schedule and is
not a measured figure.

3.6 Schedule
------------

The data path follows a fixed schedule in ``clk_dsp`` cycles, which the
stream shows. ``iq_ready`` is low while the overlap buffer is full and rises
again when the load of the next segment starts to release it. A release is
the edge that accepts the first sample after the buffer has stayed full
between two loads, 2,102 cycles before the first release and 2,604 before
each later one with a steady source. During a load ``iq_ready`` falls for
single cycles only, as the buffer refills at the rate at which the load
releases it. A release comes 4 cycles after the start of the previous
segment's accumulation.

With ``iq_valid`` held high and the hold bit clear from sample 0 to the end
of a run, the run waits for a sample only before its first load, so the
releases fall on exact cycles, whatever the ratio and phase of
``clk_fabric``. They are given below for ``CORDIC_ITERATIONS`` = 14,
counted from the edge that accepts sample 0. The Spectrum Engine
Specification, section 5, derives them cycle by cycle from the phases of
the segment schedule: the first release falls at
``CORDIC_ITERATIONS`` + 3,132.

====================  ===========================================
Release               ``clk_dsp`` cycle
====================  ===========================================
first                 3,146
every later one       3,115 after the one before
====================  ===========================================

A run of S segments (S of 2 or more) shows S - 2 such releases, and its
segment period is 3,115 cycles. A release one cycle early or late means that
an accumulation started off its schedule.

Whatever the stream does, the schedule bounds how early a segment can
complete. The load reads one sample a cycle, each of the eight later stages
takes one butterfly a cycle and the accumulation four cycles a bin, and stage
2 of a segment waits until the accumulation of the segment before has read
its pair (Spectrum Engine Specification, sections 3.5 to 3.8 and 5). The
first segment of a run needs 512 samples, a load of 512 cycles, 2,048 cycles
of stages and 1,024 of accumulation, and every later one 3,072 cycles more,
so the n-th segment (n from 1) completes no earlier than
4,096 + 3,072 (n - 1) cycles after sample 0 is accepted.

A run with c segments complete has accepted at most
256 (c + 4) + ``CORDIC_ITERATIONS`` + 4 samples. The loads have released at
most 256 (c + 2) of them, since the load of segment c + 1 can run before
segment c completes, the buffer holds 512 more and the phase pipelines
``CORDIC_ITERATIONS`` + 4. With the earliest completions above, this bounds
the samples accepted at every cycle of a run, also where SEGMENTS_DONE does
not show its count, as in a run orphaned by a fabric reset (section 8.4).


4. Host Port
============

4.1 Transfers
-------------

The port is an AHB-Lite slave that serves 32-bit word transfers only. An
address phase is taken on a rising edge of ``clk_fabric`` at which
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
transfers, and cycles with ``ahb_hsel`` low, get a zero-wait OKAY and have no
effect. Write data is taken from ``ahb_hwdata`` in the data phase.
``ahb_hrdata`` is defined only in the last cycle of an OKAY read.
``ahb_hreadyout`` is high whenever no data phase of this slave is in progress,
except during a fabric reset and the cycle after it.

Transfers take effect in bus order. Every transfer sees the effect of every
earlier transfer, so a read that directly follows a write to the same register
returns the written value, and an access that directly follows a start write
sees busy = 1.

4.2 Wait states
---------------

The response time of each kind of access is given below.

=============================  ===============================================
Access                         Data phase
=============================  ===============================================
Register, OKAY                 1 cycle, no wait state
SEGMENT_COUNT write, OKAY      2 cycles, one wait state
Any ERROR decided at once      exactly 2 cycles (section 4.3)
SEGMENT_COUNT out of range     3 cycles, one wait state and the ERROR pair
WINDOW or RESULT, served       at least 2 and at most 16 cycles
TEST_STATUS or TEST_RESULT     at least 2 and at most 16 cycles when served
=============================  ===============================================

A WINDOW or RESULT access that is served, and a TEST_STATUS or TEST_RESULT
read that is served (section 12), crosses to ``clk_dsp`` as a four-phase
request and acknowledge, and ``ahb_hreadyout`` is low until the answer has
crossed back. The 16-cycle limit is a bound, made up of the steps
below. The exact count depends on the phase between the clocks. The bench's
runs saw 7 to 9 cycles over about 23,600 served accesses.

====================================================  ==================
Step                                                  ``clk_fabric``
====================================================  ==================
return to zero of a preceding memory handshake        6
request register rises                                1
request synchronized (3 ``clk_dsp``) and served (5),  4
68 ns in all
acknowledge synchronized into ``clk_fabric``          3
response register and last data-phase cycle           2
total                                                 16
====================================================  ==================

4.3 ERROR response
------------------

An ERROR response takes two cycles. In the first, ``ahb_hreadyout`` is low
and ``ahb_hresp`` high, and in the second both are high. A transfer that
receives ERROR has no effect, except where section 8 says otherwise. The cases
below are decided from the address phase and answered at once, without a
wait state before the two ERROR cycles.

* ``ahb_hsize`` is not 3'b010.
* ``ahb_haddr[1:0]`` is not 0.
* The address is not mapped (section 5.1).
* A write to SEGMENTS_DONE, to RESULT, to TEST_STATUS or to TEST_RESULT.
* A WINDOW or RESULT access while STATUS busy or STATUS dsp-in-reset would
  read 1 in its place.
* A TEST_STATUS or TEST_RESULT read while STATUS dsp-in-reset would read 1
  in its place.

The cases below follow wait states.

* A write to SEGMENT_COUNT of a value outside 1 to 2^24 (0x0000_0001 to
  0x0100_0000). The write data arrives only in the data phase, so the range
  is checked in one wait state before the two ERROR cycles. The register
  keeps its value.

* A WINDOW or RESULT access that the ``clk_dsp`` domain refuses because a run
  or the memory test is in progress. Busy covers every run and every memory
  test from the first cycle after a fabric reset (section 8.4), so this
  happens only while the ``clk_dsp`` domain has not been reset since
  power-up (section 8.2).
* A WINDOW, RESULT, TEST_STATUS or TEST_RESULT access whose answer has not
  returned when STATUS dsp-in-reset becomes 1 (section 8.3).
* A transfer caught by a fabric reset (section 8.4), answered when the reset
  ends.

A refused access ends within the 16 cycles of section 4.2. An access that
meets a ``clk_dsp`` reset ends within 16 cycles of its address phase or within
8 ``clk_fabric`` cycles after ``rst_dsp_n`` falls, whichever is later.


5. Registers
============

5.1 Register map
----------------

The host sees the registers and memory windows below at byte offsets within
the slave's 64 KiB region. Every other address is unmapped.

=================  ===============  =======  ======================================
Offset             Name             Access   Content
=================  ===============  =======  ======================================
0x0000             CONTROL          RW       start, hold, interrupt enable
0x0004             STATUS           R, W1C   busy, done, dsp in reset
0x0008             SEGMENT_COUNT    RW       segments per run, 1 to 2^24
0x000C             SEGMENTS_DONE    R        segments completed in the run
0x0800 to 0x0FFF   WINDOW           RW       512 window entries
0x3000             TEST_CONTROL     W        memory test start, reads 0
0x3004             TEST_STATUS      R        memory test state and failures
0x3020 to 0x303C   TEST_RESULT      R        first failure of each memory
0x4000 to 0x5FFF   RESULT           R        256 bins of four 64-bit sums
=================  ===============  =======  ======================================

The three memory test registers exist in the low-power level and the compact
derivative from release 1.7 (section 12). In release 1.0, the release 1.1 ECO
layout and the fast grade their addresses are unmapped. Bits that are not
listed read 0 and ignore writes, except that a SEGMENT_COUNT write with any of
them set gets ERROR (section 5.4).

5.2 CONTROL (0x0000)
--------------------

CONTROL holds the bits below and resets to 0.

=====  ==================  =====  ==============================================
Bit    Name                Reset  Function
=====  ==================  =====  ==============================================
0      start               0      write 1 to start a run, reads 0
1      hold                0      1 stops sample acceptance
2      interrupt enable    0      1 lets done drive ``irq``
=====  ==================  =====  ==============================================

A write with bit 0 = 1 is a start write. It starts a run of SEGMENT_COUNT
segments, clears done and sets busy. A start write is judged in its data
phase: it is ignored when busy or dsp in reset is 1 in that cycle. A STATUS
read whose address phase is that cycle, directly behind the start write,
shows the state that the start write was judged on, with busy = 1 if it
started a run. A STATUS read directly before the start write shows the state
of two cycles earlier, so it can still read busy or dsp in reset as 1 for a
start write that is served. An ignored start write changes
neither done nor SEGMENTS_DONE, and its bits 1 and 2 are written as usual.
A start write to TEST_CONTROL (section 12.2) is judged by the same rule.
Busy covers a run and the memory test alike, so neither can start while
the other is in progress.

5.3 STATUS (0x0004)
-------------------

STATUS holds the bits below. Only done can be written, by writing 1 to bit 1.

=====  ==============  =====  ================================================
Bit    Name            Reset  Function
=====  ==============  =====  ================================================
0      busy            1      a run or the memory test is in progress
1      done            0      a run has completed, write 1 to clear
2      dsp in reset    1      the ``clk_dsp`` domain is in reset
=====  ==============  =====  ================================================

Busy reads 1 from the start write until the run's last sums are written and
the start handshake has completed. It returns to 0 within 8 ``clk_fabric``
cycles after the last sums are written. It also reads 1 for the first five
cycles after a fabric reset, until the ``clk_dsp`` domain's busy has crossed
(section 8.4). Done is set within 6 cycles after the last sums are written,
normally a few cycles before busy reads 0. Done is set only by the
completion of a run that a start write started after the last fabric reset
and that no ``clk_dsp`` reset has aborted. Any other run completion leaves
done unchanged. A run completion in the same cycle as a write of 1 to bit 1
leaves done set. The reset values of busy and dsp in reset are the values
read right after a fabric reset. Both follow the ``clk_dsp`` domain within 5
cycles (section 8).

Busy also reads 1 while the memory test runs, from the TEST_CONTROL start
write that starts it until the test has ended, and returns to 0 within 8
``clk_fabric`` cycles after the test's end. The end of a memory test sets
neither done nor ``irq`` (section 12).

5.4 SEGMENT_COUNT (0x0008)
--------------------------

SEGMENT_COUNT holds the number of segments S of the next run in bits 24:0,
with legal values 1 to 2^24, and resets to 1. It can be written at any time. A
write with any of bits 31:25 set is out of range and gets ERROR (section 4.3).
A run uses the value held at its start write: the fabric side copies it when
it takes the start write, and the ``clk_dsp`` side takes the copy when the
start request reaches it. A write during a run, or directly behind the start
write while the start request is still crossing, reads back at once, leaves
the run's count unchanged and is used by the next start.

5.5 SEGMENTS_DONE (0x000C)
--------------------------

SEGMENTS_DONE gives in bits 24:0 the number of segments of the current or last
run whose sums are all written, and resets to 0. It reads 0 from a fabric
reset until the first start write that starts a run. It reads 0 from a start
write until that start has been acknowledged by the ``clk_dsp`` domain and the
acknowledge has returned low. It then follows the count: outside a ``clk_dsp``
reset (section 8.3), a read returns a value that the count held no more than 5
``clk_fabric`` cycles before the read's address phase. The count crosses in
Gray code, so a read returns a value that the count actually held, never a mix
of two. At the end of a run it reads S. A TEST_CONTROL start write that is
served clears the count as a run's start write does, so SEGMENTS_DONE reads 0
from that write until a later run completes a segment. A write gets ERROR.

5.6 WINDOW (0x0800 to 0x0FFF)
-----------------------------

WINDOW holds the 512 window entries, entry j at 0x0800 + 4 j (``haddr[10:2]``).
An entry is an unsigned 16-bit fraction (Q0.16), so 0xFFFF stands for
65,535/65,536. A write stores bits 15:0 and ignores bits 31:16. A read
returns the entry in bits 15:0 and zeros above. Entry j multiplies sample j of
every segment. The contents are undefined after power-up and after a reset of
the ``clk_dsp`` domain, and are not changed by a run or by a fabric reset. A
memory test overwrites them (section 12.7).

5.7 RESULT (0x4000 to 0x5FFF)
-----------------------------

RESULT holds eight words for each bin k = 0 to 255, at 0x4000 + 32 k + 4 w
(``haddr[12:5]`` = k, ``haddr[4:2]`` = w).

===  ==============  =============================
w    Sum             Bits
===  ==============  =============================
0    Sxx             31:0
1    Sxx             63:32
2    Syy             31:0
3    Syy             63:32
4    Re Sxy          31:0
5    Re Sxy          63:32
6    Im Sxy          31:0
7    Im Sxy          63:32
===  ==============  =============================

The contents are undefined after power-up and after a reset of the
``clk_dsp`` domain, and are not changed by a fabric reset. A memory test
overwrites them (section 12.7).


6. Results
==========

The sums of a run cover its S segments. The first segment of a run writes
the sums without reading them, so no clearing is needed between runs. For each
segment and bin, X is the spectrum of channel 0 and Y that of channel 1, each
component a signed 20-bit integer. The sums are formed as below, modulo 2^64.

===========  ===================================  ========  =================
Sum          Added per segment                    Format    Bound per segment
===========  ===================================  ========  =================
Sxx          Xr Xr + Xi Xi                        unsigned  2^39
Syy          Yr Yr + Yi Yi                        unsigned  2^39
Re Sxy       Xr Yr + Xi Yi                        signed    2^38 in magnitude
Im Sxy       Xi Yr - Xr Yi                        signed    2^38 in magnitude
===========  ===================================  ========  =================

The signed sums are two's complement. With at most 2^24 segments, the
unsigned sums stay at or below 2^63 and the signed sums within plus or minus
2^62, so no sum wraps. Bins are in natural order. Bin k is at frequency k/512 of
the sample rate, from 0 (DC) to 255. The Nyquist bin is not kept. The
reference model in ``model/`` gives the exact values for any input.


7. Interrupt
============

``irq`` is driven from a register and equals done AND interrupt enable,
following a change of either within one ``clk_fabric`` cycle. It is a level
and stays high until done is cleared (write 1 to STATUS bit 1, or a start
write), interrupt enable is cleared, or a fabric reset asserts.


8. Resets
=========

8.1 Applying a reset
--------------------

Each reset port is asserted and released asynchronously by the environment.
It reaches its domain through a two-flop reset synchronizer, so the domain's
internal reset asserts on the second rising edge of its clock after the port
falls and ends on the second rising edge after the port rises (the third,
when the port changes within the setup or hold window of an edge). Every
output therefore changes only on a clock edge. In ``test_mode`` the
synchronizer is bypassed and the port drives the domain directly.

Each reset must last at least 4 ``clk_fabric`` cycles and at least 80 ns with
both clocks running, which is 80 ns with ``clk_fabric`` at 20 ns and 102.1 ns
at 25.53 ns. This covers the two-flop synchronizers of both domains and the
return to zero of every handshake between them (Spectrum Engine Specification,
section 7). In test mode the rule does not apply: a test pattern's reset cycle
holds its port low for 20 ns with both clocks stopped (section 11). The one
exception in operation is the fabric reset at power-up when the ``clk_dsp``
reset follows it (section 8.2): ``clk_dsp`` may then be stopped during the
fabric reset, since the ``clk_dsp`` reset clears every handshake anyway. After
power-up both resets must be applied, in either order and with any overlap,
and the ``clk_dsp`` reset may also begin only after the fabric reset has ended
(section 8.2). The fabric domain has one more condition at power-up. The AHB
data-phase flag has no reset and powers up undefined, so the first fabric
reset must include at least one rising edge of ``clk_fabric`` at which
``ahb_hready`` is high. The flag then holds a defined value (section 8.4). The
flag has no reset because it must survive a fabric reset: it is how a transfer
that the reset caught is answered with ERROR afterwards.

No port accepts a transfer while the logic behind it is in reset. ``iq_ready``
is low while the ``clk_dsp`` domain is in reset, ``ahb_hreadyout`` is low
while the fabric domain is in reset and until the first ``clk_fabric`` edge
after its reset ends, and WINDOW and RESULT accesses get ERROR while STATUS
shows the ``clk_dsp`` domain in reset.

8.2 Power-up with the clk_dsp reset last
----------------------------------------

When the fabric reset ends before the first ``clk_dsp`` reset has begun, the
``clk_dsp`` domain runs from its power-up state in between, and that state is
arbitrary. It can look like a run in progress, a handshake in progress or a
finished run whose done event is pending. In that interval the host reads
the values below.

=======================  ====================================================
Register or port         Value between the end of the fabric reset and the
                         end of the first ``clk_dsp`` reset
=======================  ====================================================
CONTROL, SEGMENT_COUNT   reset values, and they take writes as usual
STATUS done, ``irq``     0
SEGMENTS_DONE            0
STATUS busy              1 in the first five cycles, then undefined
STATUS dsp in reset      1 in the first two cycles, then undefined
WINDOW, RESULT           ERROR in the first five cycles, then undefined
=======================  ====================================================

A done event that the ``clk_dsp`` domain raises in this interval is
acknowledged and dropped, since no start write has started a run. A start
write is judged in its data phase (section 5.2), so one whose address phase
lies in the first four cycles after the fabric reset is ignored, because busy
reads 1. The host must not write a start or access WINDOW or RESULT later in
the interval: the ``clk_dsp`` domain may serve, refuse or misread
such a request, and a run started there has undefined results. The
``clk_dsp`` reset that follows aborts such a run and withdraws any open
request, as in section 8.3. Once that reset has ended, every register and
port behaves as after both resets (section 8.6), and done, ``irq`` and
SEGMENTS_DONE still read 0 unless the host started a run in the interval.

The chip therefore needs no order between the two resets. Software must wait
until both have ended before it starts the first run or accesses WINDOW or
RESULT.

8.3 Reset of the clk_dsp domain alone
-------------------------------------

A reset of the ``clk_dsp`` domain alone has the effects below.

* A run in progress is aborted. The phase pipelines and the overlap buffer
  are emptied and ``iq_ready`` is low from the internal reset's assertion
  until the next start. Samples accepted in the run are discarded.
* A memory test in progress is aborted, and TEST_STATUS and every
  TEST_RESULT read 0 after the reset (section 12.8).
* The WINDOW and RESULT contents become undefined. The host must reload the
  window before the next run.
* STATUS dsp-in-reset reads 1 within 6 ``clk_fabric`` cycles after
  ``rst_dsp_n`` falls, and 0 again within 6 cycles after it rises.
* While dsp-in-reset reads 1, WINDOW and RESULT accesses get ERROR, start
  writes are ignored, a start request not yet acknowledged is withdrawn, and
  a memory access whose answer has not returned gets ERROR and is withdrawn.
  A write that gets ERROR this way may or may not have reached the memory,
  whose contents are undefined anyway.
* Busy reads 0 within 8 cycles after dsp-in-reset reads 1.
* Done, ``irq`` and SEGMENTS_DONE do not change while dsp-in-reset reads 1.
  An aborted run does not set done. After the reset ends, SEGMENTS_DONE
  follows the ``clk_dsp`` count, which the reset has cleared. It reads 0
  from the cycle after the first in which dsp in reset reads 0, and a read
  in that first cycle still returns the count from before the reset.
* The registers CONTROL and SEGMENT_COUNT keep their values.

A request that is still high when the ``clk_dsp`` reset ends is not served,
because the ``clk_dsp`` side takes every request as already seen when it
leaves reset.

8.4 Reset of the clk_fabric domain alone
----------------------------------------

A reset of the fabric domain alone has the effects below.

* CONTROL, STATUS done, SEGMENT_COUNT and SEGMENTS_DONE return to their
  reset values, and ``irq`` falls.
* ``ahb_hreadyout`` is low from the internal reset's assertion until the
  first ``clk_fabric`` edge after it ends.
* A run in progress continues. Because hold returns to 0, sample acceptance
  resumes if hold was set, within 4 ``clk_dsp`` cycles after the edge at
  which the internal fabric reset asserts. Its completion does not set
  done, because no start write after the reset started it, and
  SEGMENTS_DONE reads 0 throughout it.
* A memory test in progress continues (section 12.8).
* A transfer whose address phase was taken on the edge at which the internal
  reset asserted, or later while the reset lasted, up to and including the
  edge at which it ends, or whose data phase the asserting edge cut, gets
  ERROR when the reset ends. Its two ERROR cycles follow the first
  ``clk_fabric`` edge after the reset ends.
* A transfer that completed on the asserting edge keeps its response, but a
  register write then has no lasting effect because the reset follows it.
* A WINDOW write cut by the reset may or may not take effect. The entry then
  holds either its old or its new value, never another value.
* A start write that completed on the asserting edge, or that the reset cut,
  may or may not start a run. STATUS busy shows which, from the sixth cycle
  after the reset. Such a run does not set done.
* A run completion that done has not recorded when the reset asserts is
  lost. Busy shows the completion.

The fabric side of the crossings restarts from the reset state, so STATUS
reads busy 1 and dsp in reset 1 right after the reset ends, and SEGMENTS_DONE
reads 0. Dsp in reset shows the ``clk_dsp`` domain's state from the third
cycle after the reset and busy from the sixth. Busy reads 1 until then, so a
start write whose address phase lies in the first four cycles is ignored, a
WINDOW or RESULT access whose address phase lies in the first five gets
ERROR, and a start write is never taken while a run that began before the
reset continues. The cycles are counted from the edge on which the internal
fabric reset ends.

8.5 First access after a reset
------------------------------

The first address phase after the edge on which a fabric reset ends is
served normally, with the register state just described. Where
``ahb_hready`` is this slave's ``ahb_hreadyout``, it is taken on the second
edge after the reset ends, since ``ahb_hreadyout`` is low until the first.
A register access there completes with OKAY and the wait states of section
4.2, a STATUS read returns busy = 1 and dsp in reset = 1, a start write is
ignored, and a WINDOW or RESULT access gets ERROR because busy and dsp in
reset read 1.

A STATUS read or a WINDOW or RESULT access whose address phase lies in the
``clk_fabric`` cycle in which ``rst_dsp_n`` rises, or in the next one, sees
dsp in reset = 1, since the release takes at least two ``clk_fabric`` edges
to cross. The access gets ERROR. A start write is judged one cycle later, in
its data phase, so it is ignored only when its address phase lies in the
cycle in which ``rst_dsp_n`` rises. From the cycle in which dsp in reset
reads 0, accesses are served.

8.6 Both resets together
------------------------

When both domains are reset, every register returns to its reset value, no
run is in progress, and the WINDOW and RESULT contents are undefined. Once
both ports have risen, STATUS reads 0 within 8 ``clk_fabric`` cycles after
``rst_fabric_n`` rises and within 6 after ``rst_dsp_n`` rises, whichever
comes later. The first figure is the reset synchronizer's two or three
edges and the five cycles of section 8.4.


9. Requests that Meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=================================================  ================================================
Case                                               Outcome
=================================================  ================================================
WINDOW or RESULT access after a start write        ERROR, since busy reads 1 from the start write
WINDOW or RESULT access during a run               ERROR, memory unchanged
RESULT read after done, before busy reads 0        ERROR, repeat once busy reads 0
start write while busy reads 1                     ignored, done unchanged
start write while dsp in reset reads 1             ignored, done unchanged
start write and hold in one CONTROL write          run starts with ``iq_ready`` low
hold set during a run                              acceptance stops, transform continues
SEGMENT_COUNT write during a run                   reads back at once, used at the next start
start write, then SEGMENT_COUNT write behind it    the run uses the value held at the start
                                                   write, the new value the next start
SEGMENT_COUNT write, then start write              the run uses the new value
WINDOW write, then start write                     the run uses the new entry
back-to-back WINDOW or RESULT accesses             served in order, bound of section 4.2
hold cleared by a fabric reset during a run        acceptance resumes, run continues
done set and cleared in the same cycle             done stays set
STATUS read directly after a start write           busy 1, done 0, SEGMENTS_DONE 0
reads during a start handshake                     busy 1, SEGMENTS_DONE 0 until acknowledged
transfer cut by a fabric reset                     ERROR when the reset ends (section 8.4)
memory access cut by a ``clk_dsp`` reset           ERROR, or OKAY if answered first (section 8.3)
start write cut by either reset                    run started or not, busy shows which
start write just after a fabric reset, in a run    ignored, since busy reads 1 from the reset
                                                   and then shows the run (section 8.4)
run completion after a fabric reset                done and ``irq`` unchanged (section 8.4)
done event of a ``clk_dsp`` domain not yet reset   dropped, done and ``irq`` unchanged
                                                   (section 8.2)
start write before the first ``clk_dsp`` reset     ignored with its address phase in the first
                                                   four cycles, else not allowed (section 8.2)
start write as dsp in reset falls to 0             served if dsp in reset is 0 in its data
                                                   phase (section 5.2)
test start write while a run is in progress        ignored, the run continues, done, TEST_STATUS
                                                   and TEST_RESULT unchanged
start write while the memory test runs             ignored, the test continues, done unchanged
test start write while the memory test runs        ignored, the test continues
two start writes of either kind back to back       the first is judged as usual, the second is
                                                   ignored because busy reads 1 (section 5.2)
test start write during a window load              WINDOW writes served before it are lost to the
                                                   test and must be repeated, WINDOW writes after
                                                   it get ERROR while busy reads 1
WINDOW or RESULT access during the memory test     ERROR, memory unchanged by the access
test register read during a run or the test        served with the current values (section 12.3)
TEST_STATUS read once busy reads 0 after a test    shows the finished test (section 12.1)
``clk_dsp`` reset alone during the memory test     test aborted, test registers read 0, memories
                                                   undefined (section 12.8)
fabric reset alone during the memory test          test continues, busy reads 1, test registers
                                                   served from the third cycle (section 12.8)
test register read cut by a fabric reset           ERROR when the reset ends, test unchanged
both resets during the memory test                 as a ``clk_dsp`` reset alone (section 12.8)
test start write cut by a fabric reset             test started or not, busy shows which
test start write cut by a ``clk_dsp`` reset        no test runs, test registers read 0
WINDOW or RESULT read after a memory test          served, the test's last background (section
                                                   12.7)
access in the first cycle after either reset       sections 8.5 and 12.8
=================================================  ================================================

The order of the following is free, and the host must not rely on it:

* done and ``irq`` becoming 1 against busy becoming 0 at the end of a run
  (done normally comes first),
* a change of hold against a sample offered within 4 ``clk_dsp`` cycles of
  the change,
* the order in which busy and dsp in reset settle after a fabric reset,
* a TEST_STATUS or TEST_RESULT read whose address phase lies within the
  bound of section 12.1 after a test start write, against the start: it
  may show the values from before the start.


10. Host Sequence
=================

A run is normally driven in the steps below.

1. After power-up, apply both resets, in either order (section 8.1). Wait
   until both have ended before the next step.
2. Write the 512 WINDOW entries. The window is kept from run to run, except
   after a ``clk_dsp`` reset or a memory test.
3. Write SEGMENT_COUNT with S.
4. Optionally write CONTROL bit 2 to enable the interrupt.
5. Write CONTROL bit 0 (with bit 2 as wanted). Busy reads 1 from here on.
6. Offer ``256 (S + 1) + CORDIC_ITERATIONS + 4`` samples on the stream.
7. Wait for ``irq``, or poll STATUS until done reads 1, and then poll STATUS
   until busy reads 0.
8. Read the RESULT words, 2,048 words for all 256 bins.
9. Clear done by writing 1 to STATUS bit 1, or by the next start write.


11. Test Ports
==============

In operation ``scan_en`` and ``test_mode`` must be 0 and ``scan_in`` is
ignored. ``scan_out`` is low in the RTL; in the layout it carries each
chain's last flip-flop in every mode, and nothing reads it in operation.
There are eight chains. Chains 0 to 6 are clocked by ``clk_dsp`` and
chain 7 by ``clk_fabric``, and no chain crosses between the clocks. In scan
shift (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 40 ns and
every clock gate is enabled. Whenever ``test_mode`` is 1, both reset
synchronizers are bypassed and each reset port drives its domain's reset
pins directly.

In scan capture (``scan_en`` = 0, ``test_mode`` = 1) one clock pulses once,
so only the flip-flops of its domain take their data inputs, and a flip-flop
behind a clock gate only where the gate's enable is 1. The flip-flops of
the other domain keep their loaded values. With ``test_mode`` = 1 a reset
port resets its domain's flip-flops directly, without a clock. A reset pattern
holds its reset port low for 20 ns with both clocks stopped and releases it
50 ns before the next clock edge. The SRAM outputs are unknown in test. In
the low-power level and the compact derivative from release 1.7,
``test_mode`` = 1 also gives the logic the data at each SRAM's write port in
place of its read data (Spectrum Engine Specification, section 18.8), so
the memory test of section 12 must run with ``test_mode`` = 0. The
test protocol, its 40 ns test cycle and the patterns are given in the
Spectrum Engine Specification, section 17.

In the test cycle every input changes 10 ns after a clock edge and every
output is strobed 2 ns before the next edge. The shift mode's constraints
give ``scan_in`` and ``scan_out`` budgets of 10 ns against their chain's
clock; the capture mode's give every data input and output 10 ns, and the
sample stream's inputs 10 ns in place of 3.4 ns. ``scan_en`` changes 10 ns
after an edge and must reach every scan-enable pin 30 ns later; no mode of
the sign-off times it, since each holds it constant, so an own check of the
project does (Spectrum Engine Specification, section 17.6).

The test ports in each mode are listed below.

=================  =======  ========  ===========  ===============================
Port               func     shift     capture      reset pattern
=================  =======  ========  ===========  ===============================
``test_mode``      0        1         1            1
``scan_en``        0        1         0            0
``scan_in``        ignored  data      0            0
``scan_out``       unused   data      last flop    last flop
``clk_dsp``        8.51 ns  40 ns     one pulse    stopped
                                      or stopped
``clk_fabric``     20 ns    40 ns     one pulse    stopped
                                      or stopped
``rst_dsp_n``      reset    1         1            0 for 20 ns, or 1
``rst_fabric_n``   reset    1         1            0 for 20 ns, or 1
=================  =======  ========  ===========  ===============================


12. Memory Test
===============

The low-power level and the compact derivative from release 1.7 have a
built-in test of their eight SRAMs (Spectrum Engine Specification, section
18). The host starts it with one register write, and it runs on its own on
``clk_dsp``. It leaves a pass or fail flag for each memory and each
memory's first failure in the test registers TEST_CONTROL, TEST_STATUS and
TEST_RESULT. Release 1.0, the release 1.1 ECO layout and the fast grade
have no memory test, and every access from 0x3000 to 0x303F gets ERROR
there, as any unmapped address does.

12.1 Operation
--------------

A start write to TEST_CONTROL that is served starts the memory test. The
start crosses to ``clk_dsp`` with the start handshake of a run (section 8),
clears TEST_STATUS and every TEST_RESULT, and runs March C- with seven
data backgrounds on all eight memories, in two passes (Spectrum Engine
Specification, sections 18.2 and 18.3). The test takes 78,857 ``clk_dsp``
cycles from the cycle in which running is set, 0.671 ms at 117.5 MHz. While
the test runs, busy reads 1, ``iq_ready`` is low and the host cannot reach
WINDOW or RESULT. At its end TEST_STATUS shows done and the failures, and
busy falls. The end sets neither STATUS done nor ``irq``.

No later than 1 ``clk_fabric`` cycle plus 6 ``clk_dsp`` cycles after the edge
that completes the test start write, the test has set running, cleared done
and cleared every fail bit and every TEST_RESULT. A TEST_STATUS or TEST_RESULT
read whose address phase lies after that bound shows the started test. An
earlier one may show the values from before the start: its request rises at
least one ``clk_fabric`` cycle after the start request, and the two cross by
separate synchronizers whose paths are bounded only to one ``clk_dsp`` period
each (Spectrum Engine Integration Notes, section 7.1). At the end of the test,
running falls and done rises in the same ``clk_dsp`` cycle, and busy reads 0
within 8 ``clk_fabric`` cycles after that. A TEST_STATUS read whose address
phase follows a STATUS read of busy = 0 after the test start write therefore
shows the finished test, or 0 where a ``clk_dsp`` reset aborted it.

12.2 TEST_CONTROL (0x3000)
--------------------------

TEST_CONTROL has the bit below and holds no state.

=====  ==========  =====  ===================================================
Bit    Name        Reset  Function
=====  ==========  =====  ===================================================
0      start       0      write 1 to start the memory test, reads 0
=====  ==========  =====  ===================================================

A write with bit 0 = 1 is a test start write. It is judged in its data phase
like a CONTROL start write (section 5.2) and is ignored when busy or dsp in
reset is 1 in that cycle. A test start write that is served clears done
and with it ``irq``, sets busy, makes SEGMENTS_DONE read 0 (section 5.5)
and starts the memory test. An ignored test start write has no effect, and
neither has a write with bit 0 at 0. A read returns 0. Every access completes with OKAY and
no wait state. CONTROL, STATUS and SEGMENT_COUNT take their writes as usual
while the test runs, and none of their bits acts on the test.

12.3 TEST_STATUS (0x3004)
-------------------------

TEST_STATUS holds the bits below. It is kept in the ``clk_dsp`` domain and
read through the crossing, and the reset column gives its value after a
``clk_dsp`` reset.

=====  ==============  =====  ===============================================
Bit    Name            Reset  Function
=====  ==============  =====  ===============================================
0      running         0      the memory test is in progress
1      done            0      the memory test has run to its end
2      fail            0      at least one memory has failed, the OR of
                              bits 15:8
15:8   memory fail     0      bit 8 + m: memory m has failed (section 12.5)
=====  ==============  =====  ===============================================

When the start reaches the ``clk_dsp`` domain, the test sets running and
clears done, and two ``clk_dsp`` cycles later it clears the fail bits and
every TEST_RESULT, all within the bound of section 12.1. A fail bit is set
two ``clk_dsp`` cycles after the access of the first failing read of its
memory, so a read during the test shows the failures found so far. The bits
then keep their values until the next test start that is served or the next
``clk_dsp`` reset. A run and a fabric reset do not change them. A read is
served in every state, during a run and during the test, with the wait
states of section 4.2. A write gets ERROR.

12.4 TEST_RESULT (0x3020 + 4 m)
-------------------------------

TEST_RESULT m, for m = 0 to 7 at 0x3020 + 4 m, describes the first failing
read of memory m with the fields below. It reads 0 while memory m has not
failed. Its reset and its clearing follow TEST_STATUS, and a write gets
ERROR.

=====  ==============  =====  ===============================================
Bit    Name            Reset  Function
=====  ==============  =====  ===============================================
31     fail            0      memory m has failed, equal to TEST_STATUS bit
                              8 + m
28     port            0      0 port A (pass 0), 1 port B (pass 1), set for
                              ``u_overlap`` only
26:24  background      0      data background of the failing read, 0 to 6
21:16  bit             0      lowest bit that differed in the failing read
8:0    address         0      macro word address of the failing read
=====  ==============  =====  ===============================================

The first failing read is the first in time. For ``u_overlap`` it is port
A's where port A failed, and port B's otherwise. The address is the word
address at the macro: the WINDOW entry for ``u_window``, the buffer address
for ``u_overlap``, the row within the bank (0 to 255) for an FFT bank, and
the row of an accumulator, whose rows hold the sums as the Spectrum Engine
Specification, section 4, gives. The bit is the lowest index among the bits
that differed from the expected word, from 0 to the word width less 1. The
backgrounds are those of the Spectrum Engine Specification, section 18.2.

12.5 Memory index
-----------------

The memories are numbered as below in TEST_STATUS and TEST_RESULT.

===  ===============  ==============================  ==========  ======
m    Instance         Memory                          Words x     Ports
                                                      bits
===  ===============  ==============================  ==========  ======
0    ``u_overlap``    overlap buffer                  512 x 32    A, B
1    ``u_window``     window table                    512 x 16    A
2    ``u_bank_a0``    FFT pair A, bank 0              256 x 48    A
3    ``u_bank_a1``    FFT pair A, bank 1              256 x 48    A
4    ``u_bank_b0``    FFT pair B, bank 0              256 x 48    A
5    ``u_bank_b1``    FFT pair B, bank 1              256 x 48    A
6    ``u_acc_auto``   Sxx, Syy                        512 x 64    A
7    ``u_acc_cross``  Re Sxy, Im Sxy                  512 x 64    A
===  ===============  ==============================  ==========  ======

12.6 Access and responses
-------------------------

The responses at the test registers' addresses are listed below. The
format errors of section 4.3 apply as at every address.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - TEST_CONTROL read or write
     - OKAY, no wait state, in every state
   * - TEST_STATUS or TEST_RESULT read
     - OKAY after 2 to 16 cycles (section 4.2), during a run, during the
       test and between them
   * - TEST_STATUS or TEST_RESULT read while dsp in reset would read 1
     - ERROR at once
   * - TEST_STATUS or TEST_RESULT read whose answer has not returned when
       dsp in reset becomes 1
     - ERROR (section 8.3)
   * - write to TEST_STATUS or TEST_RESULT
     - ERROR at once, no effect
   * - any access from 0x3008 to 0x301C
     - ERROR at once, unmapped
   * - any access from 0x3000 to 0x303F in release 1.0, the ECO layout and
       the fast grade
     - ERROR at once, unmapped

12.7 Effects on the block and the memories
------------------------------------------

While the memory test runs, no run is in progress and ``iq_ready`` stays
low. WINDOW and RESULT accesses get ERROR at once because busy reads 1, and
the ``clk_dsp`` domain also refuses any that reach it while the test runs.
CONTROL and TEST_CONTROL start writes are ignored. The test overwrites every
memory. In a memory that did not fail it leaves the words below, the last
background of its last pass.

=================================  =============================  ==================================
Memory                             Every word after the test      Before the next run
=================================  =============================  ==================================
``u_window``                       0x0000, WINDOW reads 0         the host must reload WINDOW
``u_acc_auto``, ``u_acc_cross``    0xFFFF_FFFF_0000_0000, RESULT  nothing, a run's first segment
                                   reads 0x0000_0000 at even w    writes every sum without reading
                                   and 0xFFFF_FFFF at odd w       it, so no word left by the test
                                                                  reaches a run's results
                                                                  (section 6)
``u_overlap``                      0x0000_0000                    nothing, a run writes every word
                                                                  before it reads it
FFT banks                          0xFFFF_0000_0000               nothing, as for ``u_overlap``
=================================  =============================  ==================================

The contents of a memory that failed are undefined. The values above serve
verification, and software treats the window and the sums as undefined
after a test.

12.8 Resets
-----------

The resets of section 8 act on the memory test as below. Their minimum
length (section 8.1) does not change, since one edge of the internal
``clk_dsp`` reset clears the test's controller and collars.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``clk_dsp`` reset alone during the test
     - The test is aborted and the reset releases every BIST port. Once the
       reset has ended, TEST_STATUS and every TEST_RESULT read 0, so done
       reads 0. Every memory's contents are undefined. The fabric side acts
       as in section 8.3: busy reads 0 within 8 cycles after dsp in reset
       reads 1, test register reads get ERROR while dsp in reset reads 1,
       and start writes are ignored.
   * - fabric reset alone during the test
     - The test runs on to its end unchanged. Busy reads 1 in the first five
       cycles after the reset and then follows the test (section 8.4).
       TEST_STATUS and TEST_RESULT reads get ERROR in the first two cycles,
       while dsp in reset reads 1, and are served from the third. The test's
       end needs no event on the fabric side, so the reset loses nothing.
   * - fabric reset alone while a test register is read
     - The read gets ERROR when the reset ends (section 8.4). The test and
       the test registers do not change.
   * - both resets
     - As a ``clk_dsp`` reset alone, with every fabric register at its reset
       value (section 8.6).
   * - test start write cut by a reset
     - A fabric reset: the test starts or not, and from the sixth cycle after
       the reset busy shows which. A ``clk_dsp`` reset: no test runs and the
       test registers read 0, and a start request still high when the reset
       ends is not served (section 8.3).
   * - first access after a fabric reset
     - A TEST_CONTROL read or write completes with OKAY. A test start write
       whose address phase lies in the first four cycles is ignored, since
       busy reads 1. A TEST_STATUS or TEST_RESULT read whose address phase
       lies in the first two cycles gets ERROR, since dsp in reset reads 1.
   * - first access after a ``clk_dsp`` reset
     - A TEST_STATUS or TEST_RESULT read whose address phase lies in the
       ``clk_fabric`` cycle in which ``rst_dsp_n`` rises, or in the next one,
       gets ERROR. A test start write is ignored when its address phase lies
       in the cycle in which ``rst_dsp_n`` rises. From the cycle in which dsp
       in reset reads 0, reads are served and return 0.
   * - power-up with the ``clk_dsp`` reset last (section 8.2)
     - Between the end of the fabric reset and the end of the first
       ``clk_dsp`` reset, TEST_STATUS and TEST_RESULT reads get ERROR in the
       first two cycles, and their outcome is undefined after. The host must
       not write a test start in that interval.

12.9 Host sequence
------------------

The memory test is normally run in the steps below.

1. Wait until both resets have ended and STATUS reads busy 0.
2. Write 1 to TEST_CONTROL bit 0.
3. Read STATUS directly behind that write. Busy = 1 confirms that the test
   started. Busy = 0 means that the start was ignored, for example while
   dsp in reset read 1, and TEST_STATUS still shows an earlier test, so the
   host repeats from step 1. Where a fabric reset cuts the start write,
   busy shows from the sixth cycle after the reset whether the test started
   (section 12.8).
4. Poll STATUS until busy reads 0, 0.671 ms after the start.
5. Read TEST_STATUS. 0x0000_0002 means that the test ran to its end and
   every memory passed. Done = 0 means that a ``clk_dsp`` reset aborted the
   test.
6. Where fail reads 1, read TEST_RESULT m for each memory m whose bit
   8 + m is set.
7. Before the next run, write the 512 WINDOW entries (section 10, step 2).

The memory test must run with ``test_mode`` and ``scan_en`` at 0.
