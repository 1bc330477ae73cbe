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

*Compact derivative, release 1.4 (run r41, rebuilt to the same DEF by r42).*

## Release

This is release 1.4. It adds the compact derivative
`spectrum_engine_compact`, the release 1.3 function at 8.51 ns on a
rectangle of 1.911 mm2 sized by 70% utilization, with the sample stream on
the north edge and the host bus on the west edge (Spectrum Engine
Specification, section 15). It draws 38.32 mW on the workload against the
38.6 mW goal.

Release 1.4 is **signed off**. `make signoff` from a clean checkout of
commit 45e5a8e rebuilt release 1.0, the ECO layout of release 1.1, the fast
grade, the low-power level and the compact derivative, and each gave
`SIGNOFF PASS` with every check of the project's own passed (run r42 in
`runs/`); the compact derivative also passed the release bars, and its
views were read back. The earlier releases, their runs and commits, and what each
release changed are given in the Spectrum Engine Release Notes (with the
other documents in `doc/`), section 1.

## Targets and results

The table compares the specification's targets with the release run of
each implementation; each column heading names the run and its commit. Run
r42 also signed off the unchanged layouts of the four earlier
implementations.
Timing figures are the sign-off command's, on its own extraction with
maximum RC at the slow corner and minimum RC at the fast one.

