#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : pass rule checker on the bench runs and on a broken run
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
here=tests/pass_rule
out=${BUILD:-build}/pass_rule
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
checker=pass_rule_tb.bench.dut.u_pixel_path.u_pass_rule
status=0

for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || { echo "PASS RULE FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Kit SRAM models
# The kit models OR new data into the old word on a write, so that term is
# removed as for the four-state reset simulation.
for macro in fakeram_256x64 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$macro.v" > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$out/$macro.v" \
    || { echo "PASS RULE FAIL: $macro model not corrected"; exit 1; }
done

# Build
read -r period files bench_files plusargs < <(python3 - << 'PYTHON'
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"], ",".join(design["files"]), ",".join(design["bench"]["files"]),
      "|".join(design["bench"]["plusargs"]))
PYTHON
)
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --Mdir "$out/obj" --top-module pass_rule_tb -o bench -Itb -Irtl \
  rtl/models/fakeram7_64x256.v "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" tests/xcheck/icg_model.v \
  ${files//,/ } ${bench_files//,/ } "$here/nuc_pass_rule.sv" "$here/pass_rule_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "PASS RULE FAIL: build"; exit 1; }
echo "PASS RULE build: $(( $(date +%s) - start )) s, $(verilator --version)"

# run NAME PLUSARGS... leaves the log in $out/NAME.log and the exit code in code
run() {
  local name=$1
  shift
  code=0
  timeout 120 "$out/obj/bench" +verilator+seed+1 "$@" "+period_ns=$period" > "$out/$name.log" 2>&1 || code=$?
}

# Bench runs under the checker
IFS='|' read -r -a runs <<< "$plusargs"
[[ ${#runs[@]} -gt 0 ]] || { echo "PASS RULE FAIL: no bench runs in design.json"; exit 1; }
start=$(date +%s)
for entry in "${runs[@]}"; do
  read -r -a arguments <<< "$entry"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  run "$name" "${arguments[@]}"
  log=$out/$name.log
  passes=$(grep -c "^\[.*\] pass [0-9]* opened$" "$log" || true)
  last=$(grep -v "^- " "$log" | grep -v "^\s*$" | tail -n 1)
  if [[ $code -ne 0 || $last != "BENCH PASS" ]] || grep -q "BENCH FAIL\|%Error\|PASS RULE FAIL" "$log" \
      || ! grep -qx "PASS RULE checked in $checker" "$log"; then
    grep -m 3 "BENCH FAIL\|%Error\|PASS RULE FAIL" "$log" || true
    echo "PASS RULE FAIL: $name (exit $code, last line: $last)"
    status=1
  else
    echo "PASS RULE $name: $passes passes, none opened inside another"
  fi
done
echo "PASS RULE runs: $(( $(date +%s) - start )) s"

# Broken run
# A second pass_start inside an open pass must stop the run at the checker.
run break_rule +test=smallest +break_rule
log=$out/break_rule.log
if ! grep -q "BREAK pass_start forced" "$log"; then
  grep -m 3 "BREAK FAIL\|BENCH FAIL\|%Error" "$log" || true
  echo "PASS RULE FAIL: the broken run did not force a second pass_start (exit $code)"
  status=1
elif [[ $code -eq 0 ]] || ! grep -q "Assertion failed in $checker: PASS RULE FAIL" "$log"; then
  echo "PASS RULE FAIL: a second pass_start inside an open pass went unseen (exit $code)"
  status=1
else
  echo "PASS RULE break_rule: $(grep -m 1 "Assertion failed" "$log")"
fi

if [[ $status -ne 0 ]]; then
  echo "PASS RULE FAIL"
  exit 1
fi
echo "PASS RULE PASS (${#runs[@]} bench runs, broken run caught)"
