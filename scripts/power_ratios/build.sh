#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# build.sh : Verilator build of the testbench on a netlist
# -----------------------------------------------------------------------------
# build.sh NETLIST OUT_DIR, from the project root. POWER_BENCH names another
# folder of the bench sources, tb by default.
set -euo pipefail
netlist=$1
out=$2
bench=${POWER_BENCH:-tb}
mkdir -p "$out"

# A build newer than the netlist, the bench and the scripts is used again
sources="$netlist $bench/*.sv $bench/*.svh scripts/power_ratios/power_top.sv scripts/scan_shift/models.sh"
if [[ -x "$out/obj/sim" ]] && [[ -z "$(find $sources -newer "$out/obj/sim")" ]]; then
  exit 0
fi

scripts/scan_shift/models.sh "$netlist" "$out/models" || { echo "POWER FAIL: models"; exit 1; }

# Warnings of the generated cell models stop nothing. Most nets of the netlist
# begin with an underscore and are traced only on request.
verilator --binary --timing --trace-saif --trace-underscore -j 2 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps -I"$bench" --top-module power_top -Mdir "$out/obj" -o sim \
  scripts/power_ratios/power_top.sv "$bench/pertuis_nuc_tb.sv" "$netlist" $(cat "$out/models/models.list") \
  > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; echo "POWER FAIL: Verilator build"; exit 1; }
