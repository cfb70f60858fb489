#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh : four-state reset simulation of the RTL in Icarus
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."
out=${XCHECK_DIR:-build/xcheck}
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"

# Kit SRAM models, with the OR of new and old data on a write removed and the
# specify blocks that Icarus cannot read dropped
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x64 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$macro.v" \
    | sed '/^\s*specify/,/endspecify/d' > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$out/$macro.v" || { echo "XCHECK FAIL: $macro model not corrected"; exit 1; }
done

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
iverilog -g2012 -o "$out/xcheck.vvp" -s pertuis_nuc_xcheck_tb \
  tests/xcheck/pertuis_nuc_xcheck_tb.sv $files \
  rtl/models/fakeram7_64x256.v "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" \
  tests/xcheck/icg_model.v 2> "$out/compile.log" || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" | grep -v "^warning: ce_in" > "$out/xcheck.log" || true
cat "$out/xcheck.log"
tail -n 2 "$out/xcheck.log" | grep -q "^XCHECK PASS$" || { echo "XCHECK FAIL"; exit 1; }
