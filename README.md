# Frequency-noise spectrum engine

The spectrum engine is a flat IHP SG13G2 block that takes two channels of
complex baseband from an acquisition front end, turns each sample into an
instantaneous frequency with a pipelined CORDIC and a modular first
difference, and accumulates the two auto-spectra and the cross-spectrum of
512-point segments at a 256-sample hop into 64-bit sums. It holds about
32,600 cells and eight SRAM macros on an L-shaped outline and is loaded,
started and read over a 32-bit AHB-Lite port on the 50 MHz `clk_fabric`. It
comes in three implementations in one outline with one set of pins:
`clk_dsp` at 117.5 MHz (release 1.1), the fast grade at 133.3 MHz, and the
low-power level at 117.5 MHz.

![Final layout](runs/images/final_small.png) ![Fast grade](runs/images/fast_final_small.png) ![Low-power level](runs/images/lp_final_small.png)

This is release 1.3. It adds the low-power level `spectrum_engine_lp`, the
release 1.1 function at 8.51 ns that draws 37.40 mW on the workload, 12.9%
under release 1.1's 42.94 mW and under the 38.6 mW goal, with the outline,
ports and pins of release 1.1, so the chip can take it in its place
(Spectrum Engine Specification, section 14). The power was first broken
down by kind, unit and SRAM (run r33): the SRAMs are enabled only for
needed accesses, so the saving comes from 20 clock gates on 1,504 data
registers of six units that were clocked while idle, and from the level's
clock tree. The RTL change is one patch in `eco/`, applied after the
release 1.1 patch to a copy; every gated register keeps its release 1.1
value in every cycle, which a lockstep simulation against release 1.1 in
every bench entry (r34) and a proof for each changed unit (r36) hold. The
specification now derives the stream's schedule (3,146 and 3,115 cycles)
phase by phase (section 5), and the overlap buffer's proof has twelve
covers (r35). Release 1.2.1's fast grade (specification, section 13) and
release 1.1, release 1.0 with one functional change made as an ECO on its
layout (section 12), are unchanged: their final DEFs rebuild to r31's from
this commit.

Release 1.3 is **signed off**: `make signoff` from a clean checkout of
commit 0e6299d rebuilt and signed off release 1.0, the ECO layout of
release 1.1, the fast grade and the low-power level, each `SIGNOFF PASS`
with every check of the project's own passed (run r38 in `runs/`). The
low-power level's sign-off compared its figures with those recorded in
r37 and checked the drop-in against release 1.1's ports, pins and outline;
its release bars passed (`--release`), its views were read back and its
LEF has release 1.1's outline and pins. The final DEFs of release 1.0, 1.1
and the fast grade are r31's (sha256 equal). This commit holds the design,
constraints, bench and layout scripts of 0e6299d unchanged; the later
commits changed documents and the power breakdown script's grouping of
the balance buffers. Release 1.2.1 stays **signed off** by run r31 (commit
bd20b47), release 1.2 by run r25 (commit 4a0504f), release 1.1 by run r19
(commit de1ffcf) and release 1.0 by run r17 (commit 7b9fd78). The
RTL of release 1.0 is frozen at commit 62386e3 and the outline at
2,046.24 x 1,462.86 um.

## Targets and results

The table compares the specification's targets with the results of the
release runs: r17 for release 1.0 (commit 7b9fd78), r19 for release 1.1
(commit de1ffcf), r31 for the fast grade of release 1.2.1 (commit bd20b47)
and r38 for the low-power level of release 1.3 (commit 0e6299d), which also
signed off the unchanged release 1.0, 1.1 and fast grade layouts. Timing figures are the sign-off command's, on its own
extraction with maximum RC at the slow corner and minimum RC at the fast
one.

