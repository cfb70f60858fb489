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

![Release 1.0, run R6: SRAM outlines, standard cells in grey, the clock trunk in red, top buffers in yellow, unit gates and their drivers in green, leaf gates and buffers in blue, balance and SRAM buffers in purple](runs/images/clock_tree_r6.png)

**Release 1.0 is commit c628521, built by run R6. The sign-off command's
release run ends with SIGNOFF PASS (30 checks passed, 4 not applicable); its recording run ends with
SIGNOFF PASS (29 passed, 5 not applicable). Four of the project's own targets are missed, so the
block is not signed off against every target:** core_clk insertion delay
(376.5 ps against 350 ps), skew (97.9 ps against 80 ps), clock-path slew
(135.6 ps against 100 ps) and the idle power ratio at SS (19.88% against
14%). They stand in `signoff/pending` with what limits them. The RTL is
frozen (commit 20244ec; block specification, section 14) and the outline is
fixed: core 219.240 x 156.600 um, die 223.560 x 160.920 um (35,975.3 um2),
1.4:1 at 53.00% starting utilization.

R6 ran `make signoff` from a clean clone of c628521 with an empty build
folder. Its layout is run R3's, reproduced stage by stage (the clock-tree
and ECO reports are equal to R5's), with the leakage recovery stage added:
3,688 SLVT logic cells took their RVT twins. The command refused to record
and apply the release bars in one run, so `make signoff`'s own sign-off run
stopped with SIGNOFF ERROR; the recording run and the release run were then
run by hand on R6's build (`make release` now holds the second). Every
project check ran in R6's `make signoff`.

## Targets

The figures come from run R6 (`runs/signoff.csv`, written by its recording
run, and the project checks of its `make signoff`) unless another run is
named. The block is one flat level, so its flat timing is the sign-off
timing itself and no separate flat-timing check exists.

| Target | Limit | Measured (R6) | Status |
|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +6.6 / +162.8 / +245.5 ps | met |
| Setup, shift, SS / TT / FF | >= 0 ps | +718.3 / +808.6 / +858.6 ps | met |
| Hold, both modes, SS / TT / FF | >= 0 ps | +6.3 / +7.7 / +3.5 ps | met |
| Hold at FF, func, paths from inputs and to outputs | >= +5 ps margin | +8.7 ps from inputs, +43.6 ps to outputs (extracted, one corner loaded) | met |
| core_clk insertion delay, SS | <= 350 ps | 376.5 ps (best routed 324.8 ps, T11, tree by regions) | open |
| core_clk skew, SS | <= 80 ps | 97.9 ps (best routed 69.4 ps, T11) | open |
| Clock-path slew, every corner and mode | <= 100 ps | 135.6 ps SS, 126.5 ps TT, 122.6 ps FF (90.3 ps in T11) | open |
| SLVT share of cells | <= 25% | 7.78% (taps and fill excluded) | met |
| Idle / solve standard-cell power, SS | <= 14% | 19.88% (TT 12.35%) | open |
| Streaming / solve standard-cell power, SS | <= 50% | 49.83% (TT 44.35%) | met |
| Flops behind clock gates | >= 90% | 96.04% | met |
| Static IR drop per rail | <= 3% | 1.80% (12.6 mV) | met |
| Starting utilization | 53% | 53.00% | met |
| Stream rate, both streams | 2 pixels a cycle | 2.00 (bench workload run) | met |
| Solve cycles, 1024x768, 8 lanes | < 128,000 | 118,204 by the cycle table, the RTL below it | met on RTL (block specification, section 8.1) |
| Placed cells | about 50,000 | 53,762 routed without taps and fill (47,282 synthesized) | NUM_LANES = 8 |

