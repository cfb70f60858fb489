# Pertuis-NUC

Pertuis-NUC is the shutterless, scene-based non-uniformity correction block of
an automotive thermal-camera SoC. It serves the SoC's two 1024x768, 60 Hz
microbolometer sensors. Each frame is read from DRAM twice: a statistics pass
gathers column and row statistics of the corrected frame, a weighted 1-D
total-variation solver estimates the column and row stripes and blends them
into the offset tables, and a correction pass applies the offsets and the
per-pixel residuals at two pixels a cycle. The block is one flat level,
`pertuis_nuc`, hardened in ASAP7 at 1.0 GHz with ten SRAM macros, by a Yosys
and OpenROAD Tcl flow driven by make.

![Routed layout, run R3](runs/images/final_r3.png)

**Status: SIGNOFF PASS from the sign-off command; two of the project's own
targets open.** The RTL is frozen (commit 20244ec; block specification,
section 14) and the outline is fixed: core 219.240 x 156.600 um, die
223.560 x 160.920 um (35,975.3 um2), 1.4:1 at 53.00% starting utilization.
Run R5, `make signoff` on the flow of this branch (commit 9231865, with the
pending list of affd55a), takes the block to a routed, filled and streamed
layout and ends with SIGNOFF PASS: every check of the command passes in
both modes at every corner. Its layout is run R3's, which it reproduces
figure for figure (R3 ran the same flow before the outline was fixed; its
sign-off failed only on four stale pending rows). Two of the project's own
checks fail: core_clk insertion delay (376.5 ps against 350 ps) and skew
(97.9 ps against 80 ps). Both stand in `signoff/pending` with their figures.

## Targets

The figures come from the runs in the run table (`runs/index.rst`), which
name the commit of their inputs, and from `runs/signoff.csv`, which the
sign-off run of R3 wrote. The block is one flat level, so its flat timing is
the sign-off timing itself: no separate flat-timing check exists.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, func and shift, both clocks, SS, TT, FF | >= 0 ps | +5.1 ps (func, SS, extracted); shift SS +718.3 ps | R3, R5 | met |
| Hold, both modes, SS, TT and FF | >= 0 ps | +6.3 ps SS, +7.7 ps TT, +3.7 ps FF | R3, R5 | met |
| core_clk insertion delay | <= 350 ps | 376.5 ps routed (best 364.3 ps, F1) | R3, R5 | open |
| core_clk skew | <= 80 ps | 97.9 ps routed (74.2 ps in F1) | R3, R5 | open |
| SLVT share of cells | <= 25% | 14.64% (taps and fill excluded) | R3, R5 | met |
| Idle / solve standard-cell power | <= 14% | 12.64% (TT, final netlist, extracted) | R3, R5 | met |
| Streaming / solve standard-cell power | <= 50% | 44.22% (same run) | R3, R5 | met |
| Flops behind clock gates | >= 90% | 96.04% | R3, R5 | met |
| Static IR drop per rail | <= 3% | 1.80% (12.6 mV) | R3, R5 | met |
| Starting utilization | 53% | 53.00% | R3, R5 | met |
| Stream rate, both streams | 2 pixels a cycle | 2.00 (bench workload run) | R3 sign-off | met |
| Solve cycles, 1024x768, 8 lanes | < 128,000 | 118,204 by the cycle table, the RTL below it | block specification, section 8.1 | met on RTL |
| Placed cells | about 50,000 | 53,762 routed without taps and fill (47,282 synthesized) | R3, R5 | NUM_LANES = 8 |

Sign-off run on R5 (`make signoff`, SIGNOFF PASS; R3's run passed the same
checks and failed only on four stale pending rows):
lock, size, design, bench (12 runs), coverage (99.6% of lines, 99.0% of
branches), mutants (30 of 30, and 19 of 20 in control logic), equiv, rtl
(every output, register and SRAM input proved equal, 86 multiplier points
on 64 random runs), gatesim (every run on the synthesized and final
netlists), structure, crossings, sdc, constrained, exceptions, placement,
macros, grid, routing (no marker), power (79.93 mW on the workload), ir,
drc (258 rules, no marker on the windows the command samples), lvs (metal
and vias traced to the cells' pins; the SRAMs are black boxes), corners,
parasitics, slack, electrical, clocks and goals pass. The project's checks
on the final layout: starting utilization, four-state reset, SLVT share,
gated-flop share, the scan shift through all 16 chains and both power
ratios pass; insertion delay and skew fail.

### Open items and known weaknesses

- Insertion delay, 376.5 ps (best 364.3 ps in run F1, with buffer pads):
  without any pad the latest register of the tree, in u_pixel_path below
  its unit gate, two driver levels and a clone, already arrives at 364.6 ps
  on the placement estimate (experiment C8), and the pads add to that. Four
  trees have been tried (stock builder, planned LVT and SLVT trees, bounded
  driver spans). More driver levels, or a unit gate of its own for the
  output buffer of u_pixel_path (an RTL change, for this report), are the
  levers left.
- Skew, 97.9 ps: the SRAM clock pins arrive 54 to 60 ps ahead of the mean
  register at an advance of 40 ps, and padded branches overshoot the
  target. Run R4 cut the advance to 10 ps, but its ECO stopped (next item)
  before the layout could be measured, so the flow stands at 40 ps.
- The ECO stage's setup repair can stop the session with RSZ-0074 when a
  net's global route from the route stage does not reach all its pins (run
  R4, net8698; six variants of the stage met it). A run that meets it has
  no ECO. R3 did not meet it.
- One mutant survives the default draw: `u_pixel_path.pixel_valid` stuck at
  1 in the load of `hold_last` (19 of 20 in control logic). By reading the
  RTL it changes no output, because the tag it loads changes only with a
  valid beat and is read only after one; the tool's proof did not decide
  it. The other survivor of R3's draw (a constant of the stored table mean's
  saturation) is now caught by the smallest run (commit 8047372; seen on
  the command's own mutated netlist, and caught in R5's draw).
- The SRAM macros have one typical Liberty view, so every timing figure that
  involves them is an estimate, and no GDS, so they stay empty cells in the
  stream and black boxes in LVS.
- The DRC figure covers the windows that the command samples, not the whole
  die.
- Power-ratio and IR figures rest on the SRAMs' Liberty power and the
  limit file's macro power, not on a model of the macros.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the project's four-state reset simulation, the model's
self-test, and the flow through placement with its design, floorplan and
early sign-off checks. It takes about 10 minutes.

The flow stages are `make synth scan floorplan grid place cts groute route
eco final gds`. Each stage writes a checkpoint under `build/` and runs again
only when the content of its inputs changes. `make signoff` builds every
stage to GDS, runs `signoff run` whole (both modes, every corner) and then
the project's own checks: starting utilization (`check-floorplan`), the
four-state reset simulation (`xcheck`), insertion delay and skew
(`check-clock-tree`), and `make targets` (SLVT share, gated-flop share,
scan shift through every chain, power ratios). It runs every check past a
failure and fails if any failed; from a clean checkout on 8 threads its
stages and checks take about 85 minutes by the times of run R3. `STAGE=place` runs the target checks on the placed
database.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, with OpenROAD-flow-scripts'
  ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).
- Verilator 5 and Icarus Verilog 13.
- Python 3 with NumPy (reference model and case generator), GNU make.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, and the model of the 64x256 macro |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model |
| `tests/cases/` | test cases written by `tests/cases/generate.py` |
| `tests/xcheck/` | four-state reset simulation |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | flow scripts, one a stage, and `settings.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, implementation and integration notes, design review |
| `runs/` | table of runs and their records |
