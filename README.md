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

![Placed layout](runs/images/place_8lanes.png)

**Status: not signed off.** The RTL, testbench and reference model are
complete, and the sign-off command's function checks pass on the RTL. The
block is placed on its final floorplan with a worst setup slack of -16.0 ps
at SS (ideal clocks). The first clock tree and global route do not close, so
no routed database, GDS or whole sign-off run exists yet. Every open item
stands in `signoff/pending` with its figure.

## Targets

The figures come from the runs in [runs/index.rst](runs/index.rst), which
name the commit of their inputs. Figures before routing are estimates, not
sign-off figures. The block is one flat level, so its flat timing is the
sign-off timing itself.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Setup, func and shift, both clocks, SS | >= 0 ps | -16.0 ps at placement (ideal clocks); -267.0 ps after global-route repair | P3, G1 | open |
| Hold, both modes, SS and FF | >= 0 ps | -42.6 ps at FF after global-route repair | G1 | open |
| core_clk insertion delay | <= 350 ps | 576.6 ps (stock tree) | C1 | open |
| core_clk skew | <= 80 ps | 143.3 ps | C1 | open |
| SLVT share of cells | <= 25% | 9.9% (placed, taps excluded) | P3 | met at placement |
| Idle / solve standard-cell power | <= 14% | 5.4% (placed netlist, TT, estimated wires) | P3 | met at placement |
| Streaming / solve standard-cell power | <= 50% | 34.0% (same run) | P3 | met at placement |
| Flops behind clock gates | >= 90% | 95.95% | P3 | met at placement |
| Static IR drop per rail | <= 3% | not measured | | open |
| Stream rate, both streams | 2 pixels a cycle | 2.00 (bench workload run) | `make function`, 4a58fcd | met on RTL |
| Solve cycles, 1024x768, 8 lanes | < 128,000 | 118,204 by the cycle table, the RTL below it | block specification, section 8.1 | met on RTL |
| Placed cells | about 50,000 | 47,004 at 8 lanes (59,152 at 16) | P3, P1 | NUM_LANES = 8 |

Function checks on the RTL (`make function`, commit 4a58fcd): lock, design,
bench (12 runs, 7 s), coverage (99.6% of lines, 99.0% of branches) and
mutants (30 of 30, and 19 of 20 in control logic) pass. The four-state reset
simulation and the scan shift simulation through all 16 chains pass, the
latter on the placed database. On the placed database the sign-off
command's size, structure, crossings and gatesim checks pass (`-D stage=place`);
run that way, the pending rows of those checks are reported as stale.

### Open items and known weaknesses

- The clock tree is the stock builder's and misses insertion and skew; its
  skew turns into about 19,000 hold buffers, and global-route timing misses
  by 267 ps. The planned trunk and H-tree are not built yet (run record
  `runs/cts-route-first.rst`).
- No detailed route, GDS, DRC, LVS, IR drop or whole sign-off run exists.
- The power ratios, SLVT share and gated-flop share were measured on the
  placed database, without the clock tree.
- One mutant survives the default draw: `u_pixel_path.pixel_valid` stuck at
  1 in the load of `hold_last`. By reading the RTL it changes no output,
  because the tag it loads changes only with a valid beat and is read only
  after one; the tool's proof did not decide it. Other draws (seeds 2 and 3)
  leave survivors that were not all analysed, among them the test-mode reset
  bypass, which no bench run exercises.
- The SRAM macros have one typical Liberty view, so every timing figure that
  involves them is an estimate.

## Using the repository

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the project's four-state reset simulation, the model's
self-test, and the flow through placement with its design, floorplan and
early sign-off checks. It takes about 12 minutes.

The flow stages are `make synth scan floorplan grid place cts route final
gds`. Each stage writes a checkpoint under `build/` and runs again only when
the content of its inputs changes. The project's own target checks are
`make targets` (SLVT share, gated-flop share, scan shift, power ratios) and
`make check-clock-tree`; `STAGE=place` runs them on the placed database.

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