| Target | Specification | Release 1.0 (r17, 7b9fd78) | Release 1.1 (r19, de1ffcf) | Fast grade, release 1.2.1 (r31, bd20b47) | Low-power level, release 1.3 (r38, 0e6299d) | Compact derivative, release 1.4 (r42, 45e5a8e) |
|---|---|---|---|---|---|---|
| `clk_dsp` at slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | 8.51 ns; fast grade 7.50 ns; setup slack >= 0 | +0.928 ns (func), +6.614 ns (shift) | +0.928 ns (func), +6.616 ns (shift) | +0.307 ns (func), +6.024 ns (shift) at 7.50 ns | +0.515 ns (func), +6.856 ns (shift) | +0.442 ns (func), +6.872 ns (shift) |
| `clk_fabric` 20 ns, 600 ps setup uncertainty | setup slack >= 0 | included in the figures above | included in the figures above | included in the figures above | included in the figures above | included in the figures above |
| Hold at slow and fast, 50 ps uncertainty | hold slack >= 0 | +0.099 ns worst (shift, fast), +0.118 ns (func, fast) | +0.100 ns worst (shift, fast), +0.118 ns (func, fast) | +0.098 ns worst (shift and func, fast) | +0.071 ns worst (shift, fast), +0.107 ns (func, fast) | +0.086 ns worst (shift, fast), +0.098 ns (func, fast) |
| Modes | functional and scan shift at 25 MHz | both timed at three corners | both timed at three corners | both timed at three corners | both timed at three corners | both timed at three corners |
| Stream ports | 3.4 ns input and output delay | met (in the slack above) | met (in the slack above) | met; `advance` +0.883 ns | met; `advance` +1.025 ns | met; `advance` +1.045 ns |
| AHB-Lite ports, `irq` | 10 ns, 9 ns | met (in the slack above) | met (in the slack above) | met; AHB +6.488 ns | met; AHB +5.361 ns | met; AHB +6.266 ns |
| Clock-path slew | 0.11 ns (specification, section 6.1) | 0.089 ns worst tree pin, slow corner (own check) | 0.089 ns (own check) | 0.090 ns (own check) | 0.096 ns (own check) | 0.092 ns (own check) |
| Clock skew | 150 ps between a tree's registers (section 6.1); SRAM read groups 0.40, 0.40, 0.30 ns early in the fast grade (section 13.2) | 0.130 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check, r31) | 0.130 ns, 0.029 ns (own check, r31) | 0.120 ns `clk_dsp`, 0.036 ns `clk_fabric` (own check; r25: 0.238 ns); read clocks 0.395, 0.455, 0.367, 0.361 ns ahead of their capture registers at the clock stage | 0.120 ns `clk_dsp`, 0.029 ns `clk_fabric` (own check) | 0.118 ns `clk_dsp`, 0.032 ns `clk_fabric` (own check) |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) | 3,113 | 3,116 at 7.50 ns (10.0 MS/s a channel at 3,400 cycles) | 3,113 | 3,113 |
| Cells | about 32,000 | 32,565 after synthesis (`synth_cells`), 42,158 placed with scan, clock trees and repair | 32,558 after resynthesis; the ECO adds 19 cells to the release 1.0 layout and removes 7 (42,170 placed) | 32,729 after synthesis at 7.50 ns, 42,510 placed, 598,075 um2 | 32,663 after synthesis, 42,443 placed, 599,639 um2 | 32,663 after synthesis, 42,466 placed, 608,169 um2 |
| Phase resolution | follows `CORDIC_ITERATIONS` (12 to 16) | 14 iterations, worst error 1.84 LSB at full scale by the specification's bound (1.79 measured over every input, r06) | unchanged | unchanged | unchanged | unchanged |
| Utilization | 54% over the L core at RTL freeze; 70% for the compact derivative | 55.9% placed (target 54 +- 3) | placement of release 1.0; +0.01 point in the final layout | 55.86% placed | 56.02% placed | 71.92% placed over the rectangle (its target 70 +- 3), 74.97% final |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast; at most 2,993,363 um2; the compact derivative a rectangle of at most 1,920,000 um2 from 70% utilization | 2,046.24 x 1,462.86 um (2,993,363 um2), notch 818.40 x 657.72 um | unchanged (frozen) | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal | unchanged; ports, pins and outline equal to release 1.1's (`frozen`), LEF outline and pins equal | rectangle 1,636.32 x 1,168.02 um (1,911,254 um2, at most 1,920,000), stream pins north, host bus west; LEF outline and pin edges as planned |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pin access | as release 1.0 | as release 1.0; 1.82 m of wire | as release 1.0; 1.85 m of wire | as release 1.0; 1.76 m of wire |
| Power grid | Metal5 and TopMetal1, TopMetal2 free | as specified, no TopMetal2 shape in the GDS | as release 1.0 | as release 1.0 | as release 1.0 | as release 1.0 |
| Static IR drop | within 2% per rail | 0.032% (0.38 mV) at 42.9 mW workload power with the chip's TopMetal2 straps 150 um apart; 0.061% (0.73 mV) at 300 um | 0.032% (0.381 mV VDD, 0.380 mV VSS) at 42.9 mW, straps 150 um apart | 0.033% (0.394 mV) at 49.4 mW workload power at 133.3 MHz, straps 150 um apart | 0.028% (0.334 mV) at 37.4 mW, straps 150 um apart | 0.029% (0.353 mV VDD, 0.299 mV VSS) at 38.3 mW, straps 150 um apart |
| Scan and clock gating | full scan, gates throughout | 3,739 scan flip-flops on 8 chains, 47 clock gates | 3,741 scan flip-flops, chain 7 of 244; 47 clock gates | 3,741 scan flip-flops on 8 chains, chain 7 of 244 | 3,763 scan flip-flops on 8 chains, chain 7 of 244; 79 clock gates (20 new in the RTL, 11 copies in layout) | 3,763 scan flip-flops on 8 chains, chain 7 of 244; 79 clock gates (12 copies in layout) |
| Bench | bit-exact sums | 11 runs pass; in r31 with the release 1.2.1 bench 99.2% lines, 98.6% branches, mutants 90% and 90% | 12 runs pass, 3 of them with the `clk_dsp` reset after the fabric reset; in r31 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs at `+period_ns=7.5` pass; 99.5% lines, 99.1% branches, mutants 93% and 90% | the 12 release 1.1 runs pass on its RTL and netlists; 99.6% lines, 99.1% branches, mutants 93% and 85% | the 12 release 1.1 runs pass on its RTL and netlists; 99.6% lines, 99.1% branches, mutants 93% and 85% |
| Size of the ECO | bounds set before the run (specification, section 12.2) | - | 19 cells added (at most 25), 7 removed (10), 1 resized (5), 0 moved (0), 61 nets rerouted (80) | - (a new layout) | - (a new layout) | - (a new layout) |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Workload power | at most 38.6 mW for the low-power level and the compact derivative (their limits), typical corner, workload run | 42.94 mW (r17) | 42.94 mW (r19) | 49.43 mW at 133.3 MHz | 37.40 mW: clock network 4.16, registers 7.43, other logic 6.52, SRAMs 19.29 mW | 38.32 mW: clock network 4.85, registers 7.39, other logic 6.79, SRAMs 19.31 mW |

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
level, the gate copy check's tests, and the bench, the early run and the
floorplan and scan check of the compact derivative's placement. It takes
about 15 minutes. The other commands are listed below.

