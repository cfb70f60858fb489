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

![Release 1.4, run R13: the core_clk tree over the floorplan, each colour named in the picture](runs/images/clock_tree_r13.png)

**Release 1.4 is commit 6e95671. Run R13 ran `make signoff` in one command
from a clean clone of it with an empty build folder, and then `make
release`: the sign-off command's recording run says SIGNOFF PASS (28 checks
passed, 6 not applicable), the release run says SIGNOFF PASS (29 passed,
record 23 of 23, 5 not applicable), and every project check passes.
`signoff/pending` is empty.** The lock check is not
applicable in a clone with no locked copy beside it; in the project's own
checkout `signoff run signoff/pertuis_nuc.toml --only lock` passes. The RTL
is frozen (commit 20244ec; block specification, section 14) and has not
changed; the outline is fixed: core 219.240 x 156.600 um, die 223.560 x
160.920 um (35,975.3 um2), 1.4:1 at 53.00% starting utilization.

Release 1.4 keeps the layout of release 1.3: every stage's database of R13
equals R12's byte for byte (run record *Release 1.4*). What changed:

- The hand-off views hold an early timing model beside each corner's late
  one (`views/pertuis_nuc_ss_early.lib` and so on), and `make check-views`
  holds the earliest clock to output within 2.0 ps of flat timing too; it
  failed every output group when the late model stood in for the early one
  (integration notes, section 3).
- `make formal` asserts the control's one-pass rule, which the mutant-98
  proof assumes, on every run of the bench (`tests/pass_rule`), and sees it
  fail on a run that forces a second pass.
- The picture above names each of its colours.

Release 1.3 (commit e2a2fd1, runs R10 to R12) made the flow repeatable: the
place and tree stages mirror cells in a session of their own
(`flow/mirror.tcl`), the LVT leaf-gate check reads fresh estimates, and the
ECO routes every net again on its guides once it changes a cell
(`ECO_ROUTE_ALL`). R10, R11, R12 and R13, each from an empty build, wrote
the same databases byte for byte.

## Targets

The figures come from run R13 (`runs/signoff.csv`, written by its
recording run, and the project checks of its `make signoff`), whose layout
equals R10's and R12's byte for byte, unless another run is named. The block is one
flat level, so its flat timing is the sign-off timing itself and no
separate flat-timing check exists.

| Target | Limit | Measured (R13) | Status |
|---|---|---|---|
| Setup, func, SS / TT / FF | >= 0 ps | +5.0 / +159.5 / +240.4 ps | met |
| Setup, shift, SS / TT / FF | >= 0 ps | R13: +593.2 / +740.4 / +820.2 ps with release 1.4's shift constraints, under which OpenSTA clocks no register behind a clock gate; R16 (the same layout, corrected shift constraints, every register clocked): +593.2 / +740.4 / +820.2 ps | not shown by release 1.4's sign-off; met in R16 |
| Hold, func, SS / TT / FF | >= 0 ps | +23.4 / +14.1 / +5.2 ps | met |
| Hold, shift, SS / TT / FF | >= 0 ps | R13 as setup, shift; R16: +23.4 / +14.1 / +5.2 ps | not shown by release 1.4's sign-off; met in R16 |
| Hold at FF, func, paths from inputs and to outputs | >= +5 ps margin | +6.0 ps from inputs (into u_pixel_path.buffer_memory[2][4] SI on core_clk; +6.3 ps on apb_clk), +43.6 ps to outputs (`make boundary-report`) | met |
| core_clk insertion delay, SS | <= 350 ps | 340.8 ps | met |
| core_clk skew, SS | <= 80 ps | 58.8 ps | met |
| Clock-path slew, every corner and mode | <= 100 ps | 90.1 ps SS, 86.1 ps TT, 83.9 ps FF (an SRAM clock pin) | met |
| SLVT share of cells | <= 25% | 5.26% (taps and fill excluded) | met |
| Idle / solve standard-cell power, SS | <= 14% | 12.89% (TT 7.54%) | met |
| Streaming / solve standard-cell power, SS | <= 50% | 43.99% (TT 40.09%) | met |
| Flops behind clock gates | >= 90% | 99.41% | met |
| Static IR drop per rail | <= 3% | 1.80% (12.6 mV) | met |
| Starting utilization | 53% | 53.00% | met |
| Stream rate, both streams | 2 pixels a cycle | 2.00 (bench workload run) | met |
| Solve cycles, 1024x768, 8 lanes | < 128,000 | 118,204 by the cycle table, the RTL below it | met on RTL (block specification, section 8.1) |
| Placed cells | about 50,000 | 52,931 routed without taps and fill (46,705 synthesized) | NUM_LANES = 8 |

