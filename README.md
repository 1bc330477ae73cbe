# Frequency-noise spectrum engine

The spectrum engine is a flat IHP SG13G2 block that takes two channels of
complex baseband from an acquisition front end, turns each sample into an
instantaneous frequency with a pipelined CORDIC and a modular first
difference, and accumulates the two auto-spectra and the cross-spectrum of
512-point segments at a 256-sample hop into 64-bit sums. It holds about
32,600 cells and eight SRAM macros and is loaded, started and read over a
32-bit AHB-Lite port on the 50 MHz `clk_fabric`. It comes in three
implementations on an L-shaped outline with one set of pins (`clk_dsp` at
117.5 MHz in release 1.1, the fast grade at 133.3 MHz, and the low-power
level at 117.5 MHz), and a compact derivative at 117.5 MHz on a
1,636 x 1,168 um rectangle for a floorplan without the notch.

![Final layout of the compact derivative](runs/images/compact_final_small.png)

*Compact derivative, release 1.5 (run r45, rebuilt to the same DEF by r46 and r49).*

## Release

This is release 1.6, signed off. Release 1.7, which adds a memory
built-in self-test of all eight SRAMs and a read bypass for the stuck-at
patterns to the low-power level and the compact derivative (Spectrum
Engine Specification, section 18; Spectrum Engine Interface, section 12),
is in progress and not signed off.

Release 1.6 added manufacturing test to every level: a capture mode
(`scan_en` = 0, `test_mode` = 1, one pulse of one clock at 40 ns) that the
sign-off times at every corner, an own check of the scan enable's
transitions, stuck-at patterns with their coverage from the project's own
pattern generator and fault simulator, the patterns simulated on each final
netlist, and the test views for the chip: STIL patterns, chain description
and coverage report (Spectrum Engine Specification, section 17; the
integration notes, section 17, for the chip's test team). `make signoff`
from a clean checkout of commit 4bc3511 rebuilt release 1.0, the ECO
layout of release 1.1, the fast grade, the low-power level and the compact
derivative, and each gave `SIGNOFF PASS` in all three modes with every
check of the project's own passed (run r49). Release 1.0 and the ECO
layout keep their crosstalk misses of run r42, open in `signoff/pending`.

In this checkout the low-power level and the compact derivative build the
release 1.7 RTL. Its memory test bench, fault runs, equivalence proof of
the functional logic and mutants pass. The low-power level's new layout
gives `SIGNOFF PASS` in all three modes, its workload power of 38.392 mW
within the limit of 38.6 mW; its stuck-at patterns and its memory test
procedure pass on its final netlist, and its views are written and read
back (run r53, commit 213a641, with the release 1.7 RTL and flow of this
checkout). It passed every own check of the project's in run r53, but the
clock slew check, which now reads the sign-off's extraction (commit
be5249d), finds one clock gate's clock input,
`u_spectrum_accumulator.u_product_gate.u_cell/CLK`, at 0.1112 ns against
the clock path limit of 0.110 ns at the slow corner in all three modes
(run r54), a known miss. The compact
derivative's new floorplan routes and passes its last repair stage, but its
crosstalk stage leaves one net over its noise margin, so its layout does
not close, `make signoff` stops there, and the release run of release 1.7
has not been made. Release 1.0, the ECO layout and the fast grade were
rebuilt with this checkout's flow to run r49's final DEFs (run r53). The
Spectrum Engine Release Notes, section 1.1, give what has landed and
section 3 what is open; the release 1.6 layout of the compact derivative
is built from commit 4bc3511.

## Targets and results

The table compares the specification's targets with the release run of
each implementation; each column heading names the run and its commit. Runs
r46 and r49 signed off the unchanged layouts of all five again, r49 with
the capture mode.
Timing figures are the sign-off command's, on its own extraction with
maximum RC at the slow corner and minimum RC at the fast one.

