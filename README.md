# Frequency-noise spectrum engine

The spectrum engine is a flat IHP SG13G2 block that takes two channels of
complex baseband from an acquisition front end, turns each sample into an
instantaneous frequency with a pipelined CORDIC and a modular first
difference, and accumulates the two auto-spectra and the cross-spectrum of
512-point segments at a 256-sample hop into 64-bit sums. It holds about
27,000 logic cells and eight SRAM macros on an L-shaped outline, runs its data
path on `clk_dsp` at 117.5 MHz and is loaded, started and read over a 32-bit
AHB-Lite port on the 50 MHz `clk_fabric`.

![Placed layout](runs/images/placed_small.png)

The design is **not signed off**. It is placed on its L outline with scan
chains and meets timing there. Clock trees, routing, GDS and the full
sign-off run are still open (see Status below).

## Targets and results

The table compares the specification's targets with the latest results. All
figures come from commit ad6c8bb (runs r03 and r04 in `runs/`, and the sign-off
command's bench, coverage and mutant checks on that commit).

| Target | Specification | Result | Run |
|---|---|---|---|
| `clk_dsp`, slow corner, 5% OCV, 250 ps setup uncertainty | 8.51 ns, WNS >= 0 | +1.021 ns after placement, ideal clocks | r04 |
| `clk_fabric`, 600 ps setup uncertainty | 20 ns | met after placement (AHB group +6.316 ns) | r04 |
| Hold at slow and fast corners | >= 0 | not measured yet (no clock tree) | - |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) | bench |
| Cells | about 32,000 | 27,208 logic cells (buffers and ties aside), 31,760 in all | r03 |
| Utilization over the L core | 54% at RTL freeze | 53.9% planned (outline 2,046.24 x 1,462.86 um) | r04 |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast | 1.399:1, notch 818.40 x 657.72 um | r04 |
| Modes | functional and scan shift (25 MHz) | both constrained; shift timing not run yet | - |
| Scan | full scan, clock gating throughout | 3,695 scan flip-flops on 8 chains, 51 clock gates | r04 |
| Bench | bit-exact sums | 9 runs pass, 98.8% lines, 98.2% branches, mutants 27/30 and 17/20 | bench |
| Static IR drop | within 2% per rail | not measured on a routed layout yet | - |
| Signal layers | Metal1 to Metal5, nothing on TopMetal2 | held by the floorplan check; routing not run yet | r04 |

## Status

Closed:

- Specification, interface specification and design review (`doc/`).
- Bit-exact reference model with its tests and the bench cases (`model/`, `tests/cases/`).
- RTL of every unit and memory wrapper at full size (`rtl/`), `CORDIC_ITERATIONS` = 16.
- Self-checking testbench with nine runs (`tb/`), passing the sign-off command's
  design, bench, coverage and mutant checks.
- Constraints for both modes (`constraints/`), synthesis, equivalence of the
  placed netlist against the RTL, the L floorplan, macro and pin placement,
  power grid, scan chains and global placement (`flow/`).
- Own checks: floorplan and scan targets, scan shift through every chain,
  four-state reset check.

Open:

- Clock tree synthesis, timing repair at both corners, routing, fill, GDS and
  the hand-off views.
- The full sign-off run in both modes at both corners, power and IR drop, DRC
  and LVS, and the pending list that it will give.
- RTL freeze and the final outline.
- The flat timing across a hierarchy does not apply: the block is one flat level.

Known weaknesses:

- The 20-bit saturation of the separation unit cannot be reached by any input
  (shown by a model test), so its RTL branch is never exercised.
- Every CORDIC phase has the parity of the angle table's sum, so every
  frequency sample is even and +32,767 never occurs.
- Three mutants survive in the general draw and three in the control draw:
  Gray-count bit 15 (needs 2^15 segments), lost resets of the overlap buffer's
  write count, of the dsp-side "request seen" flag and of the FFT stage
  shift, the window memory's read enable and the load condition of the held
  segment count. None changes a port in the bench's reach.
- The data-phase flag of the AHB slave has no reset, so the first fabric reset
  after power-up needs a cycle with `ahb_hready` high.
- The scan check covers shift only. There is no capture test and no ATPG.

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through global
placement, equivalence of the placed netlist with the RTL, the sign-off
command's early run on the placed DEF, the floorplan and scan check, the scan
shift simulation and the four-state reset check. Other targets are listed by
`make help`.

`build/` holds every product and is not committed.

## Tools

The project needs:

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  `SIGNOFF PASS` counts as signed off.
- The synthesis, place-and-route, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the step each runs.
- OpenROAD (pictures), Verilator and Yosys (scan shift simulation), KLayout,
  Python 3 with pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state benches |
| `model/` | reference model, case generator, twiddle table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, placement, scan, clock and check scripts |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, layout pictures |