Sign-off command on R13 (recording run): size, design, bench (16 items), coverage, mutants, equiv, rtl, gatesim (24 items), structure, crossings, sdc, constrained, exceptions, placement, macros, grid, routing (no marker), power (79.12 mW on the workload), ir, drc (no marker on the windows that the command samples), lvs (the SRAMs are black boxes), corners, parasitics, slack, electrical, clocks, rebuilt (the committed LEF and six models equal the ones that R13 built) and goals pass; lock (no locked copy beside the clone), frozen, antenna, levels, faults and record are not applicable. The release run (`make release`) passes the same checks and the record. The project's checks on R13's final layout all pass: starting utilization, four-state reset, the proof of mutant 98 and the pass-rule assertion, insertion delay, skew and clock slew at every corner and mode, the views (GDS fill, LEF pins, and the SS, TT and FF models, late and early, within 2.0 ps of flat timing), SLVT share, gated-flop share, scan shift through all 16 chains, and both power ratios at SS.

### Open items and known weaknesses

- Release 1.4's APB port lets an access complete during an APB reset up to
  the fifth apb_clk edge after the fall, and takes an access phase that the
  master keeps on the bus through the reset as a new request afterwards, so
  a write of 1 to IRQ_STATUS can be carried out twice and lose FRAME_DONE
  (design review, finding R13). Revision B mends it; the release keeps it.
- Release 1.4 was signed off with shift constraints that held scan_en at 1,
  which leaves every register behind a clock gate (99.41% of the flops)
  unclocked in OpenSTA, and its design check read check_setup in the
  functional mode only (finding R14). The constraints in `constraints/` now
  hold the scan flops' SE pins instead. Run R16 timed release 1.4's layout
  (rebuilt from an empty build, its LEF and six models equal to `views/`
  byte for byte) with them: setup and hold in shift mode equal R13's figures
  and every check of the sign-off command's timing groups passes, but this
  is not part of release 1.4's signed-off record. The boundary SDC of shift
  mode in release 1.4's hand-off has the same fault.
- Margins. Setup at SS is +5.0 ps, hold at FF +5.2 ps inside the block and
  +6.0 ps from the inputs; flat timing at the chip usually reads hold a few
  ps worse than the block alone. The insertion delay keeps 9.2 ps and the
  idle ratio 1.11 points below their targets (release 1.2: 17.2 ps and 1.42
  points, with the looser LVT leaf-gate check).
- Repeatability is shown at 8 threads (THREADS) on this machine, by four
  empty builds (R10, R11, R12, R13); another thread count was not tried, and
  the detailed router's result may depend on it.
- The timing ECO's whole-block route costs about 15 minutes whenever the
  ECO changes a cell, and it moves the timing of every net a little (R10:
  setup at SS +3.4 ps before the ECO, +4.3 ps after; hold at FF +4.2 and
  +3.8 ps). The markers that had made the local route look stuck were
  traced since: they were left in the router by an attempt that DRT-1231
  had stopped, and a second detailed route in the same session kept
  reporting them (run record *Runs P1 to P4*). A local route with each
  attempt in a session of its own (`flow/eco_route.tcl`) ended clean on
  R10's case; the release keeps its whole-block route so that its layout
  does not move, and revision B's ECO routes locally with the procedure.
