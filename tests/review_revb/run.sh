#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : builds and runs the revision B review probes
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
# REVIEW_SRC points the bench at another patched copy, to see a probe fail
src=${REVIEW_SRC:-build/revb/src}
out=${REVIEW_OUT:-build/review_revb}
jobs=${JOBS:-4}
mkdir -p "$out/logs"

# Patched sources and the model case
make -s revb-source
python3 tests/review_revb/generate_review.py --out "$out/cases/alternate"

# Kit SRAM models without the OR of new and old data on a write
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
for macro in fakeram_256x64 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$macro.v" \
    | sed '/^\s*specify/,/endspecify/d' > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$out/$macro.v" || { echo "REVIEW FAIL: $macro model not corrected"; exit 1; }
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("eco/revb/design.json"))["files"]))' \
        | sed "s#build/revb/src/#$src/#g")
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --Mdir "$out/obj" -o review_bench \
  --top-module review_revb_tb -I"$src/tb" -Itests/review_revb \
  tests/review_revb/icg_model.sv rtl/models/fakeram7_64x256.v "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" \
  $files tests/review_revb/review_revb_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "REVIEW FAIL: build"; exit 1; }

# One run a line; the period of core_clk goes last, as in the sign-off runs
runs=(
  "+test=hold_status"
  "+test=hold_reset +seed=5"
  "+test=hold_refusals +seed=2"
  "+test=hold_apb_reset +seed=6"
  "+test=hold_alternate +seed=3"
  "+test=hold_widest +seed=7"
  "+test=hold_sizes +seed=8"
)

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  timeout 600 "$out/obj/review_bench" $args +review_cases="$out/cases" +period_ns=1 > "$out/logs/$name.log" 2>&1 || true
  if [[ "$(grep -v '^\s*$' "$out/logs/$name.log" | grep -v '^- ' | tail -n 1)" == "BENCH PASS" ]] \
     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$out/logs/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name ($out/logs/$name.log)"
  fi
}
export -f run_one
export out

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | sort > "$out/summary.txt"

# Four-state reset simulation of the project, on the revision B sources
if iverilog -g2012 -o "$out/xcheck.vvp" -s pertuis_nuc_xcheck_tb tests/xcheck/pertuis_nuc_xcheck_tb.sv $files \
     rtl/models/fakeram7_64x256.v "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" tests/xcheck/icg_model.v \
     > "$out/xcheck_compile.log" 2>&1 \
   && timeout 600 vvp -n "$out/xcheck.vvp" | grep -v "^warning: ce_in" > "$out/logs/xcheck.log" 2>&1 \
   && tail -n 2 "$out/logs/xcheck.log" | grep -qx "XCHECK PASS"; then
  echo "PASS xcheck" >> "$out/summary.txt"
else
  echo "FAIL xcheck ($out/logs/xcheck.log)" >> "$out/summary.txt"
fi
cat "$out/summary.txt"
passed=$(grep -c '^PASS' "$out/summary.txt" || true)
failed=$(grep -c '^FAIL' "$out/summary.txt" || true)
echo "review: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -eq $((${#runs[@]} + 1)) ]]
