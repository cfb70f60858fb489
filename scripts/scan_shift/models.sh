#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# models.sh : zero-delay cell and macro models for a netlist
# -----------------------------------------------------------------------------
# models.sh NETLIST OUT_DIR, run from the project root with the Liberty lists
# of flow/settings.mk in the environment (make exports them)
set -euo pipefail
netlist=$1
out=$2
mkdir -p "$out"
for list in LIB_LOGIC LIB_SEQ LIB_CLOCK LIB_RTL_CELLS LIB_RECOVER; do
  [[ -n "${!list:-}" ]] || { echo "MODELS FAIL: $list is not set"; exit 1; }
done
[[ -f "$netlist" ]] || { echo "MODELS FAIL: no netlist $netlist"; exit 1; }

# Standard cells from Liberty. The ICG cells have no function there and are
# skipped, and tests/xcheck/icg_model.v stands in for them.
{
  for lib in $LIB_LOGIC $LIB_SEQ $LIB_CLOCK $LIB_RTL_CELLS $LIB_RECOVER; do
    echo "read_liberty -ignore_miss_func $lib"
  done
  echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null || { echo "MODELS FAIL: Yosys, see $out/cells.log"; exit 1; }

# Kit SRAM models, with the OR of new and old data on a write removed and the
# specify blocks dropped, as in the four-state reset check
kit=$FLOW_HOME/platforms/asap7/verilog
for macro in fakeram_256x64 fakeram_256x128; do
  sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/$macro.v" \
    | sed '/^\s*specify/,/endspecify/d' > "$out/$macro.v"
  grep -q "mem\[addr_in\] <= (wd_in);" "$out/$macro.v" || { echo "MODELS FAIL: $macro model not corrected"; exit 1; }
done

# Taps, fill and decap have no function and get empty modules
# (The final netlist is written without them, so there may be none.)
{ grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u \
  | awk '{printf "module %s;\nendmodule\n", $1}' > "$out/physical.v"

# Other drive strengths and flavours of the clock gate, which the clock-tree
# stage swaps in, take the function of the modelled one
{ grep -oE '^\s*ICG[A-Za-z0-9_]*' "$netlist" || true; } | sed 's/^\s*//' | sort -u \
  | { grep -vx 'ICGx1_ASAP7_75t_R' || true; } \
  | awk '{printf "module %s (output GCLK, input ENA, input SE, input CLK);\n  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n", $1}' \
  > "$out/gates.v"

# Every master of the netlist needs a model
models="$out/cells.v $out/physical.v $out/gates.v $out/fakeram_256x64.v $out/fakeram_256x128.v rtl/models/fakeram7_64x256.v tests/xcheck/icg_model.v"
cat $models | grep -oE '^\s*module\s+[A-Za-z0-9_]+' | awk '{print $2}' | sort -u > "$out/modules.txt"
grep -oE '^\s*[A-Za-z][A-Za-z0-9_]*\s+\\?[^ (]+\s*\(' "$netlist" | awk '{print $1}' \
  | grep -vE '^(module|input|output|wire|assign)$' | sort -u > "$out/masters.txt"
missing=$(comm -23 "$out/masters.txt" "$out/modules.txt")
[[ -z "$missing" ]] || { echo "MODELS FAIL: no model for" $missing; exit 1; }
echo "$models" > "$out/models.list"