- Mutant 98 (`pixel_valid` stuck at 1 in the load of `hold_last`) survives
  the bench. `make formal` proves by k-induction that it changes no output as
  long as the control runs one pass at a time. As a free module it is not
  equivalent. The pass rule itself is not proved. `make formal` also asserts
  it at the pixel path in all twelve bench runs of the RTL, and sees the
  assertion fail on a run that forces a second pass start. The assertion
  runs in a bench of its own, because the sign-off command's design check
  refuses a bind in the sign-off bench, so it covers only the bench's
  stimuli and no gate-level run (run record *Mutant 98*, section 5).
- The SRAM macros have one typical Liberty view, so every timing figure that
  involves them is an estimate, and no GDS, so they stay empty cells in the
  stream and black boxes in LVS. The DRC figure covers the windows that the
  command samples, not the whole die. Power and IR figures rest on the SRAMs'
  Liberty power and the limit file's macro power.
- The early timing models take the late path's slew tables, and their
  clock-to-output tables are the late ones moved by the difference of the
  two arrivals at the pin; they agree with flat timing within 1.1 ps at the
  check's 4 fF load. Only OpenSTA was tried as the chip timer.
- The final timing figures of runs Q2 to Q6 were taken with the constraints
  read before the extraction, which is optimistic on port paths by up to
  13.3 ps (run record *Runs Q1 to Q6*, section 6).
- The clock-tree figures by unit, the port means and the port hold margins
  come from `make boundary-report`, which reports and judges nothing.
- The bench checks that an APB access refused during a core reset ends with
  pslverr = 1 and prdata 0, and its APB monitor counts at least two wait
  states only for accesses that end with pslverr = 0; no test counts the
  one wait state of a refused access that the interface specification,
  section 4, gives.

## Revision B (held frames)

Revision B adds CMD.HOLD: a frame started with START and HOLD runs as
usual and outputs corrected pixels, but passes every residual through and
writes no offset table and no stored mean, so that software can hold the
estimate while the camera stands still (block specification, section 20;
interface specification, section 5; ID 0x4E55_4302). The frozen design is
unchanged and `make` still rebuilds release 1.4. Revision B is a functional
ECO on release 1.4's final database: the RTL and bench changes are patches
in `eco/revb/` that `make revb-source` applies to a copy, and `make
revb-eco` resynthesizes the copy with the frozen script, proves which
registers the patch changes, brings the changed logic into the routed
database with every start cell locked, routes only the nets whose pins
changed, repairs its own cells, and gives a release cell on a path that
its new wires slow a faster threshold voltage of the same footprint (run
record *Revision B*). Its
sign-off configuration is `signoff/pertuis_nuc_revb.toml`, and `make
signoff` and `make release` run it after the release's.

![Revision B, run R16: the core_clk tree over the floorplan after the ECO](runs/images/clock_tree_r16_revb.png)

Revision B also mends three faults that the release keeps (design review,
findings R13 to R15). The APB port closes pready and pslverr with its port
block on the third apb_clk edge after apb_rst_n falls, and an access that
the master keeps on the bus through an APB reset is answered with
pslverr = 1 once the reset ends and is never carried out again (interface
specification, section 4; bench run `test=apb_reset_kept`, which fails on
the release's bridge). Shift mode is timed with every register clocked
through its gate (the constraints in `constraints/` hold the scan flops' SE
pins, not scan_en). Both new registers (`u_control.hold_q` on chain 6,
`u_apb_bridge.stale_q` on chain 15) are scan flops on the chains, and the
revision's checks trace the chains and shift through them on the
revision's own chain record.

**Revision B's layout says SIGNOFF PASS** in run R16: `make revb-handoff`
on a rebuild of release 1.4 from an empty build (R16's release stages;
their LEF and six models equal `views/` byte for byte), then the sign-off
command's recording run on `signoff/pertuis_nuc_revb.toml` (29 checks
passed, 5 not applicable) and every project check on its layout
(`make revb-checks`); the release run on the same layout says SIGNOFF PASS
(30 passed, record 23 of 23), and so does the release configuration's on
R16's release layout (29 passed). `signoff/pending` has no row. Setup at SS in the
functional mode is +0.3 ps, the thinnest margin of any layout of the block.
R16 did not run `make signoff` in one command from a clean checkout; run
R18 did, from a clean clone of commit 173ebda with an empty build folder
(8 threads), and then `make release`. Every stage of both configurations
equals R16's and R17's byte for byte, from the synthesized netlist to the
revision's final database, netlist, LEF and six models
(`runs/excerpts/r18/build_equality.txt`); both recording runs say SIGNOFF
PASS (28 and 29 passed), every project check of both configurations
passes, and both release runs say SIGNOFF PASS (29 and 30
passed, record 23 of 23 each). R16's figures against the targets (sign-off
command unless noted), which R18 reproduced:

