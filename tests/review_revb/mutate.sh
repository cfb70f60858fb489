#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# mutate.sh : the review probes against broken copies of revision B
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../.."
base=build/review_revb/mutants
make -s revb-source

# Name, file and the sed edit that breaks the hold
mutants=(
  "edge_kept|nuc_pixel_path.sv|s/cfg_edge \& \{16\{~cfg_hold\}\}/cfg_edge/"
  "table_written|nuc_offset_tables.sv|s/bl_we \& ~bl_row \& ~bl_hold/bl_we \& ~bl_row/"
  "mean_loaded|nuc_blend.sv|s/\& ~hold\) begin/) begin/"
  "hold_not_reset|nuc_control.sv|s/hold_q <= 1'b0;/hold_q <= hold_q;/"
  "clear_hold_accepted|nuc_control.sv|/\| \(command_hold \& ~command_start\)\);/s/\| \(command_hold \& ~command_start\)//"
  "hold_on_clear|nuc_control.sv|/u_hold_gate/,/hold_q <= command_hold/ s/accept_start/(accept_start | accept_clear)/g"
)

caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<< "$entry"
  copy=$base/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -R build/revb/src "$copy/src"
  sed -E -i "$edit" "$copy/src/rtl/$file"
  if cmp -s "$copy/src/rtl/$file" "build/revb/src/rtl/$file"; then
    echo "MUTANT $name: edit did not apply"
    missed=$((missed + 1))
    continue
  fi
  if REVIEW_SRC="$copy/src" REVIEW_OUT="$copy/out" bash tests/review_revb/run.sh > "$copy/run.log" 2>&1; then
    echo "MUTANT $name: not caught"
    missed=$((missed + 1))
  else
    echo "MUTANT $name: caught by $(grep -c '^FAIL' "$copy/out/summary.txt" || true) runs"
    caught=$((caught + 1))
  fi
done
echo "mutants: $caught passed, $missed failed"
[[ $missed -eq 0 ]]
