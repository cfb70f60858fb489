#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : scan shift simulation of a netlist in Icarus
# -----------------------------------------------------------------------------
# run.sh NETLIST CHAIN_REPORT OUT_DIR, from the project root
set -euo pipefail
netlist=$1
report=$2
out=$3
mkdir -p "$out"
[[ -f "$report" ]] || { echo "SHIFT FAIL: no chain report $report"; exit 1; }

# Models and chain record
scripts/scan_shift/models.sh "$netlist" "$out/models" || { echo "SHIFT FAIL: models"; exit 1; }
python3 scripts/scan_shift/chains.py "$report" "$out/scan_chains.svh" || { echo "SHIFT FAIL: chain record"; exit 1; }

# Build
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  scripts/scan_shift/scan_shift_tb.sv "$netlist" $(cat "$out/models/models.list") \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "SHIFT FAIL: compile"; exit 1; }

# Run
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || true
grep -v "^VCD\|^warning: ce_in" "$out/scan_shift.log" | tail -n 24
tail -n 3 "$out/scan_shift.log" | grep -q "^SHIFT PASS$" || { echo "SHIFT FAIL: see $out/scan_shift.log"; exit 1; }