| Target | Specification | Release 1.0 (r17) | Release 1.1 (r19) | Fast grade, release 1.2.1 (r31) | Low-power level, release 1.3 (r38) |
|---|---|---|---|---| --- |
| `clk_dsp` at slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | 8.51 ns; fast grade 7.50 ns; setup slack >= 0 | +0.928 ns (func), +6.614 ns (shift) | +0.928 ns (func), +6.616 ns (shift) | +0.307 ns (func), +6.024 ns (shift) at 7.50 ns | +0.515 ns (func), +6.856 ns (shift) |
| `clk_fabric` 20 ns, 600 ps setup uncertainty | setup slack >= 0 | included in the figures above | included in the figures above | included in the figures above | included in the figures above |
| Hold at slow and fast, 50 ps uncertainty | hold slack >= 0 | +0.099 ns worst (shift, fast), +0.118 ns (func, fast) | +0.100 ns worst (shift, fast), +0.118 ns (func, fast) | +0.098 ns worst (shift and func, fast) | +0.071 ns worst (shift, fast), +0.107 ns (func, fast) |
| Modes | functional and scan shift at 25 MHz | both timed at three corners | both timed at three corners | both timed at three corners | both timed at three corners |
| Stream ports | 3.4 ns input and output delay | met (in the slack above) | met (in the slack above) | met; `advance` +0.883 ns | met; `advance` +1.025 ns |
| AHB-Lite ports, `irq` | 10 ns, 9 ns | met (in the slack above) | met (in the slack above) | met; AHB +6.488 ns | met; AHB +5.361 ns |
| Clock-path slew | 0.11 ns (specification, section 6.1) | 0.089 ns worst tree pin, slow corner (own check) | 0.089 ns (own check) | 0.090 ns (own check) | 0.096 ns (own check) |
| Clock skew | 150 ps between a tree's registers (section 6.1); SRAM read groups 0.40, 0.40, 0.30 ns early in the fast grade (section 13.2) | 0.130 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check, r31) | 0.130 ns, 0.029 ns (own check, r31) | 0.120 ns `clk_dsp`, 0.036 ns `clk_fabric` (own check; r25: 0.238 ns); read clocks 0.395, 0.455, 0.367, 0.361 ns ahead of their capture registers at the clock stage | 0.120 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check) |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) | 3,113 | 3,116 at 7.50 ns (10.0 MS/s a channel at 3,400 cycles) | 3,113 |
| Cells | about 32,000 | 32,565 after synthesis (`synth_cells`), 42,158 placed with scan, clock trees and repair | 32,558 after resynthesis; the ECO adds 19 cells to the release 1.0 layout and removes 7 (42,170 placed) | 32,729 after synthesis at 7.50 ns, 42,510 placed, 598,075 um2 | 32,663 after synthesis, 42,443 placed, 599,639 um2 |
| Phase resolution | follows `CORDIC_ITERATIONS` (12 to 16) | 14 iterations, worst error 1.84 LSB at full scale by the specification's bound (1.79 measured over every input, r06) | unchanged | unchanged | unchanged |
| Utilization | 54% over the L core at RTL freeze | 55.9% placed (target 54 +- 3) | placement of release 1.0; +0.01 point in the final layout | 55.86% placed | 56.02% placed |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast; at most 2,993,363 um2 | 2,046.24 x 1,462.86 um (2,993,363 um2), notch 818.40 x 657.72 um | unchanged (frozen) | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pin access | as release 1.0 | as release 1.0; 1.82 m of wire | as release 1.0; 1.85 m of wire |
| Power grid | Metal5 and TopMetal1, TopMetal2 free | as specified, no TopMetal2 shape in the GDS | as release 1.0 | as release 1.0 | as release 1.0 |
| Static IR drop | within 2% per rail | 0.032% (0.38 mV) at 42.9 mW workload power with the chip's TopMetal2 straps 150 um apart; 0.061% (0.73 mV) at 300 um | 0.032% (0.381 mV VDD, 0.380 mV VSS) at 42.9 mW, straps 150 um apart | 0.033% (0.394 mV) at 49.4 mW workload power at 133.3 MHz, straps 150 um apart | 0.028% (0.334 mV) at 37.4 mW, straps 150 um apart |
| Scan and clock gating | full scan, gates throughout | 3,739 scan flip-flops on 8 chains, 47 clock gates | 3,741 scan flip-flops, chain 7 of 244; 47 clock gates | 3,741 scan flip-flops on 8 chains, chain 7 of 244 | 3,763 scan flip-flops on 8 chains, chain 7 of 244; 79 clock gates (20 new in the RTL, 11 copies in layout) |
| Bench | bit-exact sums | 11 runs pass; in r31 with the release 1.2.1 bench 99.2% lines, 98.6% branches, mutants 90% and 90% | 12 runs pass, 3 of them with the `clk_dsp` reset after the fabric reset; in r31 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs at `+period_ns=7.5` pass; 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs pass on its RTL and netlists; 99.6% lines, 99.1% branches, mutants 93% and 85% |
| Size of the ECO | bounds set before the run (specification, section 12.2) | - | 19 cells added (at most 25), 7 removed (10), 1 resized (5), 0 moved (0), 61 nets rerouted (80) | - (a new layout) | - (a new layout) |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Workload power | at most 38.6 mW for the low-power level (its limits), typical corner, workload run | 42.94 mW (r17) | 42.94 mW (r19) | 49.43 mW at 133.3 MHz | 37.40 mW: clock network 4.16, registers 7.43, other logic 6.52, SRAMs 19.29 mW |

