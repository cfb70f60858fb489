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

![Release 1.2, run R8: SRAM outlines, standard cells in grey, the clock trunk in red, root and branch buffers in yellow, unit gates, their copies and drivers in green, leaf gates and buffers in blue, balance and SRAM buffers in purple](runs/images/clock_tree_r8.png)

**Release 1.2 is commit e83767b, built by run R8 from a clean clone with an
empty build folder. Its `make signoff` ends with every check passed: the
sign-off command's recording run says SIGNOFF PASS (29 checks passed, 5 not
applicable), and every project check passes, the idle power ratio at SS
among them (12.58% against 14%). Its release run (`make release`) says
SIGNOFF PASS (30 checks passed, 4 not applicable; the record check finds
23 of 23 figures within their tolerance of R8's record).** One item stands
in `signoff/pending`: a second build from an empty folder (run R9, `make
signoff` in one command) does not reproduce the committed views, because
the flow is not repeatable from the clock-tree stage on. The RTL is frozen
(commit 20244ec; block specification, section 14) and has not changed; the
outline is fixed: core 219.240 x 156.600 um, die 223.560 x 160.920 um
(35,975.3 um2), 1.4:1 at 53.00% starting utilization.

R8 ran `make gds handoff` from a clean clone of commit 4a71b21 with an empty
build folder, on 8 threads; its views were then committed (e83767b), and
`make signoff` and `make release` ran on the same build at e83767b, and
`make boundary-report` at 44f24ad. No stage ran again there, since the
later commits change no stage's input. Two changes since
release 1.1 took the idle ratio from 15.46% to 12.58%: the leakage recovery
now checks the cells beside each swap, so that the registers keep their RVT
twins (8,484 of 8,935), and the leaf gates whose registers arrive early take
the LVT ICGx5 in place of pads (498 of 531). The run record *Runs Q7 to R8*
gives the causes, the trials and the figures.

Run R9 then ran `make signoff` from a clean clone of cc12f29 (R8's flow and
views) with an empty build folder. Its netlist, placement and clock tree
before repair equal R8's, but the tree stage's last mirroring step came out
0.3 um of wire length apart, and the layouts differ from there. R9's sign-off run passes every check
but `rebuilt` (SIGNOFF FAIL: 28 passed, failed: rebuilt), whose three
Liberty models differ from the committed ones (R8's); every project check
passes on R9's layout too (insertion 334.9 ps, skew 57.8 ps, idle/solve at
SS 12.61%, setup +4.2 ps at SS, hold +5.4 ps at FF), and `make signoff`
exits with an error on the rebuilt check alone (run record *Runs Q7 to R8*,
section 7).

## Targets

The figures come from run R8 (`runs/signoff.csv`, written by its recording
run, and the project checks of its `make signoff`) unless another run is
named. The block is one flat level, so its flat timing is the sign-off
timing itself and no separate flat-timing check exists.

| Target | Limit | Measured (R8) | Status |
|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +6.0 / +159.1 / +241.8 ps | met |
| Setup, shift, SS / TT / FF | >= 0 ps | +604.2 / +739.3 / +812.3 ps | met |
| Hold, both modes, SS / TT / FF | >= 0 ps | +25.6 / +17.0 / +7.5 ps | met |
| Hold at FF, func, paths from inputs and to outputs | >= +5 ps margin | +7.5 ps from inputs (scan_in[15] on apb_clk; +10.2 ps on core_clk), +43.5 ps to outputs (`make boundary-report`) | met |
| core_clk insertion delay, SS | <= 350 ps | 332.8 ps | met |
| core_clk skew, SS | <= 80 ps | 53.7 ps | met |
| Clock-path slew, every corner and mode | <= 100 ps | 92.7 ps SS, 88.7 ps TT, 86.4 ps FF (an SRAM clock pin) | met |
| SLVT share of cells | <= 25% | 4.93% (taps and fill excluded) | met |
| Idle / solve standard-cell power, SS | <= 14% | 12.58% (TT 7.46%) | met |
| Streaming / solve standard-cell power, SS | <= 50% | 43.64% (TT 40.04%) | met |
| Flops behind clock gates | >= 90% | 99.41% | met |
| Static IR drop per rail | <= 3% | 1.80% (12.6 mV) | met |
| Starting utilization | 53% | 53.00% | met |
| Stream rate, both streams | 2 pixels a cycle | 2.00 (bench workload run) | met |
| Solve cycles, 1024x768, 8 lanes | < 128,000 | 118,204 by the cycle table, the RTL below it | met on RTL (block specification, section 8.1) |
| Placed cells | about 50,000 | 52,974 routed without taps and fill (46,705 synthesized) | NUM_LANES = 8 |

Sign-off command on R8 (recording run): lock, size, design, bench (16 items), coverage, mutants, equiv, rtl, gatesim (24 items), structure, crossings, sdc, constrained, exceptions, placement, macros, grid, routing (no marker), power (79.10 mW on the workload), ir, drc (no marker on the windows that the command samples), lvs (the SRAMs are black boxes), corners, parasitics, slack, electrical, clocks, rebuilt (the committed LEF and models equal the built ones) and goals pass; frozen, antenna, levels, faults and record are not applicable. The release run (`make release`) passes the same checks and the record (23 of 23 figures within their tolerance of R8's own record). The project's checks on R8's final layout all pass: starting utilization, four-state reset, the proof of mutant 98, insertion delay, skew and clock slew at every corner and mode, the views (GDS fill, LEF pins, and the SS, TT and FF models within 2.0 ps of flat timing), SLVT share, gated-flop share, scan shift through all 16 chains, and both power ratios at SS.

### Open items and known weaknesses

- Repeatability: two builds from an empty folder at the same flow (R8 and
  R9) part at the `optimize_mirroring` step of the clock-tree stage, whose
  result differed by 0.3 um of wire length from equal inputs and equal
  logs; the same step gave equal results three times on R8's placed
  database. So `make signoff` from an empty build makes a layout whose
  models are not the committed ones, and the sign-off command's rebuilt
  check fails there (R9). The cause is not found.
- Margins. Setup at SS is +6.0 ps, and hold at FF +7.5 ps inside the block
  and from the inputs; flat timing at the chip usually reads hold a few ps
  worse than the block alone. The insertion delay keeps 17.2 ps and the
  idle ratio 1.42 points below their targets.
- Run Q4's ECO route stopped at 1,071 violations that did not move when
  their nets were routed again; the stage now stops on them (FLW-0116) where
  it used to pass them on. The cause is not found. R8's layout needs no
  cells from the ECO.
- Mutant 98 (`pixel_valid` stuck at 1 in the load of `hold_last`) survives
  the bench. `make formal` proves it changes no output under the control's
  one-pass-at-a-time rule, which is assumed and not proved; as a free
  module it is not equivalent (run record *Mutant 98*).
- The SRAM macros have one typical Liberty view, so every timing figure that
  involves them is an estimate, and no GDS, so they stay empty cells in the
  stream and black boxes in LVS. The DRC figure covers the windows that the
  command samples, not the whole die. Power and IR figures rest on the SRAMs'
  Liberty power and the limit file's macro power.
- The Liberty models hold only the late clock to output, up to 149.8 ps more
  than the early figure (s_axis_tready at SS, run R8), so a chip timer that
  reads only the models is optimistic for hold at the block's outputs
  (integration notes, section 3).
- The final timing figures of runs Q2 to Q6 were taken with the constraints
  read before the extraction, which is optimistic on port paths by up to
  13.3 ps (run record *Runs Q1 to Q6*, section 6).
- The clock-tree figures by unit, the port means and the port hold margins
  come from `make boundary-report`, which reports and judges nothing.
- The tree stage's check of each LVT leaf gate reads the arrivals of its
  registers without the estimated wire parasitics of the gate's own nets,
  which a master swap drops, so it reads them up to 9.3 ps early; a fresh
  estimate after the swaps put the latest register at 345.9 ps against
  345.2 ps before them. The check should estimate the parasitics again
  after each swap; release 1.2 does not. The pad rounds work on fresh
  estimates, and the final layout meets the targets on its own figures.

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
checks on the RTL (the command compares the locked limits only where the
lock stands beside the checkout, and reports the lock check as not
applicable elsewhere), the project's four-state reset simulation, the model's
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
release bars to the built layout. `make boundary-report` prints the mean
clock arrival, the clock arrival by unit and the worst port hold paths of
the final layout at SS, TT and FF, for the integration notes. From a clean
checkout on 8 threads the flow to GDS and the views took about 60 minutes
in run R8, the recording sign-off run about 27 minutes and the project
checks about 20 more. `STAGE=place` runs the target checks on the placed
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
