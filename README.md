# Frequency-noise spectrum engine

The spectrum engine is a flat IHP SG13G2 block that takes two channels of
complex baseband from an acquisition front end, turns each sample into an
instantaneous frequency with a pipelined CORDIC and a modular first
difference, and accumulates the two auto-spectra and the cross-spectrum of
512-point segments at a 256-sample hop into 64-bit sums. It holds about
32,600 cells and eight SRAM macros on an L-shaped outline, runs its data path
on `clk_dsp` at 117.5 MHz and is loaded, started and read over a 32-bit
AHB-Lite port on the 50 MHz `clk_fabric`.

![Final layout](runs/images/final_small.png)

This is release 1.0. It is **signed off**: `make signoff` from a clean
checkout of commit 7b9fd78, whose design, constraints and layout scripts
this commit holds unchanged, rebuilt the block from RTL to GDS, the
sign-off command ended with `SIGNOFF PASS` (30 checks, the comparison with
the recorded figures included), and every check of the project's own passed
(run r17 in `runs/`). The sign-off command's release bars (`--release`) passed on that
build. The RTL is frozen at commit 62386e3 and the outline at
2,046.24 x 1,462.86 um.

## Targets and results

The table compares the specification's targets with the results of run r17,
made from commit 7b9fd78. Timing figures are the sign-off command's, on its
own extraction with maximum RC at the slow corner and minimum RC at the fast
one.

| Target | Specification | Result (r17) |
|---|---|---|
| `clk_dsp` 8.51 ns, slow 1.08 V 125 C, 5% OCV, 250 ps setup uncertainty | setup slack >= 0 | +0.928 ns (func), +6.614 ns (shift) |
| `clk_fabric` 20 ns, 600 ps setup uncertainty | setup slack >= 0 | included in the figures above |
| Hold at slow and fast, 50 ps uncertainty | hold slack >= 0 | +0.099 ns worst (shift, fast), +0.118 ns (func, fast) |
| Modes | functional and scan shift at 25 MHz | both timed at three corners |
| Stream ports | 3.4 ns input and output delay | met (in the slack above) |
| AHB-Lite ports, `irq` | 10 ns, 9 ns | met (in the slack above) |
| Clock-path slew | 0.11 ns (specification, section 6.1) | 0.089 ns worst tree pin, slow corner (own check) |
| Throughput | <= 3,400 cycles a segment | 3,113 (`bench_segment_cycles`) |
| Cells | about 32,000 | 32,565 after synthesis (`synth_cells`), 42,158 placed with scan, clock trees and repair |
| Phase resolution | follows `CORDIC_ITERATIONS` (12 to 16) | 14 iterations, worst error 1.84 LSB at full scale by the specification's bound (1.79 measured over every input, r06) |
| Utilization | 54% over the L core at RTL freeze | 55.9% placed (target 54 +- 3) |
| Outline | 1.4:1 box, notch 40% x 45% at the northeast; at most 2,993,363 um2 | 2,046.24 x 1,462.86 um (2,993,363 um2), notch 818.40 x 657.72 um |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 routed, Metal1 for pin access |
| Power grid | Metal5 and TopMetal1, TopMetal2 free | as specified, no TopMetal2 shape in the GDS |
| Static IR drop | within 2% per rail | 0.032% (0.38 mV) at 42.9 mW workload power with the chip's TopMetal2 straps 150 um apart; 0.061% (0.73 mV) at 300 um |
| Scan and clock gating | full scan, gates throughout | 3,739 scan flip-flops on 8 chains, 47 clock gates |
| Bench | bit-exact sums | 11 runs pass, 99.2% lines, 98.6% branches, mutants 93% and 90% |
| DRC and LVS | kit decks, no waiver | 0 markers, LVS clean |

## Status

Closed:

- Specification, interface specification, design review and integration
  notes (`doc/`).
- Bit-exact reference model with its tests and the bench cases (`model/`,
  `tests/cases/`). The CORDIC carries six guard bits on x and y and seven on
  z, derived from an error analysis in the specification (section 3.2), and
  `CORDIC_ITERATIONS` = 14, the count nearest the 32,000-cell estimate by
  `synth_cells` (runs r06 to r08).