| Figure or check | Target | Run R16 | Status |
|---|---|---|---|
| cells_added | <= 638 (the plan's) | 622 | met |
| cells_removed | <= 408 | 229 | met |
| cells_moved, cells_resized | 0, <= 20 | 0, 2 (threshold-voltage swaps of release cells, footprint kept) | met |
| nets_rerouted | <= 1,914 | 1,239 | met |
| Detailed route | local, no marker | one attempt, no marker (890 nets and 112 moved by the router, then 20 for the repair) | met |
| Setup, func, SS / TT / FF | >= 0 | +0.3 / +158.6 / +239.1 ps (release 1.4: +5.0 ps at SS) | met |
| Setup, shift, SS / TT / FF | >= 0 | +606.1 / +742.1 / +818.6 ps, every register clocked | met |
| Hold, both modes, SS / TT / FF | >= 0 | +23.9 / +13.9 / +5.2 ps | met |
| Frozen: ports, pins, pin order, outline, placement, clock tree | pass with listed exceptions | pass | met |
| Equivalence with the resynthesized netlist, RTL, gate-level simulation, bench (with test=apb_reset_kept) | pass | pass | met |
| Rebuilt (views/revb, exception list), electrical, corners, crossings, power (79.13 mW), IR (1.80%), DRC, LVS, mutants | pass | pass | met |
| Insertion / skew at SS, clock slew at every corner and mode (`make revb-checks`) | 350 / 80 ps, 100 ps | 341.2 / 58.8 ps, 90.1 ps; no sink without a clock edge in either mode | met |
| SLVT share, gated flops | <= 25%, >= 90% | 5.40%, 99.41% | met |
| Floorplan and chain check, scan shift through all 16 chains on the revision's chain record | pass | pass (chain 6 591 flops, chain 15 69) | met |
| Idle / streaming to solve power at SS | <= 14% / 50% | 12.97% / 44.02% | met |
| Four-state reset, views (GDS fill, LEF, models late and early within 2.0 ps) | pass | pass | met |
| Release bars (`signoff run ... --release` on R16's layout, as `make revb-release`) | pass | SIGNOFF PASS, 30 passed, record 23 of 23 | met |

The ECO takes the changed registers from a proof on the two RTL versions,
because some changes sit under a rare condition that random signatures do
not see, and copies new logic whole. The new wires couple to release nets
that they pass: in trial B7 one release path (u_blend.step[4][14]) lost
9 ps without an ECO cell on it, from 0.8 fF more on its launching
register's 33 um output net, and neither buffering nor splitting that net
recovered it (B8, B9). R16 swaps the slowest release cells of such paths to
a faster threshold voltage of the same footprint, so the goal of resized
cells (20) was set after those trials had been seen (run record *Revision
B*, sections 2 and 3).

Known weaknesses of revision B:

- Setup at SS in the functional mode is +0.3 ps. The ECO's new wires slowed
  release paths that it does not touch, and two threshold-voltage swaps of
  release cells brought the worst one back from -3.2 ps.
- The resized-cell goal (20) was set after trials B7 to B9 had shown why it
  is needed; the other goals came from the plan before the first layout run
  of the mended patch.
- In test mode the APB port block follows apb_rst_n directly and the bridge
  marks no access kept through a test-mode reset, so such an access would be
  carried out after the reset. Test mode serves scan test, where the APB
  master is idle; the rules of the interface specification, section 4, hold
  in the functional mode.

What changes for integration against release 1.4: the APB port during
apb_rst_n as above; the shift-mode SDC, which holds the scan flops' SE pins
at 1 and bounds scan_en into the clock gates (integration notes, section
3); nothing at the pins or in the LEF abstract (R16's LEF equals release 1.4's byte for byte); a few entries of
the timing models (45 input capacitances change at SS, the largest s_axis_tvalid from 21.6 to 18.7 fF and test_mode from 1.4 to 3.4 fF); and the GDS.

## Hand-off

`make handoff` builds the hand-off views from the final database into
`build/handoff/`: the GDS with fill, the LEF abstract, Liberty models at SS,
TT and FF for the functional mode, late and early (one session a corner,
from an SDC without a driving cell on the clock inputs), the netlist with and without
physical cells, the SPEF of each corner and the boundary SDC of each mode.
The LEF and the six models are committed in `views/` and held equal to
the built ones by the sign-off command's rebuilt check; `make check-views`
compares them with the block. The integration notes (`doc/integration.rst`)
give the outline, pins, clock latency, budgets, straps, keep-outs and power
that the chip floorplan needs.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of the release and of revision B (the command compares the locked limits only where the
lock stands beside the checkout, and reports the lock check as not
applicable elsewhere), the project's four-state reset simulation, the model's
self-test, and the flow through placement with its design, floorplan and
early sign-off checks. It took 14 minutes on this machine at commit
a17bff0.

The flow stages are `make synth scan floorplan grid place cts groute route
eco recover final gds`. Each stage writes a checkpoint under `build/` and
runs again only when the content of its inputs changes. `make signoff`
builds every stage to GDS and the hand-off views, runs `signoff run` whole
with `--record` (both modes, every corner) and then the project's own
checks: starting utilization (`check-floorplan`), the four-state reset
simulation (`xcheck`), the proof of mutant 98 and the pass-rule assertion
(`formal`), insertion delay,
skew and clock slew at every corner and mode (`check-clock-tree`), the
views (`check-views`) and `make targets` (SLVT share, gated-flop share, scan
shift through every chain, power ratios at SS with TT beside). It runs every
check past a failure and fails if any failed. `make release` applies the
release bars to the built layout. `make boundary-report` prints the mean
clock arrival, the clock arrival by unit and the worst port hold paths of
the final layout at SS, TT and FF, for the integration notes. From a clean
checkout on 8 threads the flow to GDS and the views took about 63 minutes
in run R12 (with another sign-off run on 6 cores beside it), the recording
sign-off run about 22 minutes and the project checks about 18 more; in run
R13, beside other runs of up to 12 threads, `make signoff` took 2 hours 29
minutes in all. With revision B's stages and checks added, `make signoff`
took 3 hours 51 minutes in run R18 (the first 17 minutes beside a CI run)
and `make release` 58 minutes more. `STAGE=place` runs the target checks on the placed database.

Revision B's stages are `make revb-source revb-synth revb-eco revb-final
revb-gds revb-handoff`, each in `build/revb/`, and `make revb-signoff`
runs its sign-off and the project's checks on its layout (`revb-checks`).
`make revb-views revb-except` copy its views and its frozen exception list
into the repository after a finished run.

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
| `tests/pass_rule/` | the one-pass rule asserted on the bench's runs |
| `tests/review_revb/` | the review's probes of revision B |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | flow scripts, one a stage, `handoff.mk` and `settings.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `views/` | committed LEF abstract and Liberty models (written by `make handoff`) |
| `eco/revb/` | revision B: RTL and bench patches, design description, make rules |
| `doc/` | specification, interface, implementation and integration notes, design review |
| `runs/` | table of runs, their records, pictures and report excerpts |
