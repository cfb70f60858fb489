# -----------------------------------------------------------------------------
# synth.tcl : flat Yosys synthesis at the slow corner
# -----------------------------------------------------------------------------
yosys -import

set out_dir $::env(SYNTH_DIR)
set top     $::env(DESIGN_TOP)

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------
# Kit cells, including those instantiated in the RTL, and macros come from Liberty
foreach lib [concat $::env(LIB_LOGIC) $::env(LIB_SEQ) $::env(LIB_RTL_CELLS) $::env(LIB_MACROS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $top -G NUM_LANES=$::env(NUM_LANES) \
  {*}$::env(DESIGN_FILES)
hierarchy -check -top $top

# Unpacked arrays become memories, which synth would merge into one wide
# word, so that element e, bit b of a W-bit array came out as [0][e*W+b].
# Mapped to registers here, they keep the RTL's names [e][b], by which the
# RTL comparison pairs registers.
yosys proc
opt_clean
memory_collect
memory_map

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
synth -top $top -flatten -booth -noabc -extra-map $::env(ADDER_PREFIX_MAP)

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# In the units whose clock runs while the block idles (RESET_GATE_UNITS, by
# source file), a register whose synchronous reset overrides its load, or
# sits inside it, becomes an enable flop with the reset in its load
# condition (flow/reset_gate_map.v), so that clockgate can gate it too. The
# function is the same in every cycle; the equivalence check of sign-off
# compares the netlist with the RTL.
file delete $out_dir/reset_gate.rpt
foreach unit $::env(RESET_GATE_UNITS) {
  set cells [list t:\$_SDFFE_* t:\$_SDFFCE_* %u a:src=*/$unit.sv:* %i]
  tee -q -a $out_dir/reset_gate.rpt log "registers with the reset moved into the load in $unit:"
  tee -q -a $out_dir/reset_gate.rpt select -count {*}$cells
  techmap -map flow/reset_gate_map.v {*}$cells
}
simplemap
opt_merge
opt_clean

# SE is tied low here and moved to scan_en by the scan stage
clockgate -pos {*}$::env(CLOCK_GATE_CELL) -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# -----------------------------------------------------------------------------
# Flip-flops
# -----------------------------------------------------------------------------
# Flops are named after their output bit so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(LIB_SEQ) {*}$dont_use
opt -purge
setundef -zero

# -----------------------------------------------------------------------------
# Logic mapping
# -----------------------------------------------------------------------------
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr

set liberty {}
foreach lib $::env(LIB_LOGIC) {
  lappend liberty -liberty $lib
}
# The script maps, buffers and sizes for the target. With ABC_SCRIPT empty
# it is the built-in one of -constr; else ABC_SCRIPT gives its commands,
# separated by semicolons, with {D} for the target.
set abc_script {}
if {[info exists ::env(ABC_SCRIPT)] && [string trim $::env(ABC_SCRIPT)] ne ""} {
  set commands [string map {" " ","} [regsub -all {\s+} [string trim $::env(ABC_SCRIPT)] " "]]
  set abc_script [list -script "+$commands"]
}
abc {*}$liberty {*}$dont_use -constr $out_dir/abc.constr -D $::env(ABC_DELAY_PS) {*}$abc_script

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH_CELL) -locell {*}$::env(TIE_LOW_CELL)
insbuf -buf {*}$::env(PASS_BUFFER_CELL)

# -----------------------------------------------------------------------------
# Check and write
# -----------------------------------------------------------------------------
tee -o $out_dir/check.rpt check -mapped
check -assert -mapped

set stat_libs {}
foreach lib [concat $::env(LIB_LOGIC) $::env(LIB_SEQ) $::env(LIB_RTL_CELLS) $::env(LIB_MACROS)] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/cells.rpt stat {*}$stat_libs
tee -q -o $out_dir/cells.json stat -json {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
