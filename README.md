# Frequency-noise spectrum engine

The spectrum engine is a flat IHP SG13G2 block that takes two channels of
complex baseband from an acquisition front end, turns each sample into an
instantaneous frequency with a pipelined CORDIC and a modular first
difference, and accumulates the two auto-spectra and the cross-spectrum of
512-point segments at a 256-sample hop into 64-bit sums. It holds about
27,000 logic cells and eight SRAM macros on an L-shaped outline, runs its data
path on `clk_dsp` at 117.5 MHz and is loaded, started and read over a 32-bit
AHB-Lite port on the 50 MHz `clk_fabric`.

![Final layout](runs/images/final_small.png)

The block is **signed off**: `make signoff` from a clean checkout of commit
0516bde rebuilt it from RTL to GDS and the sign-off command ended with
`SIGNOFF PASS`, and every check of the project's own passed (run r05 in
`runs/`). Clean rebuilds of commits 2695c3c and e8a37cc passed again, 30 checks
with the comparison against the recorded figures. The RTL and the outline are
frozen at that state (RTL at commit de61968). The sign-off command's release
bars (`--release`) pass as well.

## Targets and results

The table compares the specification's targets with the results of run r05,
made from commit 0516bde. Timing figures are the sign-off command's, on its own
extraction with maximum RC at the slow corner and minimum RC at the fast one.

| Target | Specification | Result (r05) |
|---|---|---|
| `clk_dsp` 8.51 ns, slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | setup slack >= 0 | +1.028 ns (func), +6.577 ns (shift) |
| `clk_fabric` 20 ns, 600 ps setup uncertainty | setup slack >= 0 | included in the figures above |
| Hold at slow and fast, 50 ps uncertainty | hold slack >= 0 | +0.079 ns worst (shift, fast), +0.123 ns (func, fast) |
| Modes | functional and scan shift at 25 MHz | both timed at three corners |
| Stream ports | 3.4 ns input and output delay | met (in the slack above) |
| AHB-Lite ports, `irq` | 10 ns, 9 ns | met (in the slack above) |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) |
| Cells | about 32,000 | 27,208 logic cells after synthesis (r03); 41,204 placed cells without fill, clock trees, tie cells and repair buffers included |
| Utilization at RTL freeze | 54% over the L core | 53.9% |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast | 2,046.24 x 1,462.86 um (2.993 mm2), notch 818.40 x 657.72 um |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pin access |
| Power grid | Metal5 and TopMetal1, TopMetal2 free | as specified, no TopMetal2 shape in the GDS |
| Static IR drop | within 2% per rail | 0.03% VDD and VSS at 41.9 mW workload power |
| Scan and clock gating | full scan, gates throughout | 3,695 scan flip-flops on 8 chains, 51 clock gates |
| Bench | bit-exact sums | 9 runs pass, 98.8% lines, 98.2% branches, mutants 90% and 85% |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean |

## Status

Closed:

- Specification, interface specification, design review and integration notes (`doc/`).
- Bit-exact reference model with its tests and the bench cases (`model/`, `tests/cases/`).
- RTL of every unit and memory wrapper at full size (`rtl/`), `CORDIC_ITERATIONS` = 16, frozen.
- Self-checking testbench with nine runs (`tb/`).
- Constraints for both modes (`constraints/`), synthesis, the L floorplan,
  macro and pin placement, power grid, scan chains, placement, clock trees,
  routing, ECO, fill and GDS (`flow/`), and the hand-off views (`make views`).
- Full sign-off, `SIGNOFF PASS` (r05), with the project's own checks: floorplan
  and scan targets, no TopMetal2, clock-tree slew, scan shift through every
  chain of the final netlist, four-state reset check on the RTL and the final
  netlist.
- Flat timing across a hierarchy does not apply: the block is one flat level.

Open and not checked:

- The density rules of the kit's DRC fail, because the block carries no
  metal or Activ fill and TopMetal2 belongs to the chip; fill is left to chip
  assembly. The kit's extra DRC rules, which the sign-off configuration leaves
  out at this size, were run once apart (r05) and found nothing.
- The layout stages, the sign-off timing and the hand-off views read the
  cells from the flow platform's Liberty (revision 0.1.3). Synthesis reads
  the kit's newer copy (0.1.4), which gives about 0.12 ns less setup slack at
  the slow corner. The block was not timed with the newer copy after layout.
- The flow's own IR analysis reads twenty times more drop than the sign-off
  command at 2.6 times the power; both are within 2%, and the cause was not
  found.
- The scan check covers shift only. There is no capture test and no ATPG.

Known weaknesses:

- The 20-bit saturation of the separation unit cannot be reached by any input
  (shown by a model test), so its RTL branch is never exercised.
- Every CORDIC phase has the parity of the angle table's sum, so every
  frequency sample is even and +32,767 never occurs.
- Three mutants survive in the general draw and three in the control draw:
  Gray-count bit 15 (needs 2^15 segments), lost resets of the overlap buffer's
  write count, of the dsp-side "request seen" flag and of the FFT stage
  shift, the window memory's read enable and the load condition of the held
  segment count. None changes a port within the bench's reach.
- The data-phase flag of the AHB slave has no reset, so the first fabric reset
  after power-up needs a cycle with `ahb_hready` high.
- 220 of 12,965 compare points of the sign-off's check against the RTL rest
  on random simulation, not on a proof.

## Build and test

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench`,
`coverage` and `mutants` checks, synthesis and the flow through global
placement, equivalence of the placed netlist with the RTL, the sign-off
command's early run on the placed DEF, the floorplan and scan check, the scan
shift simulation and the four-state reset check, in about 3 minutes.

`make signoff` rebuilds the block from RTL to GDS, runs the whole sign-off
command and then the project's own checks of the final layout. `make views`
writes the hand-off views (LEF, Liberty per corner, netlist, SPEF, GDS, SDC)
into `build/views/`. Other targets are listed by `make help`.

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