## Status

Closed:

- Specification, interface specification, design review and integration
  notes (`doc/`).
- Bit-exact reference model with its tests and the bench cases (`model/`,
  `tests/cases/`). The CORDIC carries six guard bits on x and y and seven on
  z, derived from an error analysis in the specification (section 3.2), and
  `CORDIC_ITERATIONS` = 14, the count nearest the 32,000-cell estimate by
  `synth_cells` (runs r06 to r08). A model test pins the x and y guard
  width: inputs just outside the windows in which an iteration can take the
  wrong direction must give the phase of exact arithmetic, which five guard
  bits fail (specification, section 3.2.2). Seven pass it, and the register
  range checks reject them.
- RTL of every unit and memory wrapper at full size (`rtl/`).
- Self-checking testbench with eleven runs (`tb/`), traced to the tests that
  the requirements name (specification, section 11), and a run of 32,769
  segments outside the sign-off list (r13).
- Release 1.1: the fabric side takes a done event only for a run that it
  started, holds SEGMENTS_DONE at 0 until such a start and reads busy 1
  until its synchronizer has refilled after a fabric reset, so the two
  resets need no order at power-up (specification, section 12; interface,
  section 8). The change was reviewed by a reviewer who had only the
  requirements and the changed sections, and the five findings are fixed in
  the documents and tested (design review, rows 32 to 36).
- The release 1.1 patch and its bench (`eco/`), applied by `make` to a copy:
  twelve sign-off entries, three of them with the `clk_dsp` reset only after
  the fabric reset from random start states, one with `clk_dsp` stopped
  through the fabric reset; the new entries fail on the release 1.0 RTL
  (r18).
- The ECO stage on the routed release 1.0 database (`make eco-layout`):
  changed registers found by simulating both netlists, their logic patched
  with 15 new cells, dead gates swept, new cells placed with every start cell
  locked, changed nets routed again, fill and GDS. Its own sign-off
  configuration keeps ports, pins, outline, placement and clock tree frozen
  and bounds the size of the change (r18).
- Constraints for both modes with a clock-path slew limit (`constraints/`),
  synthesis, the L floorplan, macro and pin placement, power grid, scan
  chains, placement, clock trees, routing, ECO, fill and GDS (`flow/`). Every
  step reads one cell library revision, the flow platform's 0.1.3, which the
  sign-off command times with (r09).
