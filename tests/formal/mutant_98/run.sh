#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : formal proof that mutant 98 changes no output
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."
here=tests/formal/mutant_98
change=${1:-stuck1}
task=${2:-hold}
out=${BUILD:-build}/formal/mutant_98_${change}_$task

for tool in python3 yosys sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || { echo "MUTANT 98 FAIL: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# Proof copies
cp "$here"/{mutant_98.sby,miter.sv,pass_contract.sv,invariants.svh} "$out"
if [[ $task == hold ]]; then
  python3 "$here/mutate.py" rtl/nuc_pixel_path.sv "$out/mutated.sv" "$change" reference
else
  python3 "$here/mutate.py" rtl/nuc_pixel_path.sv "$out/mutated.sv" "$change"
  python3 "$here/ungate.py" rtl/nuc_pixel_path.sv "$out/original.sv" nuc_pixel_path_original
fi
python3 "$here/ungate.py" "$out/mutated.sv" "$out/mutant.sv" nuc_pixel_path_mutant

# Proof
# An undecided proof ends in UNKNOWN or TIMEOUT and counts as a failure
start=$(date +%s)
(cd "$out" && timeout 900 sby -f mutant_98.sby "$task" > sby.log 2>&1) || true
grep -E "summary: (engine|counterexample|  failed)|DONE" "$out/sby.log" || true
result=$(cat "$out/mutant_98_$task/status" 2> /dev/null || echo "NONE")
echo "MUTANT 98 time: $(( $(date +%s) - start )) s"

if [[ $result != PASS* ]]; then
  echo "MUTANT 98 FAIL ($change, $task: $result)"
  exit 1
fi
echo "MUTANT 98 PASS ($change, $task)"