| Target | Specification | Release 1.0 (r17, 7b9fd78) | Release 1.1 (r19, de1ffcf) | Fast grade, release 1.5 (r46, 2f9026d) | Low-power level, release 1.5 (r46, 2f9026d) | Compact derivative, release 1.5 (r46, 2f9026d) |
|---|---|---|---|---|---|---|
| `clk_dsp` at slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | 8.51 ns; fast grade 7.50 ns; setup slack >= 0 | +0.928 ns (func), +6.614 ns (shift) | +0.928 ns (func), +6.616 ns (shift) | +0.290 ns (func), +6.024 ns (shift) at 7.50 ns | +0.516 ns (func), +6.856 ns (shift) | +0.901 ns (func), +6.811 ns (shift) |
| `clk_fabric` 20 ns, 600 ps setup uncertainty | setup slack >= 0 | included in the figures above | included in the figures above | included in the figures above | included in the figures above | included in the figures above |
| Hold at slow and fast, 50 ps uncertainty | hold slack >= 0 | +0.099 ns worst (shift, fast), +0.118 ns (func, fast) | +0.100 ns worst (shift, fast), +0.118 ns (func, fast) | +0.098 ns worst (shift and func, fast) | +0.071 ns worst (shift, fast), +0.107 ns (func, fast) | +0.065 ns worst (shift, fast), +0.108 ns (func, fast) |
| Modes | functional and scan shift at 25 MHz | both timed at three corners | both timed at three corners | both timed at three corners | both timed at three corners | both timed at three corners |
| Scan capture (release 1.6) | one pulse of one clock at 40 ns after each load; slack >= 0 at every corner | setup +6.614 ns, hold +0.118 ns (fast corner; r47) | setup +6.616 ns, hold +0.118 ns (r47) | setup +6.025 ns, hold +0.098 ns (r47) | setup +6.856 ns, hold +0.107 ns (r47) | setup +6.811 ns, hold +0.108 ns (r47) |
| Stuck-at test coverage (release 1.6) | at least 95% test coverage | 95.99% on the collapsed fault list, 93.98% uncollapsed; 837 patterns, 16.8 ms at 25 MHz (r49) | 96.00%, 93.99%; 818 patterns (r49) | 96.01%, 94.24%; 875 patterns (r49) | 95.93%, 93.98%; 927 patterns (r49) | 96.04%, 93.87%; 947 patterns (r49) |
| Stuck-at test coverage (release 1.7) | at least 95% on both the uncollapsed and the collapsed fault list | not rebuilt: the release 1.6 figures above, under 95% uncollapsed (open) | as release 1.0 | as release 1.0 | 95.13% uncollapsed, 97.43% collapsed; 1,648 patterns, simulated on the final netlist (r53) | not laid out with the memory test (open) |
| Memory test (release 1.7) | every SRAM tested: March C- with seven data backgrounds, result per memory with its first failing address and bit | none; only the window table can be marched over the AHB port (open) | as release 1.0 | as release 1.0 | all eight SRAMs, 78,857 `clk_dsp` cycles (0.671 ms); 35 fault runs reported right; the tester procedure passes on the final netlist, busy 78,886 cycles after the start write; 29.32 mW while it runs (39.66 mW in its first pass), 0.62 mV static IR drop (r53) | RTL as the low-power level; layout open |
| Stream ports | 3.4 ns input and output delay | met (in the slack above) | met (in the slack above) | met (in the slack above) | met (in the slack above) | met (in the slack above) |
| AHB-Lite ports, `irq` | 10 ns, 9 ns | met (in the slack above) | met (in the slack above) | met (in the slack above) | met (in the slack above) | met (in the slack above) |
| Clock-path slew | 0.11 ns (specification, section 6.1) | 0.099 ns worst tree pin, slow corner, on the sign-off's extraction (own check, r54, on the r49 layout; r17's read 0.089 ns on the router's extraction) | 0.099 ns (r54, the r49 layout) | 0.093 ns (r54, the r49 layout) | 0.103 ns (r54, the r49 layout) | 0.106 ns (r54, the r49 layout) |
| Clock-path slew (release 1.7) | 0.11 ns | - | - | - | 0.1112 ns at `u_spectrum_accumulator.u_product_gate.u_cell/CLK`, slow corner, all three modes: over the limit (r54, on r53's layout; known miss) | not laid out with the memory test (open) |
| Clock skew | 150 ps between a tree's registers (section 6.1); SRAM read groups 0.40, 0.40, 0.30 ns early in the fast grade (section 13.2) | 0.130 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check, r31) | 0.130 ns, 0.029 ns (own check, r31) | 0.120 ns `clk_dsp`, 0.036 ns `clk_fabric` (own check; r25: 0.238 ns) | 0.123 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check) | 0.115 ns `clk_dsp`, 0.031 ns `clk_fabric` (own check) |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) | 3,113 | 3,116 at 7.50 ns (10.0 MS/s a channel at 3,400 cycles) | 3,113 | 3,113 |
| Cells | about 32,000 | 32,565 after synthesis (`synth_cells`), 42,158 placed with scan, clock trees and repair | 32,558 after resynthesis; the ECO adds 19 cells to the release 1.0 layout and removes 7 (42,170 placed) | 32,729 after synthesis at 7.50 ns, 42,591 placed, 598,761 um2 | 32,663 after synthesis, 42,443 placed, 599,793 um2 | 32,663 after synthesis, 42,568 placed, 602,802 um2 |
| Phase resolution | follows `CORDIC_ITERATIONS` (12 to 16) | 14 iterations, worst error 1.84 LSB at full scale by the specification's bound (1.79 measured over every input, r06) | unchanged | unchanged | unchanged | unchanged |
| Utilization | 54% over the L core at RTL freeze; 70% for the compact derivative | 55.9% placed (target 54 +- 3) | placement of release 1.0; +0.01 point in the final layout | 55.86% placed | 56.02% placed | 71.92% placed over the rectangle (its target 70 +- 3), 74.68% final |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast; at most 2,993,363 um2; the compact derivative a rectangle of at most 1,920,000 um2 from 70% utilization | 2,046.24 x 1,462.86 um (2,993,363 um2), notch 818.40 x 657.72 um | unchanged (frozen) | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal | rectangle 1,636.32 x 1,168.02 um (1,911,254 um2, at most 1,920,000), stream pins north, host bus west; LEF outline and pin edges as planned |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pin access | as release 1.0 | as release 1.0; 1.82 m of wire | as release 1.0; 1.85 m of wire | as release 1.0; 1.76 m of wire |
| Power grid | Metal5 and TopMetal1, TopMetal2 free | as specified, no TopMetal2 shape in the GDS | as release 1.0 | as release 1.0 | as release 1.0 | as release 1.0 |
| Static IR drop | within 2% per rail | 0.032% (0.38 mV) at 42.9 mW workload power with the chip's TopMetal2 straps 150 um apart; 0.061% (0.73 mV) at 300 um | 0.032% (0.381 mV VDD, 0.380 mV VSS) at 42.9 mW, straps 150 um apart | 0.033% (0.399 mV) at 49.5 mW workload power at 133.3 MHz, straps 150 um apart | 0.028% (0.334 mV) at 37.4 mW, straps 150 um apart | 0.025% (0.295 mV VDD, 0.292 mV VSS) at 37.9 mW, straps 150 um apart |
| Electromigration | kit's average DC current densities (technology LEF; cut layers per via, SG13G2 Process Specification, section 2.15) at the fast corner with the workload's activity, grid fed every 150 um | no item over; worst 0.12 of its limit (clock via), grid 0.10 (own check, r46) | as release 1.0 (r46) | no item over; worst 0.14 (Metal1 rail, clock via) | no item over; worst 0.13 (clock via) | no item over; worst 0.11 (clock via) |
| Crosstalk | setup with each coupling counted twice at slow, hold with none at fast, quiet nets within their receivers' noise margins (specification, section 16) | setup +0.568 ns; hold -0.013 ns and 7 quiet nets over by up to 0.048 V, open (r46) | as release 1.0, open (r46) | setup +0.019 ns, hold +0.084 ns, no net over its margin | setup +0.173 ns, hold +0.008 ns, no net over its margin | setup +0.103 ns, hold +0.053 ns, no net over its margin |
| Scan and clock gating | full scan, gates throughout | 3,739 scan flip-flops on 8 chains, 47 clock gates | 3,741 scan flip-flops, chain 7 of 244; 47 clock gates | 3,741 scan flip-flops on 8 chains, chain 7 of 244 | 3,763 scan flip-flops on 8 chains, chain 7 of 244; 79 clock gates (20 new in the RTL, 11 copies in layout) | 3,763 scan flip-flops on 8 chains, chain 7 of 244; 79 clock gates (12 copies in layout) |
| Bench | bit-exact sums | 11 runs pass; in r31 with the release 1.2.1 bench 99.2% lines, 98.6% branches, mutants 90% and 90% | 12 runs pass, 3 of them with the `clk_dsp` reset after the fabric reset; in r31 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs at `+period_ns=7.5` pass; 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs pass on its RTL and netlists; 99.6% lines, 99.1% branches, mutants 93% and 85% | the 12 release 1.1 runs pass on its RTL and netlists; 99.6% lines, 99.1% branches, mutants 93% and 85% |
| Size of the ECO | bounds set before the run (specification, section 12.2) | - | 19 cells added (at most 25), 7 removed (10), 1 resized (5), 0 moved (0), 61 nets rerouted (80) | - (a new layout) | - (a new layout) | - (a new layout) |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Workload power | at most 38.6 mW for the low-power level and the compact derivative (their limits), typical corner, workload run | 42.94 mW (r17) | 42.94 mW (r19) | 49.46 mW at 133.3 MHz | 37.40 mW: clock network 4.16, registers 7.43, other logic 6.52, SRAMs 19.29 mW | 37.94 mW: clock network 4.38, registers 7.35, other logic 6.92, SRAMs 19.30 mW |
| Workload power (release 1.7) | at most 38.6 mW for the low-power level and the compact derivative | - | - | - | 38.392 mW: clock network 4.19, registers 7.34, other logic 7.58, SRAMs 19.28 mW (r53; r52: 39.058 mW, open) | not laid out with the memory test (open) |

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks, the overlap buffer's proof,
synthesis and the flow through global placement, equivalence, the sign-off
command's early run, the floorplan and scan check, the scan shift
simulation and the four-state reset check, all on release 1.0. It then
runs the `lock`, `design` and `bench` checks of release 1.1 and the fast
grade, the lockstep check, bench and per-unit proofs of the low-power
level, the proof that the release 1.7 RTL with its test logic held
inactive equals release 1.6's, the memory test bench and its fault runs at
RTL, the gate copy check's tests, and the bench, the early run and the
floorplan and scan check of the compact derivative's placement, and the
pattern generator's, fault simulator's and pattern simulation's own tests
on small netlists. It takes about 20 minutes. The other commands are listed below.

| Command | Result |
|---|---|
| `make signoff` | release 1.0, the ECO layout of release 1.1, the fast grade, the low-power level and the compact derivative built to GDS and each signed off with its configuration in `signoff/` and the project's own checks |
| `make views` | hand-off views (LEF, Liberty and SPEF per corner, netlist, GDS, SDC per mode and corner, and in `test/` the STIL patterns, chain description and coverage report) of release 1.1 in `build/views/` and of the fast grade in `build/views_fast/` |
| `make fast-views`, `make lp-views`, `make compact-views` | the views of the fast grade only, or of the low-power level in `build/views_lp/`, or of the compact derivative in `build/views_compact/` |
| `make views-readback`, `make fast-views-readback`, `make lp-views-readback`, `make compact-views-readback` | the views read back in fresh sessions |
| `make fast-lef-compare`, `make lp-lef-compare` | a level's LEF compared with release 1.1's |
| `make compact-lef-check` | the compact derivative's LEF against its planned outline and pin edges |
| `make lp-equiv`, `make compact-equiv` | a level's final netlist, its gate copies checked and merged, against its RTL |
| `make check-em`, `make check-crosstalk`, `make check-scan-enable` | release 1.0's electromigration, crosstalk and scan enable checks after its sign-off; each level runs them in `make signoff` |
| `make test-all`, `make test-LEVEL` (`base`, `eco`, `fast`, `lp`, `compact`) | stuck-at patterns of every level or one, simulated on the final netlist, with the sampled fault check; `make signoff` runs `test-all` |
| `make memory-test-bench`, `make memory-test-faults` | the memory test bench at RTL with the kit's SRAM models, and its fault runs on the project's fault models (in `make ci`); `make memory-test-faults-bad-input` shows the fault runs failing with the compare disabled |
| `make lp-test-equiv` | the release 1.7 RTL with the test logic held inactive proved equal to release 1.6's (in `make ci`) |
| `make lp-memory-test-power`, `make compact-memory-test-power` | power and static IR drop while the memory test runs, on a level's final layout |
| `make atpg-test` | the pattern generator's, fault simulator's and pattern simulation's own tests on small netlists (in `make ci`) |
| `make noise-margins` | the cells' input noise margins from the kit's transistor models, in `flow/noise_margin.tsv` |
| `make help` | the other targets |

The Spectrum Engine Release Notes, section 5, give each step of `make ci`
and `make signoff`. `build/` holds every product and is not committed.

## Tools

The project needs:

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  the document Tools in `tools/`, with their versions and the step each
  runs.
- OpenROAD (pictures, the congestion map, hand-off SPEF, the clock slew and
  register skew checks, the extraction that the last repair stage balances the clock on,
  and the electromigration and crosstalk checks), ngspice with the kit's
  models (the cells' noise margins),
  Verilator and Yosys (scan shift and pattern simulation; Yosys's SystemVerilog reader
  also lists the lockstep check's registers and clock gates), SBY with the
  yices and z3 solvers (the overlap buffer's proof, the per-unit gate
  proofs and the test logic's equivalence proof), g++ (the fault simulator), KLayout, Python 3 with pytest and
  python-sat (the pattern generator's solver), and the IHP SG13G2 kit under
  `$PDK_ROOT`.

## Layout of the repository

The folders are listed below.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, ECO stage, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state benches, model of the overlap buffer's macro with its order checks; the memory test bench and, in `memory_fault/`, the SRAM models with fault injection |
| `model/` | reference model, case generator, twiddle table generator |
| `tests/cases/` | generated bench cases; `atpg/` with the small netlists of the pattern generator's tests |
| `constraints/` | SDC by mode; `fast/` for the fast grade; `memory_test/` for the levels with the memory test |
| `flow/` | floorplan, power grid, placement, scan, clock and check scripts; `fast/` with the fast grade's settings, clock skew and register balance scripts; `lp/` with the low-power level's settings; `compact/` with the compact derivative's settings and floorplan; the lockstep check, the power breakdown and the proofs' scripts; `atpg/` with the pattern generator, fault simulator, pattern simulation and STIL writer |
| `tools/` | everything that names the implementation tools |
| `eco/` | release 1.1 patch of the RTL and bench and its design file, the release 1.3 patch of the RTL, and the release 1.7 patch that adds the memory test |
| `fast/` | design file of the fast grade |
| `lp/` | design file of the low-power level |
| `compact/` | design file of the compact derivative |
| `formal/` | proof tops, gate cell model, SBY files, the gate proofs' settings, and in `test_equiv/` the settings and bad input of the test logic's equivalence proof |
| `signoff/` | sign-off configurations of the releases and the grades, and locked limits |
| `runs/` | run table, run records, layout pictures |

## Open items

Release 1.7 is not signed off. The low-power level signs off with the
memory test (run r53), but one clock gate's clock input of its layout reads
0.1112 ns against the clock path limit of 0.110 ns on the sign-off's
extraction (run r54), a known miss that the sign-off command's electrical
check does not measure and the project's clock slew check fails on; the
compact derivative's new layout does not
close (its crosstalk stage leaves one net over its noise margin); at `--release` the sign-off counts only the
locked bench, which cannot start the memory test, so the two levels'
mutant bar is not met there; and the release run has not been made. Release 1.0, the ECO
layout and the fast grade keep no memory test, and their stuck-at test
coverage stays under 95% on the uncollapsed fault list (93.98 to 94.24%).
No delay-fault pattern is made, and the patterns are simulated in two
states only. Fill is left to chip assembly, so the kit's density rules fail
on the block alone. The flow's own IR analysis bounds the logic but not the
SRAMs. Release 1.0 and the ECO layout of release 1.1 miss the crosstalk hold
bound by 0.013 ns and have 7 quiet nets over their margins, open. Read per
square micron of cut instead of per cut, 305 to 415 single-cut clock vias a
level would be over their current limit. Among the known weaknesses, the
compact derivative's clock network still draws 0.22 mW more than the
low-power level's, and the locked bench fails a gate enable one cycle short
only at the end of the workload run. The Spectrum Engine Release Notes list
every open item (section 3) and every known weakness (section 4).