- Release 1.2, the fast grade at 133.3 MHz (specification, section 13):
  7.50 ns budgets derived from the Liberty and reviewed by a reviewer who
  had only the requirements, the grade's limits and its sections (design
  review, rows 37 to 43, each fixed in the plan or the flow); a full build of
  the release 1.1 RTL with the block's scripts and the grade's own settings
  and clock script (`flow/fast/`, `constraints/fast/`, `make fast-layout`);
  the read clocks of the overlap buffer, the window table and the two
  accumulators on earlier branches of the tree, each through a buffer of its
  own, aimed at its capture registers; its own sign-off configuration, with
  the drop-in against release 1.1 checked by the sign-off's frozen table;
  equivalence with the release 1.1 RTL by the sign-off and by `make
  fast-equiv`; its hand-off views read back, and its LEF equal to release
  1.1's in outline and pins (runs r20 to r25).
- Release 1.2.1, the fast grade's open findings (design review, rows 44
  to 50): the stream schedule in `clk_dsp` cycles stated in the interface
  (section 3.6) and checked in every bench run with a steady source, which
  catches the accumulator busy-flag mutant that survived the fast grade's
  draw, at any clock ratio (r27); the workload run's poll of SEGMENTS_DONE,
  which could fail a correct design at some `clk_dsp` periods, 8.50 ns
  among them (r27); the project's model of the overlap buffer's macro,
  which fails any run on a read less than two cycles after the write of its
  address or a write over an unread sample, seen to fail on altered RTL
  (r28), and a proof by k-induction of both orders on the RTL of the
  overlap buffer and its control, which also covers a write over a sample
  that still owes its releasing read (r32); the accepted-sample bound of runs orphaned by a fabric reset
  (r29); a model test that pins the CORDIC's guard width; the register skew
  of each clock measured on every layout, and the fast grade's registers
  balanced within 150 ps at the clock stage and again on the routed layout,
  judged on OpenROAD's extraction at the sign-off's maximum RC (r30), its
  final netlist again equal to the release 1.1 RTL by the sign-off and by
  `make fast-equiv`, and its views read back (r31).
- Release 1.3, the low-power level (specification, section 14): release
  1.1's power broken down by kind, unit and SRAM against the floor of its
  accesses (r33, `flow/power_breakdown.py`); the plan of measures with their
  estimates, reviewed by a reviewer who had only the requirements and that
  section (design review, rows 51 to 65); one RTL patch (`eco/low_power.patch`)
  with 20 clock gates on 1,504 data registers of six units, each behind the
  `clock_gate` wrapper with its test enable on `scan_en`, whose enables come
  from registers with a reset that reset to 1; the release 1.1 bench passing
  unchanged on its RTL, synthesized and final netlists; a lockstep
  comparison of every register and port with release 1.1 in all twelve bench
  entries, with each gate's open share in the workload held to its plan
  (`make lp-lockstep`, r34); a proof for each changed unit that every
  release 1.1 register keeps its value in every reachable state (`make
  lp-gate-proof`, r36); the overlap buffer's proof and covers on the patched
  RTL (`make overlap-proof-lp`); a layout of its own with larger sink
  clusters, power recovery, gates split where their registers lie on both
  sides of an SRAM, gates beside their trees' first buffers and a register
  balance that only delays early branches (`flow/lp/`, r37); its own
  sign-off configuration with the drop-in against release 1.1's ports, pins
  and outline; the segment schedule derived phase by phase (section 5) and
  twelve covers on the overlap buffer's proof (r35).
- Full sign-off of every release, `SIGNOFF PASS` (release 1.0: r17; release
  1.1: r19; release 1.2: r25; release 1.2.1: r31; release 1.3: r38, from
  one clean checkout, all four configurations, and the release bars on the
  low-power level's configuration), with the project's own checks on each
  layout:
  floorplan and scan targets, no TopMetal2, clock-tree slew against the
  clock-path limit at each corner and mode, register skew of each clock
  against 150 ps, scan shift through every chain of the final netlist,
  four-state reset check on the RTL and the final netlist.
- Hand-off views (`make views`): LEF, a Liberty view and a SPEF for each
  corner, the netlist, self-contained constraints for each mode and corner,
  and the GDS, read back in fresh sessions (r14, repeated on the release
  build in r17, on the release 1.1 layout in r19, and on the fast grade's
  in r25 and r31). `make views` writes the views of release 1.1 and of the
  fast grade.
- The IR drop with the chip's TopMetal2 straps 150 and 300 um apart (r12,
  r17), and the cause of the gap between the flow's own IR analysis and the
  sign-off's (r12).