- RTL of every unit and memory wrapper at full size (`rtl/`).
- Self-checking testbench with eleven runs (`tb/`), traced to the tests that
  the requirements name (specification, section 11), and a run of 32,769
  segments outside the sign-off list (r13).
- Constraints for both modes with a clock-path slew limit (`constraints/`),
  synthesis, the L floorplan, macro and pin placement, power grid, scan
  chains, placement, clock trees, routing, ECO, fill and GDS (`flow/`). Every
  step reads one cell library revision, the flow platform's 0.1.3, which the
  sign-off command times with (r09).
- Full sign-off, `SIGNOFF PASS` (r17), with the project's own checks:
  floorplan and scan targets, no TopMetal2, clock-tree slew against the
  clock-path limit at each corner and mode, scan shift through every chain of
  the final netlist, four-state reset check on the RTL and the final netlist.
- Hand-off views (`make views`): LEF, a Liberty view and a SPEF for each
  corner, the netlist, self-contained constraints for each mode and corner,
  and the GDS, read back in fresh sessions (r14, repeated on the release
  build in r17).
- The IR drop with the chip's TopMetal2 straps 150 and 300 um apart (r12,
  r17), and the cause of the gap between the flow's own IR analysis and the
  sign-off's (r12).
- Flat timing across a hierarchy does not apply: the block is one flat level.

Open and not checked:

- The density rules of the kit's DRC fail, because the block carries no
  metal or Activ fill and TopMetal2 belongs to the chip. Fill is left to chip
  assembly; the integration notes give the rules and the block's density
  (r15, r17). The kit's extra DRC rules, which the sign-off configuration
  leaves out at this size, were run once apart on the release GDS (r17).
- The scan check covers shift only. There is no capture test and no ATPG.
- The flow's own IR analysis runs at the tool's default activity and reads
  about 15 times the sign-off's drop. It bounds the logic, not the SRAMs
  (r12).

Known weaknesses:

- Four mutants survive the sign-off draw of r17. Gray-count bit 15 of the
  segment count crossing needs 2^15 segments; the `long_count` run, outside
  the sign-off list, catches it (r13). The other three cannot be told from the
  design at the ports within the Spectrum Engine Interface: the window
  memory's read enable held on only drives written words onto an
  output that nothing reads before the next read; the held segment count
  loaded every cycle differs only 40 ns after a start is taken, while the
  `clk_dsp` side takes it within 34 ns; the dsp-side "request seen" flag
  without reset takes 1 at the first clock edge of any reset. The reasons
  are in the specification, section 11.
- The model's phase error tests do not pin the x and y guard width: five
  guard bits would still pass them. Only the bit-exact bench cases do.
- The 20-bit saturation of the separation unit cannot be reached by any input
  (shown by a model test), so its RTL branch is never exercised.
- The data-phase flag of the AHB slave has no reset, so the first fabric reset
  after power-up needs a cycle with `ahb_hready` high, and `rst_dsp_n` must
  be asserted no later than `rst_fabric_n` is released at power-up
  (interface, section 8.1).
- 219 of 13,097 compare points of the sign-off's check against the RTL rest
  on random simulation, not on a proof.
- Three bench entries start from a random two-state state
  (`+verilator+rand+reset+2`). The simulator keeps the last such option, so
  in those entries the sign-off command's all-ones start of its gate-level
  and mutant runs is replaced as well.
- The simulator lost updates to local counters inside the bench's class
  tasks in one place, a count used only in a printed note, which is now
  kept outside the task.
- The floorplan and scan check traces the chains in the placed DEF only; it
  does not follow the hold buffers that the final DEF adds into the chains.
  The scan shift simulation covers the final netlist.
- The sign-off's maximum and minimum RC scale only the capacitance of the
  nominal rules (by 1.12 and 0.88), so no corner with high wire resistance is
  timed. The hand-off SPEFs are extracted the same way.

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
writes the hand-off views (LEF, Liberty and SPEF per corner, netlist, GDS, SDC
per mode and corner) into `build/views/`, and `make views-readback` reads
them back in fresh sessions. Other targets are listed by `make help`.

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
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, scan shift and four-state benches |
| `model/` | reference model, case generator, twiddle table generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, placement, scan, clock and check scripts |
| `tools/` | everything that names the implementation tools |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, layout pictures |
