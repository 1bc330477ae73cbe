===============================
Spectrum Engine Design Review
===============================

The plan of the spectrum engine was reviewed before design work by working
concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, timing, pin and throughput budgets. A second review of
the corrected plan looked again at the resets, the host handshakes and the
first samples of a run. Later reviews of the signed-off block and of a
change to the CORDIC arithmetic followed. Every fault found is listed below
with its failing case and its fix, which lies in the Spectrum Engine
Specification, the Spectrum Engine Interface, the model, the RTL or the flow.
The last column names the test or run that shows the fix. Its results are
recorded with the runs.


1. Findings
===========

The first eight rows come from the review of the plan and rows 9 to 14 from
the second review. Rows 15 to 21 come from a review of the signed-off block,
which read the specification, the model, the RTL, the constraints, the flow
scripts, the run records and the layout picture. Rows 22 to 27 come from the
review of the changed CORDIC arithmetic, which received only the requirements
and the Spectrum Engine Specification, built its own model from the text and
ran every input at 12 to 16 iterations. Rows 28 to 31 were found while the
tests that the requirements name were traced to the bench runs. Rows 32 to
36 come from the review of the release 1.1 change (Spectrum Engine
Specification, section 12), which received the requirements, the changed
sections of the two specifications, the RTL change and the RTL on both sides
of the crossings. It ran about 7,000 power-ups and resets of that RTL in
simulation, with short stand-ins for the transform and the memory port, and
counted the synchronizer stages by hand where metastability mattered. Rows
37 to 43 come from the review of the fast grade's plan (Spectrum Engine
Specification, section 13), which received the requirements, the grade's
limits and sections 6.1, 10 and 13, and recomputed the budgets from the
SRAM and cell Liberty files at the slow and fast corners. Rows 44 to 50
come from a read of the signed-off release 1.2, which found the items that
release 1.2.1 closes, and from the work on them. Rows 51 to 65 come from the
review of the low-power implementation's plan (Spectrum Engine
Specification, section 14), which received only the requirements and that
section, worked the resets, the stalls, the advance path and the power
arithmetic through it, and recomputed every estimate. Row 66 was found when
the segment schedule was derived cycle by cycle from the RTL, and rows 67 to
74 in the work on release 1.3. Rows 75 to 81 come from the review of the
compact derivative's plan (Spectrum Engine Specification, section 15), which
received only the requirements, the level's limits and that section,
recomputed the outline, the keep-outs, the pin rows, the channel pin counts
and the budgets from the kit's LEF and Liberty files, and estimated the
buffered wire at 0.41 to 0.45 ns/mm at the slow corner. Rows 82 to 84 were
found in the compact derivative's layout work, and rows 85 and 86 come from
the read of the signed-off release 1.3. Rows 87 to 97 come from the read of
the signed-off release 1.4 and from the work on the electromigration and
crosstalk analyses of release 1.5 (Spectrum Engine Specification, section
16). Rows 98 to 111 come from the review of the test protocol of release 1.6
(Spectrum Engine Specification, section 17), which received only the
requirements, that section and the Spectrum Engine Interface, and worked a
capture across the clocks, a gated register with its enable low, a reset
pin reached from a port, an SRAM output captured by a flip-flop and a
chain's flip-flop after a synchronizer through it, cycle by cycle. Rows 112
to 123 come from the review of the memory test plan of release 1.7, which
received only the requirements, the new section 18 of the Spectrum Engine
Specification and the Spectrum Engine Interface. Rows 124 to 131 were found
in the layout work of release 1.7.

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
   * - 15
     - The angle table is rounded to 16 bits, so ATAN[15] is 0 and ATAN[13]
       and ATAN[14] are both 1. Every phase has the parity of the table's
       sum, every frequency sample is even, the last two iterations change
       nothing, and the worst phase error is 3.4 LSB at full scale with 16
       iterations (4.0 LSB at -21 dBFS).
     - high
     - Six guard bits on x and y and seven on z, a 23-bit angle table, and z
       rounded half up to 16 bits, derived from an error analysis with a
       bound for each iteration count from 12 to 16 (Spectrum Engine
       Specification, section 3.2). The count was set again by synthesis to
       14.
     - model tests of the phase error bound at 12 to 16 iterations, of odd
       phases and odd frequency samples, and of every phase code at 16;
       regenerated bench cases, every run bit-exact; run r06
   * - 16
     - Synthesis and the equivalence check read the kit's cell Liberty
       (revision 0.1.4), while placement, the clock tree, routing, sign-off
       timing and the views read the flow platform's (0.1.3). The cells are
       optimized against one library and signed off with another, 0.12 ns
       apart at the slow corner.
     - medium
     - Synthesis, the equivalence check and the scan check read the files
       that sign-off times with: the platform's cell Liberty, technology LEF
       and cell LEF, and the kit's SRAM views.
     - run r09
   * - 17
     - The constraints set one 1.0 ns maximum transition on the whole design
       and none of the clock paths' own. The clk_dsp tree reached 0.164 ns
       at the slow corner with maximum RC, with 506 tree pins a mode above
       0.11 ns, and nothing checked it.
     - medium
     - A clock-path limit of 0.11 ns for each clock, derived in the Spectrum
       Engine Specification, section 6.1, from the clock slews at which the
       cells and SRAMs are characterized and from the skew budget. The tree
       is built to 0.75 of it, and the project's clock slew check holds
       every tree pin to it at each corner and mode in the sign-off build.
     - run r10; the check fails at a limit of 0.09 ns
   * - 18
     - The flow's own IR analysis read 6.26 mV at 107 mW where sign-off read
       0.31 mV at 41.9 mW on the same feed points, 7.9 times the drop per
       milliwatt, and its figure stood in the integration notes.
     - low
     - The flow's analysis sets the technology LEF's layer and via
       resistances in place of the fitted values saved in the database
       (Metal1 ten times, vias a tenth of the kit's), and reads extracted
       wire loads. The rest of the gap is the default activity (3.7 times
       per milliwatt) and the solver (within 1.5 times).
     - run r12
   * - 19
     - Six mutants survive the sign-off draw and were listed as having no
       effect at the ports within the bench's reach, without a test that
       tries.
     - low
     - Gray-count bit 15 of the segment count crossing is killed by a run of
       32,769 segments outside the sign-off list. The other five cannot be
       told from the design by any port sequence that the Spectrum Engine
       Interface allows; the reasons are given in the Spectrum Engine
       Specification, section 11. The outcome of a SEGMENT_COUNT write
       during a run is now specified and tested.
     - run r13, runs "host" and "long_count"
   * - 20
     - The hand-off constraints source the sign-off command's installed
       helper for every port delay, so a chip owner's timing session stops
       at the first line of the block's constraints.
     - high
     - Self-contained constraints for each mode and corner are generated
       into the views, with the port delays as numbers against their clocks
       and the exceptions with their reasons. Each file is compared endpoint
       by endpoint with the project's constraints before it is written.
     - run r14
   * - 21
     - The views hold one SPEF, extracted with nominal rules, for all three
       corners, while the block is signed off with maximum RC at the slow
       corner and minimum RC at the fast one. The fast view was timed on 18%
       more wire capacitance than sign-off's.
     - medium
     - One SPEF per RC corner (maximum, typical, minimum), extracted as
       sign-off extracts, and each corner's timing view written in a session
       of its own with its own SPEF.
     - run r14
   * - 22
     - Section 3.3 said that some frequency values never occur below 16
       iterations. Over every input, all 65,536 frequency values still occur
       at 14 and 15 iterations, and only phase codes go missing.
     - low
     - Section 3.3 says that phase codes go missing below 16 iterations, and
       frequency values only at 13 (16 values) and 12 (8,724 values).
     - model test of every frequency value at 14 and 15 iterations; run r06
   * - 23
     - Section 3.2.2 gave the limit of the guard rule as 0.080 LSB and then
       called 0.0797 just over it. A quarter of the angle term at 16
       iterations is 0.31831 / 4 = 0.0796.
     - low
     - The limit is given as 0.0796 LSB.
     - model test of the guard rule figures
   * - 24
     - Section 3.2.2 said the x and y term at -40 dBFS is at most a fifth of
       the 22.5 LSB that the input's rounding allows. At 16 iterations it is
       4.566 / 22.509 = 0.203.
     - low
     - The text says about a fifth, 0.21 at most.
     - model test of the guard rule figures
   * - 25
     - Section 3.2.3 gave the bound of x as 4,884,012 from a product whose
       printed factors give 4,884,729.
     - low
     - The bound is written as 64 x 46,340.95 x 1.64676 + 17 = 4,884,013,
       rounded up.
     - model test of the register bounds
   * - 26
     - The bounds of y in section 3.2.3 lay below their own formula in 14 of
       16 rows, by up to 1.13 (2,097,153 for 2,097,154.0 at i = 2). No
       register width was wrong.
     - low
     - The table is recomputed from the formula and rounded up.
     - model test of the register bounds, the model's range assertions, run
       r06
   * - 27
     - Section 3.2.1 claimed the error bound for every input, but the input
       (0, 0) has no angle and gives phase 18,183 at 16 iterations.
     - low
     - The bound is claimed for amplitudes of 1 and more, and the phase of
       (0, 0) is given for each count.
     - model test of the phase of (0, 0)
   * - 28
     - From a random power-up state, a fabric reset that ends before the
       ``clk_dsp`` reset begins leaves done set after both resets, and
       ``irq`` follows once it is enabled.
     - medium
     - Release 1.0: the Spectrum Engine Interface required ``rst_dsp_n`` to
       be asserted no later than ``rst_fabric_n`` was released at power-up.
       Release 1.1 drops the rule: the fabric side takes a done event only
       for a run that it started, SEGMENTS_DONE reads 0 until such a start,
       and busy reads 1 until its synchronizer has refilled after a fabric
       reset (Spectrum Engine Specification, sections 8 and 12).
     - release 1.1 bench: three ``+power_order=fabric_alone`` entries from
       random start states, each with a start write in the first cycle after
       the fabric reset; they fail on the release 1.0 RTL (run r18)
   * - 29
     - The interface said that a start write is ignored while STATUS shows
       the dsp side in reset, but a STATUS read directly before a start that
       is served can still read 1.
     - low
     - The interface says that a start is judged in its data phase.
     - run "resets"
   * - 30
     - The outcome of a SEGMENT_COUNT write directly behind a start write
       was not specified.
     - low
     - The interface says that the run keeps the count that the start took,
       and the next start takes the new one.
     - run "host"
   * - 31
     - The bench was weaker than section 11 stated. Fixed reset offsets
       skipped some ``clk_dsp`` cycles of each handshake, the access in the
       first cycle after a reset was only noted, and no run started from a
       random state.
     - medium
     - The "handshakes" run places each reset in each of the 16
       ``clk_fabric`` and 37 ``clk_dsp`` cycles of each handshake and fails
       if one is missed, the first-cycle accesses are required hits, and
       three entries start from a random state.
     - run r13
   * - 32
     - Release 1.1 draft: a start write whose address phase lies in the
       fifth cycle after a fabric reset is judged in the sixth, when busy
       already follows the ``clk_dsp`` domain, so it is served, while the
       text said that start writes in the first five cycles are ignored. With
       a ``clk_dsp`` domain not yet reset whose engine is busy, the start is
       acknowledged without effect, the domain's own done event is taken,
       and done and ``irq`` stay set after both resets.
     - high
     - The interface states the window by address phase: a start write is
       ignored when its address phase lies in the first four cycles, and the
       host must not write a start before the first ``clk_dsp`` reset has
       ended (sections 8.2, 8.4 and 9).
     - release 1.1 bench, run "resets", ``fabric_reset_idle_starts``: with
       the ``clk_dsp`` domain idle, start writes with their address phase in
       the first four cycles after a fabric reset are ignored and one in the
       fifth starts a run (run r18)
   * - 33
     - Release 1.1 draft: "once both resets have ended, STATUS reads 0
       within 6 cycles" fails when counted from ``rst_fabric_n``: busy reads
       1 for five cycles after the internal reset ends, which itself ends two
       or three edges after the port rises, so STATUS first reads 0 in the
       seventh or eighth cycle.
     - medium
     - The bound is 8 cycles after ``rst_fabric_n`` rises and 6 after
       ``rst_dsp_n`` rises, whichever comes later (section 8.6).
     - release 1.1 bench, run "resets": STATUS read in each cycle after a
       fabric reset, busy and dsp in reset exactly as specified (run r18)
   * - 34
     - The first access after a fabric reset was said to complete without a
       wait state, but a SEGMENT_COUNT write takes one there as everywhere.
       Release 1.0 has the same text fault.
     - low
     - Section 8.5 refers to the wait states of section 4.2.
     - run "resets", ``fabric_reset_edges``
   * - 35
     - A start write "in the first cycle after ``rst_dsp_n`` rises" was said
       to be ignored, but with the rise early in a ``clk_fabric`` cycle the
       start is judged in its data phase after dsp in reset has fallen, and
       it is served. Release 1.0 has the same text fault.
     - low
     - Section 8.5 counts reads and memory accesses by their address phase
       and start writes by their data phase.
     - run "resets", ``dsp_reset_edges``
   * - 36
     - "Both clocks must run during either reset" contradicts the case that
       release 1.1 allows, a ``clk_dsp`` from a PLL that is not running
       during the power-up fabric reset, and would bring back an order rule.
       The review's power-ups with ``clk_dsp`` stopped through the fabric
       reset all passed.
     - low
     - ``clk_dsp`` may be stopped during the power-up fabric reset when the
       ``clk_dsp`` reset follows it (interface section 8.1, specification
       section 7).
     - release 1.1 bench, entry host seed 3: ``clk_dsp`` held still for
       1 us from power-up, through the fabric reset, with the ``clk_dsp``
       reset 20 us later (``+dsp_clock_delay_ns``, run r18)
   * - 37
     - Fast grade draft: the read margins assumed 7.5 fF on ``A_DOUT`` and
       nothing between the SRAM and its capture register, but r20's window
       read lost 0.278 ns to a repair buffer and a larger load. With that
       loss the overlap read keeps only +0.012 ns at the planned 0.40 ns,
       and fails at the low end of the draft's 0.10 ns tolerance (-0.088 ns),
       as do the accumulator reads (-0.043 ns).
     - high
     - The tolerance is one-sided: the clock stage stops where a skew falls
       short of the plan by more than 0.05 ns. The read paths are judged on
       the routed layout by the sign-off (section 13.2).
     - sign-off of the fast grade, SRAM reads +0.262 ns at the slow corner
       (run r24, worst read path of each SRAM in its record)
   * - 38
     - The draft counted each group's skew from the mean of all registers,
       but a read path sees its own capture registers, which the 150 ps
       bound lets arrive up to 0.15 ns early: the overlap read keeps 0.15 ns
       of skew against 0.21 ns needed.
     - medium
     - The skew script finds each pin's capture registers by walking its
       read data forward, aims at their mean arrival, and measures the skew
       again after the edge repair of its own buffers (section 13.2).
     - clock stage report ``4_cts.skew.rpt`` of run r24: 0.459, 0.423, 0.353
       and 0.261 ns against the capture registers
   * - 39
     - The advance table left out the clock gate's place above its
       registers. The gate must drive a buffer to keep its clock slew within
       0.11 ns, so it sits at least 0.367 ns above them, and its path is
       3.11 ns, not 3.45 ns, the tightest of the endpoints rather than the
       loosest. ``B_MEN`` at a 0.2 ns data slew has 0.54 ns of setup.
     - medium
     - Table of section 13.4 corrected, the gates named as the tightest
       endpoints.
     - sign-off of the fast grade, advance +0.705 ns (run r24), timed with
       the gates' own clock arrivals
   * - 40
     - Section 13 said the RTL was release 1.1's bit for bit and also built
       "the patched RTL", and carried a ``[frozen]`` table, which the
       requirements give to an ECO, for a full rebuild.
     - medium
     - Section 13 says that the release 1.1 RTL is the release 1.0 RTL with
       the patch of section 12.1 applied to a copy, and that the
       ``[frozen]`` table is kept to compare the drop-in with release 1.1
       (section 13.6).
     - equivalence of the final netlist with that RTL by the sign-off and by
       ``make fast-equiv`` (EQUIVALENT); ``frozen`` passes (runs r23, r24)
   * - 41
     - "An earlier read clock only widens the time" between a write and a
       read of one address holds for a write after a read only. For a read
       after a write the gap shrinks by the skew, and the Liberty has no arc
       between ``A_CLK`` and ``B_CLK``, so no timer checks it.
     - low
     - Section 13.2 derives the gap: a segment's reads start only after the
       registered full flag and ``load_start``, at least two cycles after
       the last write, so the gap is at least 14.6 ns with the skew. In
       release 1.2.1 the project's model of the 512x32 macro checks both
       orders at its pins in every run, and a proof holds them on the RTL
       of the buffer and its control.
     - the macro model named in the three sign-off configurations: every
       bench entry, both gate-level netlists and the mutant runs fail on a
       read less than two cycles after its write or a write over an unread
       sample; shortest read after write 259 cycles, write after read 1
       cycle; seen to fail on altered RTL (run r28); proof by k-induction
       of both orders on the RTL, ``make overlap-proof`` (run r32)
   * - 42
     - The skew script checked arrival only. Its buffer drives the whole
       wire to the macro, and a ``sg13g2_buf_8`` reaches 0.11 ns of output
       slew at 120 fF before wire resistance.
     - low
     - The edge repair runs again on the new buffers, the script reports
       each pin's clock slew, and the project's clock slew check holds every
       tree pin at every corner and mode.
     - own clock slew check of run r24 at every tree pin; slew at the
       skewed pins 0.060 to 0.077 ns at the clock stage
   * - 43
     - Section 10 gave the SRAM margin as 0.9 to 2.7 ns, which its own
       inputs do not give (0.68 to 2.56 ns, or 0.98 to 2.34 ns with the
       Liberty figures of section 13.2). Table 13.1 left out ``iq_data`` and
       ``iq_ready``.
     - low
     - Section 10 gives 1.0 to 2.3 ns at the access times of section 13.2;
       table 13.1 lists both ports with their r20 slack.
     - document only
   * - 44
     - Mutant 31 of the fast grade's draw (the accumulator's busy flag
       inverted) survives every entry at 7.50 ns and is caught only by the
       workload run at 8.51 ns. The draw's mutant makes the flag toggle,
       and every accumulation after the first starts one cycle late; the
       sums stay exact.
     - medium
     - The Spectrum Engine Interface, section 3.6, gives the stream's
       schedule in ``clk_dsp`` cycles, and the bench checks every release of
       ``iq_ready`` after a full buffer against it at any clock ratio. The
       cycles (3,146, then every 3,115) were first read from the RTL's
       simulation and agree with the mean period of r13; the Spectrum
       Engine Specification, section 5, now derives them (row 66).
     - schedule check in every run with a steady source; mutant 31 caught
       in the draws of all three configurations, and at 6.2 to 12.0 ns
       (run r27)
   * - 45
     - The workload run stopped reading SEGMENTS_DONE once STATUS showed
       done, so whether the last segment was timed depended on the phase of
       ``clk_fabric``. It failed a correct design at 19 of 51 ``clk_dsp``
       periods from 7.00 to 9.50 ns, 8.50 ns among them, and caught
       mutant 31 at 8.51 ns only by that accident.
     - medium
     - The bench polls past done until SEGMENTS_DONE shows the run's count
       and fails if it does not within 32 cycles.
     - workload run at 51 periods from 7.00 to 9.50 ns, all pass (run r27)
   * - 46
     - In a run orphaned by a fabric reset the bench no longer bounded the
       samples accepted ahead of the last segment, since SEGMENTS_DONE
       reads 0 for such a run.
     - low
     - The interface (section 3.6) bounds how early a segment can complete,
       4,096 cycles after sample 0 and every 3,072 after that, and the
       release 1.1 bench checks the bound from that schedule at every
       ``clk_dsp`` edge of an orphaned run.
     - orphaned runs of 2, 6 and 12 segments; a copy with the buffer's
       full threshold at 767 fails at 120 us (run r29)
   * - 47
     - The model's phase error tests do not pin the x and y guard width:
       five guard bits pass them, and only the bit-exact bench cases fail.
     - low
     - Section 3.2.2 counts the first truncation from iteration 4, which
       gives 11.1 units of y error before iteration 15. Inputs whose exact
       residual angle stays outside the windows that this bounds must get
       the phase of exact arithmetic.
     - model test at 12 to 16 iterations; five guard bits fail it on 151
       to 320 inputs a count, six and seven pass
   * - 48
     - The fast grade's ``clk_dsp`` registers spread over 0.238 ns, above
       the 150 ps budget of section 6.1, and no check measured the register
       skew, so nothing failed.
     - medium
     - ``make signoff`` measures each clock's register skew on every
       level's final layout on the sign-off's extraction at the slow
       corner, the planned groups left out by name, and fails over the
       budget unless ``signoff/pending`` lists the item with its figure.
     - own check, seen to fail on the r25 fast layout (0.238 ns) and with
       a budget of 0.10 ns on release 1.0
   * - 49
     - The tree's edge repair moves whole branches by 0.09 to 0.13 ns, and
       two attempts to keep the fast grade's tree within 150 ps (looser
       slew aims, no ``sg13g2_buf_2``) left clock pins under the flow's
       slew margin.
     - medium
     - A balancing pass after the edge repair grows the drivers of late
       branches and puts a buffer in front of early ones, and the last
       repair stage repeats it on the routed layout (section 13.2).
     - register skew of the fast grade at its final layout (run r30)
   * - 50
     - The router's own extraction reads the fast grade's register spread
       about 45 ps narrower than the sign-off's (0.116 against 0.161 ns on
       one layout), so a balance judged on it misses the budget at
       sign-off.
     - medium
     - The last repair stage measures the spread on OpenROAD's extraction
       with the capacitance scaled by 1.12, which gave the sign-off's
       arrivals at every register on that layout.
     - register arrivals on the sign-off's slow extraction and on the
       stage's own within 0.1 ps at all 3,497 registers (run r30)
   * - 51
     - The plan claimed a 2.2 mW margin under 38.6 mW, but measures that broke
       its own keep-list (R6, R8) and an SRAM rule that R4 did not
       follow leave 3.69 mW of RTL savings against the 4.34 mW needed,
       and I1 and I2 had no derivation.
     - high
     - Section 14.3 counts each gated group's registers and open share from
       the schedule (4.53 mW, 4.40 mW net of the gates), drops the
       sequencer's count, takes R4 from reads only after section 14.4
       shows that a write leaves the read data as it was, and has I1
       and I2 replaced by a trial layout.
     - trial layout of release 1.1's RTL with the level's settings; power of
       the level's layouts (run records of release 1.3)
   * - 52
     - A ``clk_dsp`` reset alone in mid-accumulation closes the gates, so
       registers without a reset keep their values while release 1.1's
       clock flushes them, and the lockstep comparison and the resets
       of section 7 fail; a random start state does the same.
     - high
     - Every register that forms an enable has an asynchronous reset and
       resets to 1, so each gate is open during its domain's reset and
       for its pipeline's depth after it (section 14.4).
     - lockstep check in the reset entries, from random start states; per-unit
       proofs from reset
   * - 53
     - R3, R6 and R8 gated registers that the keep-list holds: the window read
       sequence, the crossing's ``clk_dsp`` side and the sequencer's
       segment count.
     - medium
     - R3 takes only the window's data path, R6 only the crossing's fields
       without reset, and R8 is dropped; the keep-list names the
       registers per unit (section 14.4).
     - overlap buffer proof on the patched RTL; review of the patch against
       the keep-list
   * - 54
     - R4 assumed that an FFT bank's read data changes only after a read,
       while the rule said after any enabled SRAM cycle.
     - medium
     - Section 14.4 states the macros' behaviour: the output changes only with
       chip enable and read enable high, and the wrappers drive the
       read enable as the complement of the write enable, so a write
       leaves it as it was.
     - lockstep check with the kit's SRAM models; per-unit proofs with that
       assumption
   * - 55
     - The rule covered only a unit's own activity, so host reads of the sums
       and of the window table and the separation unit's reads of the
       FFT banks would change read data behind a closed gate.
     - medium
     - A register beside an SRAM takes a copy of the macro's chip and read
       enables as sampled at its pins, so every requester opens the
       gate (section 14.4).
     - lockstep check in the host entries; per-unit proofs
   * - 56
     - The rule allowed circular, unknown, late or too wide enables and a
       glitching gate model.
     - medium
     - The rule is a property of each gated register (closed gate implies next
       state equals present state in release 1.1), enables come only
       from ungated registers with a reset or from their next-state
       terms, registers keep their own multiplexers under a shared
       gate, and the gate model is a latch (section 14.4).
     - per-unit proofs; lockstep check
   * - 57
     - The keep-list did not name the buffer-full flag or the hold bit, and
       nothing kept the advance enable out of gate enables or reported
       the advance path after the tree and sizes change.
     - medium
     - The advance path's registers and logic are on the keep-list, no enable
       takes ``iq_valid`` or the advance enable, and the advance path
       group is reported before and after.
     - path groups of the level's layouts and sign-off
   * - 58
     - The clock-gating budget had the wrong sign: a gate placed above the
       leaves gives its enable less time, and the broadcast sources are
       gated.
     - medium
     - Section 14.4 gives the budget as the period plus G - L less setup and
       uncertainty; the multiplier group is reported before and after.
     - clock-gating checks and the multiplier group in the level's timing
       reports
   * - 59
     - I1 and the gates carry clock-tree risks: longer leaf nets, hold between
       ungated launch and gated capture at the fast corner, scan chain
       neighbours across a gate, and more OCV on longer uncommon paths.
     - medium
     - The trial layout sets I1 against the 150 ps and 0.11 ns budgets
       (release 1.1: 0.130 and 0.089 ns); hold in both modes at both
       corners, the clock-path slew at every tree pin and the register
       skew run on the level.
     - own checks and sign-off on the level
   * - 60
     - C1 could not be reproduced from its inputs and counted against release
       1.1's leaf level, which I1 changes.
     - medium
     - C1 counts 962 closed register-cycles (25.7%) against 70% of release
       1.1's leaf level, 0.60 mW (section 14.3).
     - power of the level's clock tree by instance
   * - 61
     - The per-register saving differs between units and the gated cost was
       taken from the phase pipelines' average, which includes open
       cycles.
     - medium
     - Section 14.3 uses 4.7 uW against 5.05 uW measured and states a spread
       of about 10% (0.45 mW).
     - power by unit of the level's layouts
   * - 62
     - Unchanged SRAM pins keep the activity but not the energy, since slews
       change; the window table's ratio and the workload's three loads
       were not explained; the deselected energy was not given.
     - medium
     - Section 14.5 gives the deselected energy (0 to 0.35 pJ), the window's
       four accumulations and three loads, and compares each macro's
       power between releases in the release run.
     - per-macro power in the release run
   * - 63
     - Equivalence against the patched RTL cannot find a wrong enable, the
       lockstep only sees the bench's stimulus, and held-open gates
       survive as mutants unseen until power sign-off.
     - medium
     - Per-unit proofs against release 1.1 cover every reachable state; the
       lockstep check counts each gate's open cycles on the workload
       against its planned share, so a gate held open fails there.
     - per-unit proofs; lockstep check, seen to fail on a gate held open
   * - 64
     - The stall runs were not named as entries of the comparison, and the
       documents give 3,113, 3,115 and 3,400 cycles without saying
       which is checked.
     - low
     - Section 14.6 names the entries; the interface's schedule (3,115 cycles,
       derived in section 5) is checked in every steady run, and 3,400
       is the limit on the workload's mean.
     - bench schedule check; workload figure ``bench_segment_cycles``
   * - 65
     - The breakdown's rows added up to 42.952 mW, and some figures had no
       register basis.
     - low
     - Leakage is part of the four kinds and is listed apart; each measure
       gives its register count and open share.
     - run r33
   * - 66
     - The specification gave the segment period as
       max(1,024 + L_acc, 520) + 8 (256 + L), about 3,120 cycles, with
       stage 2 waiting for the whole accumulation. The sequencer waits only
       for the separation unit's reads of the previous spectrum, 1,022
       cycles; the accumulation's tail, the load and the samples have
       slack, and five handoff cycles were left out. The interface's exact
       cycles had no derivation.
     - low
     - Section 5 of the specification derives the first release
       (``CORDIC_ITERATIONS`` + 3,132 = 3,146) and the period
       (1,022 + 8 (256 + 5) + 5 = 3,115) phase by phase, with the slack of
       the other paths; the Spectrum Engine Interface, section 3.6,
       refers to it.
     - the bench's check of every release with a steady source at 8.51
       and 7.50 ns (run r27); 3,115.0 cycles over 32,765 segments
       (run r13)
   * - 67
     - The overlap buffer's proof had no cover statements, so nothing showed
       that its cases were reached (review of release 1.2.1).
     - medium
     - Twelve covers in four cover tasks, each reached from reset on one
       stream (depth up to 3,431 steps); the target fails on an
       unreached cover, an unparsed log line or a task that does not
       finish.
     - run r35; an unreachable cover and an RTL copy whose buffer never fills
       fail
   * - 68
     - The proof cut the clock gate cell. A gate in its cone would leave a
       derived clock that the prover rejects, and a gate model that is
       always open passed a copy whose enable missed a load.
     - medium
     - The cell is read as a latch open while the clock is low, and each gated
       register becomes an enabled one on the clock; a register left on
       another clock or a latch left over stops the run. The proof and
       its covers also run on release 1.3's RTL (``make overlap-proof-
       lp``).
     - runs r35 and r38; a wrong enable fails in 1.6 s
   * - 69
     - The first net of the tree behind the separation unit's direct word gate
       reached 0.116 ns of clock slew at maximum RC, over the 0.110 ns
       limit: 11 of its 48 registers lay on the far side of an FFT
       bank, and no buffer could grow.
     - medium
     - A gate whose registers lie in two groups more than 220 um apart gets a
       copy for the further group after the first placement; each gate
       moves beside its tree's first buffer.
     - run r37; clock-path slew check on the level
   * - 70
     - Gate copies made at the clock stage hung on ``scan_en`` nets that the
       layout flow does not time in the functional mode, and the sign-
       off read 1.09 ns of slew there against 1.0 ns.
     - medium
     - The split runs after the first placement, before the scan enable tree
       is built.
     - run r37; sign-off electrical check
   * - 71
     - Growing the drivers of late branches, the first step of the fast
       grade's balance, took 48 leaf buffers to the next size and 1.1
       mW of clock power on the low-power level.
     - low
     - The level's balance delays early branches only, with a 0.11 ns window
       at the clock stage and a second balance on the routed wires
       above 0.135 ns.
     - run r37; register skew 0.120 ns
   * - 72
     - The project's own equivalence job did not decide the low-power level's
       final netlist within its 3,600 s budget, while the synthesized
       netlist and a placed netlist without gate copies were proved
       equal in 35 s each.
     - medium
     - The job checks that each gate copy computes its original's function
       (same cell, inputs traced to the original's nets), joins the copy's
       gated clock to the original's and proves that netlist; a failed
       check or an undecided proof fails it.
     - run r39; ``make lp-equiv`` passes in 62 s, 11 copies merged
   * - 73
     - A gate enable one cycle short failed the locked bench only at the end
       of the workload run (one result word of 2,048) and passed the
       first host entry, so the bench alone is a weak check of the
       gates.
     - medium
     - The bench is locked for this release; the lockstep check compares every
       register in every cycle and the per-unit proofs cover every
       reachable state. Listed as a bench gap in the Spectrum Engine
       Release Notes, section 4.2.
     - run r34 (the same enable fails all twelve lockstep entries); run r36
   * - 74
     - The mutant draw of the patched RTL leaves the transform's stage shift
       register without reset alive.
     - low
     - No port sequence tells it apart: the register is loaded at every load
       and stage start before any read, and it feeds only addresses and
       twiddle indices that are used when valid bits with a reset are
       high. Listed with the survivors.
     - mutant draw of the low-power configuration, run r38

   * - 75
     - The phase pipelines need 195,000 to 230,000 um2 after layout, more
       than the 189,000 um2 of cells that the north strip holds at the
       density target, so they fill it edge to edge and spill into the
       overlap row's west end. The advance enable then runs 1,000 to
       1,200 um, not the 700 um planned, and keeps about the L's margin
       rather than more.
     - medium
     - The plan takes the longer route and about +0.9 ns; the group is
       judged at placement and after the clock tree.
     - run r40: advance +1.228 ns at placement and +0.942 ns after the tree
   * - 76
     - The plan gave the window unit two places: between the SRAMs' read
       pins for the coefficient distance and at the overlap row's west end
       for the bank writes. At the west end the read of ``A_DOUT[31]``
       runs about 1,000 um and the SRAM read group falls to about
       +0.5 ns.
     - medium
     - One place: the unit is not fenced, its capture registers lie by the
       read pins and its bank writes take the long route (about 2,200 um
       against 2.0 ns); the SRAM read group is budgeted and reported at
       placement.
     - run r40: reads from ``u_overlap`` +0.981 ns and ``u_window``
       +1.049 ns at placement; the level's sign-off run
   * - 77
     - Metal5 runs east to west and carries the macros' supply straps, so no
       wire between two bands can cross a macro row on it, and 30 um of the
       passage between the bank pairs was placeable.
     - low
     - The plan routes every crossing through the west column, the
       passages and the slot between the overlap row's macros; both
       passages are placement blockages.
     - run r40: global route 18.63% used, no overflow, tightest tile 105%
       at the west column's corner
   * - 78
     - The rectangle is 77.9% of the L's area, not 64%, so the routing and
       power estimates rested on the wrong ratio.
     - low
     - Ratio and estimates corrected (17.7% of the routing resources).
     - run r40: 18.63% at global route
   * - 79
     - Chains 2 and 3 reach the overlap row and the north band while their
       ports lay at the spectrum channel's mouth, 300 to 700 um away.
     - low
     - The ports of chains 2 and 3 moved north of the AHB group; chains 0
       and 1 stay at the spectrum channel.
     - run r40 (chain ends in the placement log); scan shift on the final
       netlist in the level's sign-off run
   * - 80
     - Metal4 pins at a 4.80 um pitch fall off a 0.42 um track grid.
     - low
     - None needed: the flow lays every signal layer's tracks on the cells'
       grid, 0.48 um in x, so the pitch is 10 tracks; stated in the plan.
     - the floorplan check's pin items and the router's clean result in
       run r40
   * - 81
     - The plan gave no hold figure for shift mode or the slow corner,
       though the L's shift hold (+0.071 ns) is already under the flow's
       0.10 ns margin and the SRAM input hold is largest at the slow corner.
     - low
     - The plan states the L's figures at both corners and modes; the flow
       repairs shift hold with the functional paths, and the level's
       record gives all four.
     - the level's group timing at both corners and modes on its
       signed-off layout
   * - 82
     - With the spectrum and butterfly channels at 130 and 161 um and a
       placement density target of 0.72, the placer put part of each FFT
       multiplier below bank row B, 150 um away in a straight line but
       reachable only around the macros, and the multipliers missed by
       0.19 ns at placement.
     - high
     - The bands are sized from each unit's placed area (butterfly channel
       225.2 um, spectrum channel 103.5 um, one shared keep-out under the
       overlap row) and the density target is 0.80.
     - run r40: +0.308 ns at placement, +0.442 ns at sign-off (run r41)
   * - 83
     - The functional constraints hold ``scan_en`` at 0, so no repair saw
       its nets, and one inverter drove a gate and its copy 890 um apart
       at 1.40 ns of slew, over the 1.0 ns limit in the sign-off.
     - high
     - The compact level's clock stage repairs the scan enable's nets with
       the case analysis off, after estimating their wires again.
     - run r41: the sign-off's electrical group passes
   * - 84
     - The compact derivative's clock network draws 4.85 mW, 0.69 mW above
       the low-power level's and above the plan's 3.9 to 4.2 mW.
     - low
     - None: the workload power of 38.32 mW meets the 38.6 mW goal; listed
       in the Spectrum Engine Release Notes, section 4.1.
     - run r41 (power by kind and the tree's buffers)
   * - 85
     - The README ran to 417 lines with three pictures, the release history
       and every closed, open and weak item, against the short README that
       the requirements ask for.
     - low
     - The README keeps what the design is, one small picture, the targets
       table, the release, the commands, the tools, the folders and a few
       lines on what is open (151 lines); the rest moved to the Spectrum
       Engine Release Notes.
     - the README at the release commit of release 1.4
   * - 86
     - The gate copies that layout makes rested on the sign-off's
       equivalence check alone, since the low-power level's own job left
       26 compare points undecided.
     - medium
     - Each copy is checked against its original and merged before the
       proof, for the low-power level and the compact derivative.
     - runs r39 and r41: both final netlists equivalent
   * - 87
     - No current of the power grid, of an SRAM's supply connection or of a
       signal or clock wire had been compared with the kit's current-density
       limits on any level.
     - medium
     - An electromigration check of the project's own on every level's
       final layout, at the fast corner with the workload's activity, fed at
       the chip's TopMetal2 crossings (``make check-em``), in ``make
       signoff``; seen to fail on a strap at a thousandth of its width.
     - run r43: no item over its limit on the five layouts of run r42; run
       r46 on release 1.5
   * - 88
     - The LEF/DEF Language Reference reads a cut layer's current density
       per square micron of cut, the kit's Process Specification per via:
       0.0144 or 0.4 mA for a Via1 cut. Per area, 326 to 440 single-cut
       clock vias on each level are over, at up to 3.75 times.
     - medium
     - The check decides on the Process Specification's per-via reading,
       which the kit's LEF transcribes, and reports every item under both;
       the per-area misses are listed open in the Spectrum Engine Release
       Notes and told to the chip's owner.
     - run r43 (both readings on every level)
   * - 89
     - The sign-off's extraction counts each coupling once as ground
       capacitance, so no path had been timed with its neighbours
       switching against or with it. With coupling twice the fast grade,
       the low-power level and the compact derivative missed setup by up to
       0.662 ns; with none, four levels missed hold at SRAM data inputs by
       up to 0.041 ns.
     - high
     - A crosstalk check of the project's own with both bounds in both
       modes (``make check-crosstalk``), in ``make signoff``; a layout stage
       after the last repair stage repairs setup and hold on the check's
       own parasitics on the three levels built on now.
     - runs r43 (misses), r45 and r46 (repaired levels pass)
   * - 90
     - No net on which a glitch is a failure had a noise figure. The
       ``scan_en`` and ``test_mode`` trees, built for slew by small
       inverters on long runs, reached a bound of 0.82 V with the driver
       holding the net, against margins of about 0.42 V.
     - high
     - Peak-noise bounds on the clock, reset, test-tree and synchronizer
       input nets against the receivers' DC noise margins; the repair
       stage resizes the driver or gives the net double spacing.
     - runs r43 (4 to 21 nets over per level), r45 and r46 (none over on
       the repaired levels)
   * - 91
     - The receivers' noise margins had no source. Over the three timing
       corners they are 0.452 V at least, but the kit's skewed MOS corners
       take up to 60 mV off them.
     - medium
     - Margins derived in ngspice from the kit's cell netlists and models,
       every input in every held state and latch state, least over the
       timing corners and the skewed corners sf and fs
       (``flow/noise_margin.tsv``, ``make noise-margins``).
     - run r43 (an inverter's transfer curve read by hand agrees within
       5 mV)
   * - 92
     - The compact derivative's clock network drew 0.69 mW more than the
       low-power level's, with no cause found.
     - low
     - Cause: the tree builder sized 322 of 573 leaf buffers to
       ``sg13g2_buf_8`` for delay, not load, and the trunk runs two levels
       deeper. The leaf buffers are made smaller at the clock stage where
       their registers keep the slew aim.
     - runs r44 and r45: 4.847 to 4.376 mW
   * - 93
     - With the smaller leaves, the low-power level's power recovery kept
       its result on the compact layout: 0.06 mW saved for 0.26 ns of
       routed setup slack, which the crosstalk bound needs.
     - low
     - The compact level recovers no power.
     - run r44 (setup +0.442 to +0.901 ns at the sign-off)
   * - 94
     - The open timer's ``read_spef -coupling_reduction_factor`` counted a
       coupling once for any factor but zero, so a setup bound read with
       factor 2 would have counted it once.
     - high
     - The check writes the setup parasitics with each coupling doubled
       and the hold parasitics without, and holds one net's load in every
       session to the file's figure.
     - run r43 (the probe net's load in each session)
   * - 95
     - The first crosstalk check read no SRAM pin inside a Liberty bus
       group, so a clock net into an SRAM passed with no margin.
     - medium
     - Bus pins are read; a quiet net without a receiver stops the check.
     - run r43 (the one-clock-net mutant fails naming the net)
   * - 96
     - Release 1.0 and the release 1.1 ECO layout miss the hold bound at
       an FFT bank's data input by 0.013 ns and have 6 test-tree nets and
       one synchronizer input over their margins by up to 0.048 V.
     - medium
     - Their layouts stay as signed off; the misses are open rows of the
       pending list, in the release notes and in the integration notes.
     - run r46 (open at their figures)
   * - 97
     - The release record of release 1.2.1 named a folder outside the
       checkout that the sign-off's lock check reads.
     - low
     - The record says what the lock check compares; no document names a
       folder outside the repository.
     - the records r27 and r31 at the release commit of release 1.5
   * - 98
     - An SRAM's address pin stuck at 0, and every net whose only loads are
       SRAM pins, change nothing but the memory's contents and outputs,
       which are unknown in every pattern, so no pattern detects them; the
       same holds for the SRAMs' clock branches and cells.
     - high
     - The faults are counted as undetected behind an SRAM, never as
       untestable, and the coverage report gives them by SRAM. The
       integration notes give each SRAM's test in production; built-in
       self-test and an observation path at the SRAM ports are open items.
     - coverage report of every level (run r49), release notes, open items
   * - 99
     - ``scan_en`` falls 30 ns before the capture edge and rises 30 ns before
       the first unload edge, but every mode holds it constant, so no
       check times its tree to the scan-enable pins.
     - medium
     - An own check times ``scan_en`` from 10 ns after either clock's edge to
       every SCE pin of the flip-flops and clock gates, setup and hold, at
       the slow and fast corners.
     - ``make check-scan-enable`` on every level (run r47), and its
       bad-input target
   * - 100
     - A reset pattern holds a reset port low for 20 ns with the clocks
       stopped, which the interface's reset rule (80 ns with both clocks
       running) forbids.
     - medium
     - The interface states the test-mode reset cycle as the one exception to
       its reset rule, in sections 2, 8.1 and 11.
     - pattern simulation of every level, which asserts the reset cycle
       (run r49)
   * - 101
     - The padding of shorter chains was said to leave through no flip-flop,
       and the strobes past a chain's length were not defined.
     - medium
     - Padding bits are 0 and pass through the chain during the load; only
       the first l strobes of an unload of a chain of length l are
       compared; the last unload shifts 0.
     - pattern simulation of every level, chain 7 shorter by 258 places
       (run r49)
   * - 102
     - A clock gate whose enable depends on an SRAM output could be taken as
       closed, and a two-state simulation would not show the difference.
     - medium
     - A gated flip-flop's expected value is X where an unknown reaches its
       enable. The pattern simulation runs from two random start states,
       with the SRAM memories filled differently, and fails where a compared
       bit differs.
     - pattern simulation of every level, unknown bits counted and compared
       between the two runs (run r49)
   * - 103
     - The chain test was said to detect the scan enable's faults, though a
       scan-enable pin stuck at 1 acts only in a capture and a test-enable
       pin stuck at 0 escapes it where the gate's enable stays 1.
     - medium
     - The claim covers faults that stop or corrupt shifting. Faults on a
       scan-enable or test-enable pin are simulated in the capture and, where
       they act in shift, in the chain test, and are classed by what
       detects them.
     - fault classes of every level, the sampled fault check (run r49)
   * - 104
     - The reset bypass multiplexer's synchronizer-side input can never be
       tested with ``test_mode`` held at 1.
     - medium
     - Its faults are classed as blocked by the test mode and listed; a
       pattern that drops ``test_mode`` in a reset cycle is an open item.
     - coverage report (TM class), release notes, open items
   * - 105
     - ``iq_ready`` needed to be valid only 3.4 ns before the next edge, 1.4 ns
       before the strobe.
     - low
     - The capture mode gives every output a 10 ns budget.
     - capture mode sign-off (run r47)
   * - 106
     - Neither document gave ``scan_out`` a budget, nor said that the stream
       inputs change later than their 3.4 ns budget in test.
     - low
     - Interface section 11 gives the test cycle's input and output times and
       the scan and data port budgets; the capture mode times the stream
       inputs from 10 ns.
     - capture mode sign-off (run r47)
   * - 107
     - The start and end of the pattern set were undefined: the strobes of
       the chain test's own load, and the overlap of the chain test with
       pattern 1.
     - low
     - Section 17.3 defines both.
     - pattern simulation (run r49)
   * - 108
     - ``scan_out`` was described as low and ``scan_en`` as static, though the
       first carries the chains in the layout and the second changes in
       every pattern.
     - low
     - Interface sections 1 and 11 corrected.
     - this review
   * - 109
     - The capture mode's exceptions between the clocks were said to come
       from the functional mode in one place and the shift mode in another,
       and the crossing bound of the fast grade was not named.
     - low
     - Section 17.4 names the common constraints and each level's own
       crossing bound.
     - capture mode sign-off (run r47)
   * - 110
     - The tester's 5 ns clock pulse differs from the sign-off's 20 ns
       waveform.
     - low
     - Section 17.2 states it, with the cells' and SRAMs' pulse-width
       limits (at most 2.1 ns) that 5 ns meets.
     - Liberty pulse-width limits of the cells and SRAMs
   * - 111
     - Both reset synchronizer flip-flops were said to capture the reset port;
       the second captures the first's loaded value, and the interface tied
       the bypass to shift rather than to ``test_mode``.
     - low
     - Section 17.4 and interface section 11 corrected.
     - this review
   * - 112
     - The collars' gate enable resets to 1, as section 14.4 asks, and the
       plan closed it only at the end of a test, so after every reset the
       collars' flip-flops would be clocked through the workload, about
       4.3 mW for 860 flip-flops at 5 uW, beyond the limit of 38.6 mW.
     - medium
     - The collars' gates take their enable from one controller register
       that falls at the first edge after a reset and is 0 outside the
       test; an assertion checks it.
     - assertion ``collar_gate_closed`` in every simulation of the RTL, and
       the workload power of both final layouts
   * - 113
     - The locked bench's model of the overlap buffer stops any simulation
       that enables a BIST port, and the new command registers can do so
       from a random start state before the first reset.
     - medium
     - The levels with the memory test use the project's own model of that
       macro, which also serves the BIST ports with the same order checks
       on the functional ports; the locked bench passes unchanged with it.
     - the sign-off bench on the level
   * - 114
     - An equivalence check that pairs the registers of the two designs
       cannot prove the new RTL equal to release 1.6 under the stated
       conditions, since the new registers have no partner.
     - medium
     - A sequential proof of both releases side by side, with the address
       condition assumed; the method is in section 18.1.
     - the level's test-logic equivalence proof (``make lp-test-equiv``)
   * - 115
     - The collars' ``BIST_DIN`` decoders are observed only at macro pins,
       so their faults are of class SO and lower the coverage.
     - medium
     - Test points chosen by measurement (section 18.8).
     - the pattern generator on each final netlist
   * - 116
     - The datasheet's rule of an idle cycle before and after a change of
       ``A_BIST_EN`` is broken by a ``clk_dsp`` reset in the middle of an
       element and in scan shift.
     - low
     - Stated in section 18.5; the memories' contents are undefined after a
       ``clk_dsp`` reset and in scan in any case.
     - this review
   * - 117
     - The budget of the collar pipeline left out the hold repair on the
       BIST pins and on the decoders in front of them.
     - low
     - The test logic was reworked: the command registers sit in the
       controller and the collars have no pipeline. The budget is taken
       from synthesis and the layout (section 18.6).
     - synthesis of the level (section 18.6) and run r50
   * - 118
     - BIST reads are timed from ``A_CLK``, though ``A_BIST_CLK`` launches
       them.
     - low
     - The clock stage puts both pins on one leaf net, and an own check
       holds them to one net and 5 ps in every mode and corner (section
       18.5).
     - ``make check-macro-clocks``, 81 items on the low-power level (run
       r50)
   * - 119
     - The first failure could be overwritten by a read in the next cycle
       before the collar had frozen it.
     - low
     - No port is read in two consecutive cycles (M5 as r0 and an idle
       cycle), and the collar captures only the first failure; the
       assertion ``read_spacing`` checks the spacing.
     - the fault runs (section 18.7)
   * - 120
     - A test start that is cut or ignored leaves TEST_STATUS at an earlier
       passing result, which a host that only polls busy takes for a pass.
     - low
     - The host sequence confirms busy = 1 in a STATUS read directly behind
       the start write (interface section 12.9, section 18.9).
     - memory test bench runs with the start cut by each reset
   * - 121
     - The use of both ports of ``u_overlap`` in the same cycle is never
       tested.
     - low
     - Stated as not covered in section 18.2.
     - this review
   * - 122
     - The detection of coupling between bits of one word rests on the fault
       model, since a whole-word write changes aggressor and victim
       together.
     - low
     - Section 18.2 names the model: such a fault is detected only where the
       coupling effect wins over the victim's own write, and a fault that
       the write masks is not. Listed as a weakness (release notes, section
       4.38).
     - the fault runs of coupling within a word, on that model (section
       18.7)
   * - 123
     - Test points could load the advance-enable path.
     - low
     - The candidates leave out the advance-enable group of section 13.4 and
       the SRAM inputs whose hold section 13.3 treats (section 18.8).
     - the test point candidates of each level (section 18.8)
   * - 124
     - The controller's compare registers drove every collar's expected-word
       decoder across the die, and under the crosstalk check's doubled
       coupling the path from ``compare_invert`` through the decoder and the
       lowest-bit encoder read -1.35 ns on the compact derivative and
       -2.06 ns on the low-power level; the crosstalk stage bought it back
       with over 1,100 buffers.
     - medium
     - Each collar loads the expected word's background and inversion from
       the commands at the read's access, and the whole compare takes two
       cycles, as the read data does (section 18.6). A first version that
       loaded them one cycle before the compare still left the compact
       derivative's ``u_acc_cross`` collar short by 26 ps to 0.8 ns over
       five crosstalk rounds.
     - assertion ``compare_held``, memory test bench and fault runs, the
       release 1.7 equivalence proof, the crosstalk stage and check of both
       levels (run r52)
   * - 125
     - The collars' XOR and lowest-bit logic toggled with every functional
       read: 0.23 mW of the low-power level's workload power lay in the
       collar fences (run r51), beyond the limit of 38.6 mW with the rest
       of the test logic.
     - medium
     - The read data enters the compare through an AND with the collar's
       flag of a read in flight, which is 0 outside the test (section
       18.6); assertion ``compare_idle``.
     - assertion ``compare_idle`` in every simulation of the RTL, and the
       workload power of both final layouts (run r52)
   * - 126
     - The register balance left a branch early where the net before its
       root already read over the clock stage's slew aim, and the edge
       repair at the end of the pass moved another branch 52 ps late, so the
       low-power level's ``clk_dsp`` registers stayed 0.189 ns apart
       (run r51), over the budget of 150 ps.
     - medium
     - The balance tries the branches below a refused root, keeps the loads
       of the largest buffers at the end of the pass, and holds its routed
       buffers to the routed slew aim (flow settings of both levels).
     - register skew check of both levels (run r52)
   * - 127
     - The collars' strips took both edges of the compact derivative's
       butterfly channel, and the FFT multipliers then missed by 0.474 ns
       after global routing.
     - medium
     - The spectrum channel narrows to 85 um and the butterfly channel
       widens to 265 um, and the west pins are placed from release 1.6's
       channels, so every signal pin stays where it was: no FFT register
       lands under bank row B, and the multipliers keep +0.49 ns after
       global routing. The crosstalk stage still leaves one scan_en tree
       net over its margin (Spectrum Engine Release Notes, section 3.11).
     - global routing and the last repair stage of the compact derivative,
       ``make compact-check-floorplan`` (run r53)
   * - 128
     - The clock stage's setup repair sizes the cells of every path, met or
       not: on the release 1.7 netlist it sized 2,475 cells up with no path
       failing, and the routed low-power level kept +0.54 ns of setup for
       39.2 mW of workload power.
     - medium
     - Power is recovered once more on the routed wires, with the clock
       stage's margin of 0.2 ns (flow settings of the low-power level).
     - workload power of the low-power level (run r52)
   * - 129
     - The clock tree aimed every net of the low-power level's trees at 0.68
       of the clock slew limit for the inner nets that run round macros,
       and 286 leaf buffers took ``sg13g2_buf_8`` (151 in release 1.6): the
       workload power stayed 0.46 mW over its limit (run r52).
     - high
     - The leaves aim at 0.80 of the limit and only the inner nets of the
       trees at 0.68 (flow settings of the low-power level).
     - workload power, clock slew and register skew checks of the low-power
       level (run r53)
   * - 130
     - The functional constraints hold ``test_mode`` at 0, and the router's
       extraction read a ``test_mode`` net to the reset bypass
       multiplexers at 0.70 ns where the sign-off read 1.34 ns; a setup
       buffer of the crosstalk stage read 1.001 ns at the sign-off. Both
       are over the 1 ns slew limit and no repair saw them.
     - high
     - The last repair stage repairs the test enables' nets, ``test_mode``
       among them, on an extraction at maximum RC, and the crosstalk stage
       repairs slews on it once its bounds hold (flow settings of both
       levels).
     - the sign-off's electrical check of the low-power level (run r53)
   * - 131
     - On the compact derivative the crosstalk stage spaced scan_en tree
       nets that kept 58 to 109 fF of coupling and failed again, and a net
       whose driver it resized took new coupling on its new route.
     - medium
     - A net spaced before that fails again takes its driver's largest
       size or is split by a copy of its driver at the near side of the
       macro that it runs round; on the compact derivative a resized net
       is also spaced. Open: one net stays over its margin after five
       rounds (Spectrum Engine Release Notes, section 3.11).
     - the crosstalk stage of the compact derivative (run r53)

2. Budgets
==========

The review recomputed the budgets of the plan and found no fault in them.
The macro placement fits the L without overlap, the channels are 281, 180 and
168 um wide, and the west pins have a pitch of about 3 um. The segment period
of about 3,130 cycles is within the 3,400 required. The standard-cell estimate
grew to 0.58 to 0.64 mm2, which sets the box at about 2,100 x 1,500 um. These
figures are derived in the Spectrum Engine Specification.