- Flat timing across a hierarchy does not apply: the block is one flat level.

Open and not checked:

- The density rules of the kit's DRC fail, because the block carries no
  metal or Activ fill and TopMetal2 belongs to the chip. Fill is left to chip
  assembly; the integration notes give the rules and the block's density
  (r15, r17). The kit's extra DRC rules, which the sign-off configuration
  leaves out at this size, were run once apart on each release GDS (r17,
  r19); only the density rules fail.
- The scan check covers shift only. There is no capture test and no ATPG.
- The flow's own IR analysis runs at the tool's default activity and reads
  about 15 times the sign-off's drop. It bounds the logic, not the SRAMs
  (r12).

Known weaknesses:

- The low-power level's own equivalence job (`make lp-equiv`) did not
  decide the final netlist within its 3,600 s budget: 26 compare points of
  a datapath register stayed open (on the layout of r37, which r38 rebuilt
  to the same DEF). The synthesized netlist and a
  placed netlist of the same RTL without the layout's 11 gate copies were
  proved equal in about 35 s each; the sign-off's equivalence check passes
  on the final netlist, and the lockstep check and the per-unit proofs hold
  the RTL against release 1.1. The copies' equivalence thus rests on the
  sign-off's check alone.
- Bench gap of release 1.3 (the bench is locked): a gate enable one cycle
  short fails the bench only at the end of the workload run, on one result
  word of 2,048, and passes the first host entry (r34). The lockstep check
  and the per-unit proofs see it at once. The lockstep's open-share limits
  bound each gate only in the workload's window, where the crossing's and
  the host memory port's gates see no host access, and only from above.
- The per-unit proofs assume equal power-up values of the registers without
  reset, model neighbouring units' signals, and take six registers that
  load a product or sum in every cycle to hold when their sources hold,
  checked against the RTL's text by the proof script (r36). The top level
  of release 1.3 is held only by the lockstep check.
- The power figure is the sign-off's estimate, which takes the SRAM enable
  pins as independent; each macro's figure lies 9 to 25% under the floor
  of its accesses (r33), equally in release 1.1 and 1.3, since the pins
  switch alike. A change of the read enable alone would move the estimate
  by about 6 mW without a change of energy, and release 1.3 makes none.
- The layout measures saved less than planned: the larger sink clusters
  0.33 mW and power recovery 0.04 mW against 0.60 and 0.30 mW, and the
  register balance costs clock power (r37). The level's hold at the fast
  corner is +0.071 ns, in shift mode.
- The low-power draw's mutants: the four survivors of r17 and a fifth, the
  transform's stage shift register without reset, which is loaded at every
  load and stage start before any read and feeds only addresses and twiddle
  indices taken while valid bits with a reset are high, so no port sequence
  tells it apart (design review, row 74). No mutant of the draw holds a
  gate open; the lockstep check's open shares would see one.
- `make ci` takes about 13 minutes with the lockstep check, the gate
  proofs and the overlap proof's covers.
- Four mutants survive the sign-off draw of r17, and the same four those of
  r19 and of the release 1.1 and fast grade configurations in r31. In r31's
  release 1.0 draw a fifth, the overlap buffer's write count without reset,
  survives as well: the sign-off command set it aside in r25 and in r31's
  release 1.1 draw as changing only a RAM's pins while idle, and did not
  decide it for release 1.0 now that the macro runs on the project's model.
  Every start clears the count before a write (specification, section 11).
  Gray-count bit 15 of the
  segment count crossing needs 2^15 segments; the `long_count` run, outside
  the sign-off list, catches it (r13). The other three cannot be told from the
  design at the ports within the Spectrum Engine Interface: the window
  memory's read enable held on only drives written words onto an
  output that nothing reads before the next read; the held segment count
  loaded every cycle differs only 40 ns after a start is taken, while the
  `clk_dsp` side takes it within 34 ns; the dsp-side "request seen" flag
  without reset takes 1 at the first clock edge of any reset. The reasons
  are in the specification, section 11.
