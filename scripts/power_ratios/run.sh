#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : power ratios of the workload windows on a netlist
# -----------------------------------------------------------------------------
# run.sh NETLIST DATABASE OUT_DIR [SPEF], from the project root. Without a
# SPEF the parasitics are estimated from the placement.
set -euo pipefail
netlist=$1
database=$2
out=$3
spef=${4:-}
mkdir -p "$out"
[[ -f "$database" ]] || { echo "POWER FAIL: no database $database"; exit 1; }
[[ -z "$spef" || -f "$spef" ]] || { echo "POWER FAIL: no SPEF $spef"; exit 1; }

# -----------------------------------------------------------------------------
# Workload on the netlist
# -----------------------------------------------------------------------------
scripts/power_ratios/build.sh "$netlist" "$out"
sim="$out/obj/sim"
run_args="+test=workload +period_ns=1.0"

timeout 1800 "$sim" $run_args > "$out/workload.log" 2>&1 || true
grep -q "^BENCH PASS$" "$out/workload.log" && ! grep -q "BENCH FAIL" "$out/workload.log" \
  || { grep -m 5 "BENCH FAIL" "$out/workload.log"; echo "POWER FAIL: workload run, see $out/workload.log"; exit 1; }

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3}' "$out/workload.log" | tail -n 1)
  [[ -n "$value" ]] || { echo "POWER FAIL: the workload run prints no FIGURE $1" >&2; exit 1; }
  echo "$value"
}

# -----------------------------------------------------------------------------
# Activity of each window
# -----------------------------------------------------------------------------
# The same run again, dumped from time 0 to each window edge, two runs at a time
dump() {
  timeout 1800 "$sim" $run_args +dump_file="$out/$1.saif" +dump_end_ns=$2 > "$out/$1.log" 2>&1 \
    && grep -q "^DUMP " "$out/$1.log"
}
for window in idle stream solve; do
  start=$(figure ${window}_start_ns)
  end=$(figure ${window}_end_ns)
  echo "$start $end" > "$out/$window.ns"
  dump ${window}_start "$start" & first=$!
  dump ${window}_end "$end" & second=$!
  wait $first && wait $second || { echo "POWER FAIL: dump of the $window window, see $out"; exit 1; }
  python3 scripts/power_ratios/saif_window.py "$out/${window}_start.saif" "$out/${window}_end.saif" \
    "$out/$window.saif" || { echo "POWER FAIL: activity of the $window window"; exit 1; }
  rm "$out/${window}_start.saif" "$out/${window}_end.saif"
done

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Judged at SS and reported at TT, one session a corner
status=0
for corner in ss tt; do
  log="$out/power_$corner.log"
  POWER_CORNER=$corner POWER_DB=$database POWER_DIR=$out POWER_SPEF=$spef \
    POWER_SDC=${SDC_FUNC:-constraints/pertuis_nuc_func.sdc} \
    openroad -no_init -no_splash -exit scripts/power_ratios/power.tcl > "$log" 2>&1 \
    && grep -q -E "^(PASS|DONE) " "$log" || status=1
  grep -E "^(corner|mode|parasitics|idle|stream|solve|FIGURE|PASS|DONE|FAIL|Error)" "$log" || true
done
(( status == 0 )) || { echo "POWER FAIL: see $out/power_ss.log and $out/power_tt.log"; exit 1; }