Sign-off command on R6 (recording run): lock, size, design, bench (16 items), coverage, mutants (100% of the draw killed, 95% of the control-logic draw), equiv, rtl, gatesim, structure, crossings, sdc, constrained, exceptions, placement, macros, grid, routing (no marker), power (79.85 mW on the workload), ir, drc (no marker on the windows that the command samples), lvs (the SRAMs are black boxes), corners, parasitics, slack, electrical, clocks, rebuilt (the committed LEF and models equal the built ones) and goals pass; the release run passes the same checks and record (23 of 23 figures within 2% of R5's record). The project's
checks on R6's final layout: starting utilization, four-state reset, SLVT
share, gated-flop share, scan shift through all 16 chains, the views check
(GDS fill, LEF pins, and the SS, TT and FF models within 2.0 ps of flat
timing), the streaming power ratio at SS and the formal check of mutant 98
pass; insertion delay, skew, clock slew and the idle power ratio fail.

### Open items and known weaknesses

- Insertion delay, skew and clock slew (R3's tree): the latest register,
  in u_pixel_path below its unit gate, two driver levels and a clone,
  arrives at 364.6 ps on the placement estimate without a pad, and the SRAM
  pins arrive 54 to 60 ps ahead of the mean register at a 40 ps advance.
  The tree by regions (lines of repeaters from the pin to every region tap
  and a copy of each unit gate in each region; run record *Clock tree by
  regions*) met all three on its routed layout (T11: 324.8 ps, 69.4 ps,
  90.3 ps) but is not in the release: through the ECO (run C1) it left
  setup at -19.5 ps, because its lines part at the root and little clock
  reconvergence pessimism is given back between u_solver and its lanes,
  and its 44 line repeaters and 16 taps raised idle power at TT from 1.53
  to 2.81 mW. Smaller repeaters, shared first stages and a common path for
  u_solver and its lanes are the next steps.
- Idle power at SS, 19.88% of solve after leakage recovery: the always-on
  clock tree (about 0.82 mW) and 310 ungated flops of u_control (0.33 mW)
  limit it. A patch that makes the reset and clear part of each load
  condition, so that synthesis gates those flops, is proved equal to the RTL
  and estimated to save 0.27 mW, but it is not applied because the RTL is
  frozen (run record *Power ratios at the targets' corner*). Three
  different fixes were not tried in this round: the patch and an LVT
  always-on tree are estimates only.
- Hold at FF is +3.5 ps inside the block after the leakage recovery (3.7 ps
  before it), less than the 4 to 6 ps that flat timing at the top usually
  takes from a block; the paths from inputs keep +8.7 ps and those to
  outputs +43.6 ps (R6, measured by an STA session outside the checks).
- The ECO stage repairs on global routes of the routed database (runs E2 to
  E6) and, when a pin is left without an access point, routes the nets
  around it again (run C1, one retry). A changed net is timed on a fresh
  global route, which on C1's layout was up to 20 ps optimistic.
- Mutant 98 (`pixel_valid` stuck at 1 in the load of `hold_last`) survives
  the bench. `make formal` proves it changes no output under the control's
  one-pass-at-a-time rule, which is assumed and not proved; as a free
  module it is not equivalent (run record *Mutant 98*).
- The SRAM macros have one typical Liberty view, so every timing figure that
  involves them is an estimate, and no GDS, so they stay empty cells in the
  stream and black boxes in LVS. The DRC figure covers the windows that the
  command samples, not the whole die. Power and IR figures rest on the SRAMs'
  Liberty power and the limit file's macro power.
- The Liberty models hold only the late clock to output, up to 170 ps more
  than the early figure, so a chip timer that reads only the models is
  optimistic for hold at the block's outputs (integration notes, section 4).

## Hand-off

`make handoff` builds the hand-off views from the final database into
`build/handoff/`: the GDS with fill, the LEF abstract, Liberty models at SS,
TT and FF for the functional mode (one session a corner, from an SDC
without a driving cell on the clock inputs), the netlist with and without
physical cells, the SPEF of each corner and the boundary SDC of each mode.
The LEF and the three models are committed in `views/` and held equal to
the built ones by the sign-off command's rebuilt check; `make check-views`
compares them with the block. The integration notes (`doc/integration.rst`)
give the outline, pins, clock latency, budgets, straps, keep-outs and power
that the chip floorplan needs.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the project's four-state reset simulation, the model's
self-test, and the flow through placement with its design, floorplan and
early sign-off checks. It takes about 10 minutes.

The flow stages are `make synth scan floorplan grid place cts groute route
eco recover final gds`. Each stage writes a checkpoint under `build/` and
runs again only when the content of its inputs changes. `make signoff`
builds every stage to GDS and the hand-off views, runs `signoff run` whole
with `--record` (both modes, every corner) and then the project's own
checks: starting utilization (`check-floorplan`), the four-state reset
simulation (`xcheck`), the proof of mutant 98 (`formal`), insertion delay,
skew and clock slew at every corner and mode (`check-clock-tree`), the
views (`check-views`) and `make targets` (SLVT share, gated-flop share, scan
shift through every chain, power ratios at SS with TT beside). It runs every
check past a failure and fails if any failed. `make release` applies the
release bars to the built layout. From a clean checkout on 8 threads the
flow, the views and the project checks took about 80 minutes in run R6, and
each sign-off run about 30 minutes. `STAGE=place` runs the target checks on the placed
database.

## Required tools

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS
  counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, with OpenROAD-flow-scripts'
  ASAP7 platform in `$FLOW_HOME` (default `/opt/orfs/flow`).
- Verilator 5 and Icarus Verilog 13; sby with yosys-smtbmc and yices for
  `make formal`.
- Python 3 with NumPy (reference model and case generator), GNU make.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, and the model of the 64x256 macro |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model |
| `tests/cases/` | test cases written by `tests/cases/generate.py` |
| `tests/xcheck/` | four-state reset simulation |
| `tests/formal/` | formal check of mutant 98 |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | flow scripts, one a stage, `handoff.mk` and `settings.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | committed LEF abstract and Liberty models (written by `make handoff`) |
| `doc/` | specification, interface, implementation and integration notes, design review |
| `runs/` | table of runs, their records, pictures and report excerpts |
