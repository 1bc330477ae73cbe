===============================
Spectrum Engine Design Review
===============================

The plan of the spectrum engine was reviewed before design work by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, timing, pin and throughput budgets. A second review of
the corrected plan looked again at the resets, the host handshakes and the
first samples of a run. Every fault found is listed below with its failing
case, and every one is fixed in the Spectrum Engine Specification and the
Spectrum Engine Interface. The last column names the test or run that must
show the fix. Its results are recorded with the runs.


1. Findings
===========

The first eight rows come from the review of the plan and the last six from
the second review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``iq_valid`` high every cycle, a full flag that passes through a
       second register drops ``iq_ready`` two or three cycles late, and two
       samples of the next segment are overwritten before the load reads
       them. A threshold of 511 deadlocks instead when ``iq_valid`` is low
       at 511.
     - high
     - ``iq_ready = run_q & ~full_q & ~hold_q``, and ``full_q`` and the
       write count take their next state from this cycle's ``advance``.
     - runs "stalls" and "workload", and the testbench assertion that the
       overlap buffer never holds more than 512 samples
   * - 2
     - A reset on one side clears a held field while the other side samples
       it. A start with SEGMENT_COUNT = 12 then runs with 0, 4 or 8
       segments, a cut WINDOW write stores a wrong entry, and a read cut by a
       ``clk_dsp`` reset returns 0 with OKAY.
     - high
     - Held fields have no reset and load only when their request or
       acknowledge rises. Only requests, acknowledges and synchronizers are
       reset.
     - run "resets", each reset in every cycle of a start, a WINDOW write
       and a RESULT read
   * - 3
     - An address phase taken while the fabric domain is held in reset is
       lost, and the slave then answers OKAY. A start write is dropped and a
       read returns 0 without an error.
     - high
     - A data-phase flag without reset marks the transfer, which gets ERROR
       when the reset ends. The first address phase after the reset is
       served normally.
     - run "resets", with an access in the last cycle of the reset, one in
       the first cycle after it and one cut by it
   * - 4
     - A 24-bit SEGMENT_COUNT cannot request the 2^24 segments required,
       and the stated per-segment bound of the cross sums was wrong.
     - high
     - SEGMENT_COUNT, SEGMENTS_DONE and the Gray count are 25 bits, 1 to
       2^24. One segment adds at most 2^39 to an auto sum and 2^38 in
       magnitude to a cross sum, so 2^24 segments stay in range.
     - model test of the extreme-input bounds, and run "host", which writes
       and reads back 2^24
   * - 5
     - A flat window of 0xFFFF with channel 0 alternating between +32,767
       and -32,768 gives a butterfly difference of 16,776,704, which needs
       25 bits. A 24-bit multiplier operand wraps it, and b' at exponent 64
       comes out as -181 + j181.
     - medium
     - The difference is carried at 25 bits, and the four butterfly
       multipliers are 25 x 16.
     - run "limits", bit-exact against the model
   * - 6
     - The table value 32767 at exponent 0 and an exact-unity bypass differ
       by one LSB for every positive odd difference, so about a quarter of
       the stage-9 outputs would differ between RTL and model.
     - medium
     - Exponent 0 is exact unity in model and RTL alike,
       ``b' = sat24((a - b + 1) >>> 1)``.
     - runs "workload", "stalls" and "limits", bit-exact against the model
   * - 7
     - The start request and the returning busy each pass two-flop
       synchronizers, so busy reads 0 for about six fabric cycles after the
       start write. A host that polls busy exits at once and reads the
       previous run's sums.
     - medium
     - Busy on the fabric side includes the outstanding start request, so
       it reads 1 from the start write. Done marks completion.
     - run "host", which polls STATUS from the cycle after the start write
   * - 8
     - A ``clk_dsp`` reset in mid-run clears busy, dsp alive and the Gray
       count at once. Their synchronizers resolve in different cycles, so
       the fabric side can see busy low with the domain alive, set done and
       the interrupt, and read any count.
     - medium
     - Run completion crosses as its own four-phase event. Done, ``irq`` and
       SEGMENTS_DONE change only while the synchronized dsp-alive flag is
       high, and the busy and count synchronizers are one stage longer.
     - run "resets", with a ``clk_dsp`` reset in mid-run that must leave
       done and ``irq`` low and STATUS showing the domain in reset
   * - 9
     - The first frequency sample of a run is taken against a previous
       phase of zero, so an input of constant phase gives a large first
       difference and spectra that are not zero.
     - medium
     - The first accepted sample only seeds the previous phase and its
       difference is discarded. A run accepts one sample more.
     - run "limits", constant-phase case, whose spectra must be zero, and a
       model test
   * - 10
     - A data-phase flag that follows ``ahb_hready`` on every edge is
       cleared during the wait states of a WINDOW or RESULT access. A
       transfer cut there by a fabric reset then ends with OKAY and is lost.
     - high
     - The flag loads only in cycles with ``ahb_hready`` high and holds
       through wait states.
     - run "resets", a fabric reset in each cycle of a memory access
   * - 11
     - A start written while the ``clk_dsp`` domain is in reset stays
       requested and starts a run when the reset ends, on a window that the
       reset left undefined. A request still high at the end of the reset
       is served twice.
     - high
     - While the domain is in reset, start writes are ignored and an open
       start request is withdrawn. The ``clk_dsp`` edge detectors leave reset
       as "request seen".
     - run "resets", a start write during a ``clk_dsp`` reset and a
       ``clk_dsp`` reset in each cycle of a start handshake
   * - 12
     - A reset asserted asynchronously inside the domain changes
       ``iq_ready`` and ``ahb_hreadyout`` between clock edges, and with a
       clock stopped during reset a synchronizer keeps its old state.
     - high
     - The reset synchronizer asserts and releases on clock edges in
       functional mode. Both clocks must run during a reset of at least 4
       ``clk_fabric`` cycles.
     - the sign-off crossings check, which finds each reset port at the
       first stage of its synchronizer alone, and runs "resets" and "host"
       in simulation
   * - 13
     - Busy can read 0 for a cycle between the end of the start handshake
       and the arrival of the synchronized busy, and at the end of a run
       before done is set. A host that polls busy then sees a run finished
       that is not.
     - medium
     - Busy covers the whole start handshake, and the fall of the
       synchronized busy is delayed two more fabric cycles.
     - runs "resets" and "host" in simulation. Skew between the bits is
       covered by the crossing scheme and the one-period bound on crossing
       paths in the constraints
   * - 14
     - Right after a start, SEGMENTS_DONE still shows the previous run's
       count, and a count cleared in one step changes several Gray bits at
       once, so a read can return a value the count never held.
     - low
     - The ``clk_dsp`` side clears its Gray count before it raises the start
       acknowledge, and SEGMENTS_DONE reads 0 until that acknowledge has
       returned low.
     - runs "resets" and "host" in simulation. Skew between the bits is
       covered by the crossing scheme and the one-period bound on crossing
       paths in the constraints


2. Budgets
==========

The review recomputed the budgets of the plan and found no fault in them.
The macro placement fits the L without overlap, the channels are 281, 180 and
168 um wide, and the west pins have a pitch of about 3 um. The segment period
of about 3,130 cycles is within the 3,400 required. The standard-cell estimate
grew to 0.58 to 0.64 mm2, which sets the box at about 2,100 x 1,500 um. These
figures are derived in the Spectrum Engine Specification.