- The 20-bit saturation of the separation unit cannot be reached by any input
  (shown by a model test), so its RTL branch is never exercised.
- The data-phase flag of the AHB slave has no reset, so the first fabric reset
  after power-up needs a cycle with `ahb_hready` high (interface, section
  8.1). Release 1.1 drops the reset order rule of release 1.0, but software
  must not start a run or access WINDOW or RESULT before both resets have
  ended, since the `clk_dsp` domain holds an arbitrary state until its first
  reset (interface, section 8.2).
- The fast grade's register balance adds 224 cells and 1.4 mW of clock
  power, and its worst hold at the fast corner is +0.098 ns on a multiplier
  path, 11 ps less than in r25 (r30). The balance is judged on OpenROAD's
  extraction, which gave the sign-off's arrivals on the layouts of r30; a
  change of the sign-off's extraction would move the figure.
- The register skew is measured without the OCV derate, which scales every
  arrival alike; with the late derate the fast grade's figure would read
  5% higher (specification, section 6.1).
- The schedule's cycles in the interface (3,146, then every 3,115) are
  derived from the RTL's phases by hand (specification, section 5). The
  bench checks them with constants of its own, so a change of the RTL's
  phases fails the bench but is not traced to its phase. The accumulator's
  busy flag has 2,080 cycles of slack and never holds the sequencer in a
  correct design; the draw's mutant 31, which inverts it, only starts each
  later accumulation a cycle late, which only the schedule check shows
  (r27). `bench_segment_cycles` resolves a few cycles (3,112 to 3,124 over
  51 periods against the exact 3,115).
- The overlap buffer's model sees only the macro's pins. It checks that a
  sample has been read at least once before it is overwritten, not that it
  has had its releasing second read, and one reset case, in the three cycles
  before a run's first read, costs it one detection (r28). The proof of r32
  covers the releasing read on the RTL, but treats both ports as one
  `clk_dsp` edge, so neither times the fast grade's 0.40 ns read-clock
  lead. Its 33 invariants name internal RTL signals. Its twelve covers
  are reached on one stream without stalls, not in every way (r35), and
  the target now takes about 5.5 minutes; a schedule that moves by more
  than about 47 cycles needs their skip and depth moved.
- The kit's extra and density rules were run once on the fast grade's GDS
  apart from the sign-off (r25, and on the layout of r30, which r31 rebuilt
  to the same DEF); only the same 14 density rules fail, and the fill is
  left to the chip as before.
- Three hand-made mutants of the new flag `run_open_q` (its clear by
  dsp-alive, its clear by the taken done, its reset) pass the whole release
  1.1 bench; no port sequence was found that tells them apart, and none is in
  the sign-off draw (r18).
- The ECO's patch script finds the changed registers and reuses nets by
  random simulation; the equivalence checks are the proof. Its frozen table
  names the cells swept by this patch, so another patch needs the list
  taken anew.
- 219 of 13,097 compare points of the sign-off's check against the RTL rest
  on random simulation, not on a proof (219 of 13,103 for release 1.1, all
  in the transform).
- Three bench entries of release 1.0 and six of release 1.1 start from a
  random two-state state (`+verilator+rand+reset+2`). The simulator keeps
  the last such option, so in those entries the sign-off command's all-ones
  start of its gate-level and mutant runs is replaced as well. The release
  1.0 entries all started from one state, since the sign-off command puts its
  own simulator seed in front; the release 1.1 entries name their own.
- The simulator lost updates to local counters inside the bench's class
  tasks in one place, a count used only in a printed note, which is now
  kept outside the task.
- The floorplan and scan check holds release 1.0's placed DEF to the
  utilization target; the release 1.1 layout is held only to within 0.1
  point of release 1.0's final layout, with its chains traced through the
  hold delay cells of the final DEF.