| Command | Result |
|---|---|
| `make signoff` | release 1.0, the ECO layout of release 1.1, the fast grade, the low-power level and the compact derivative built to GDS and each signed off with its configuration in `signoff/` and the project's own checks |
| `make views` | hand-off views (LEF, Liberty and SPEF per corner, netlist, GDS, SDC per mode and corner) of release 1.1 in `build/views/` and of the fast grade in `build/views_fast/` |
| `make fast-views`, `make lp-views`, `make compact-views` | the views of the fast grade only, or of the low-power level in `build/views_lp/`, or of the compact derivative in `build/views_compact/` |
| `make views-readback`, `make fast-views-readback`, `make lp-views-readback`, `make compact-views-readback` | the views read back in fresh sessions |
| `make fast-lef-compare`, `make lp-lef-compare` | a level's LEF compared with release 1.1's |
| `make compact-lef-check` | the compact derivative's LEF against its planned outline and pin edges |
| `make lp-equiv`, `make compact-equiv` | a level's final netlist, its gate copies checked and merged, against its RTL |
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
- OpenROAD (pictures, the congestion map, hand-off SPEF, the register skew
  check, and the extraction that the last repair stage balances the clock
  on),
  Verilator and Yosys (scan shift simulation; Yosys's SystemVerilog reader
  also lists the lockstep check's registers and clock gates), SBY with the
  yices and z3 solvers (the overlap buffer's proof and the per-unit gate
  proofs), KLayout, Python 3 with pytest, and the IHP SG13G2 kit under
  `$PDK_ROOT`.

## Layout of the repository

The folders are listed below.

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, ECO stage, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state benches, model of the overlap buffer's macro with its order checks |
| `model/` | reference model, case generator, twiddle table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode; `fast/` for the fast grade |
| `flow/` | floorplan, power grid, placement, scan, clock and check scripts; `fast/` with the fast grade's settings, clock skew and register balance scripts; `lp/` with the low-power level's settings; `compact/` with the compact derivative's settings and floorplan; the lockstep check, the power breakdown and the proofs' scripts |
| `tools/` | everything that names the implementation tools |
| `eco/` | release 1.1 patch of the RTL and bench and its design file, and the release 1.3 patch of the RTL |
| `fast/` | design file of the fast grade |
| `lp/` | design file of the low-power level |
| `compact/` | design file of the compact derivative |
| `formal/` | proof tops, gate cell model, SBY files and the gate proofs' settings |
| `signoff/` | sign-off configurations of the releases and the grades, and locked limits |
| `runs/` | run table, run records, layout pictures |

## Open items

Fill is left to chip assembly, so the kit's density rules fail on the
block alone. The scan check covers shift only, with no capture test and no
ATPG. The flow's own IR analysis bounds the logic but not the SRAMs. Among
the known weaknesses, the compact derivative's clock network draws 0.69 mW
more than the low-power level's, above the plan's estimate, and the locked
bench fails a gate enable one cycle short only at the end of the workload
run. The Spectrum Engine Release Notes list every open item (section 3)
and every known weakness (section 4).