- The sign-off's maximum and minimum RC scale only the capacitance of the
  nominal rules (by 1.12 and 0.88), so no corner with high wire resistance is
  timed. The hand-off SPEFs are extracted the same way.

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, the proof of the overlap buffer's access
order with its covers, synthesis and the flow through global placement,
equivalence of the placed netlist with the RTL, the sign-off command's early
run on the placed DEF, the floorplan and scan check, the scan shift
simulation and the four-state reset check, all on release 1.0; then it
applies the release 1.1 patch and runs the `lock`, `design` and `bench`
checks of its configuration and of the fast grade's. Last it runs the
release 1.3 RTL in lockstep with release 1.1 in every bench entry, with the
open share of each new clock gate in the workload run held to its limit
(`make lp-lockstep`, run r34), the bench on the low-power level's
configuration (`make lp-bench`), and the proof for each unit that the
low-power patch changes that every register and output of release 1.1
keeps its value in release 1.3 in every reachable state (`make
lp-gate-proof`, run r36). It takes about 13 minutes.

`make signoff` rebuilds release 1.0 from RTL to GDS, runs the whole sign-off
command on it and the project's own checks of its layout, then applies the
release 1.1 patch, resynthesizes the patched copy, runs the ECO stage on the
release 1.0 database, and signs off the ECO layout the same way with
`signoff/spectrum_engine_eco.toml`; it then builds the fast grade from
synthesis at 7.50 ns to GDS in `build/fast/` and signs it off with
`signoff/spectrum_engine_fast.toml` and the same own checks, and last the
low-power level, from the twice-patched copy to GDS in `build/lp/`, with
`signoff/spectrum_engine_lp.toml` and the same own checks. Among them,
`make check-register-skew` holds each clock's register skew on every
layout to the 150 ps budget of the specification's section 6.1, at the slow
corner on the sign-off's extraction, with clock gates and SRAM clock pins
left out; a miss would pass only as open through a
`LEVEL.register_skew.CLOCK` row in `signoff/pending`, and none is listed. `make views`
writes the hand-off views (LEF, Liberty and SPEF per corner, netlist, GDS,
SDC per mode and corner) of release 1.1 into `build/views/` and of the fast
grade into `build/views_fast/` (`make fast-views` writes only the latter,
`make lp-views` those of the low-power level into `build/views_lp/`),
`make views-readback`, `make fast-views-readback` and `make
lp-views-readback` read them back in fresh sessions, and `make
fast-lef-compare` and `make lp-lef-compare` compare a level's LEF with
release 1.1's. Other
targets are listed by `make help`.

`build/` holds every product and is not committed.

## Tools

The project needs:

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each runs.
- OpenROAD (pictures, hand-off SPEF, the register skew check, and the
  extraction that the fast grade's last repair stage balances its clock on),
  Verilator and Yosys (scan shift simulation; Yosys's SystemVerilog reader
  also lists the lockstep check's registers and clock gates), SBY with the
  yices and z3 solvers (the overlap buffer's proof and the per-unit gate
  proofs), KLayout, Python 3 with pytest, and the IHP SG13G2 kit under
  `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, ECO stage |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state benches, model of the overlap buffer's macro with its order checks |
| `model/` | reference model, case generator, twiddle table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode; `fast/` for the fast grade |
| `flow/` | floorplan, power grid, placement, scan, clock and check scripts; `fast/` with the fast grade's settings, clock skew and register balance scripts; `lp/` with the low-power level's settings; the lockstep check, the power breakdown and the proofs' scripts |
| `tools/` | everything that names the implementation tools |
| `eco/` | release 1.1 patch of the RTL and bench and its design file, and the release 1.3 patch of the RTL |
| `fast/` | design file of the fast grade |
| `lp/` | design file of the low-power level |
| `formal/` | proof tops, gate cell model, SBY files and the gate proofs' settings |
| `signoff/` | sign-off configurations of the releases and the grades, and locked limits |
| `runs/` | run table, run records, layout pictures |
