# -----------------------------------------------------------------------------
# abstract.tcl : LEF abstract and netlists of the final database
# -----------------------------------------------------------------------------
source flow/platform.tcl
read_db $::env(FINAL_DB)

set top     $::env(DESIGN_TOP)
set out_dir $::env(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that holds a shape is blocked over the block, so the chip routes
# across it only on layers the block leaves empty.
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef.raw

set raw [open $out_dir/$top.lef.raw]
set lef [open $out_dir/$top.lef w]
puts $lef "# [string repeat - 77]"
puts $lef "# $top.lef : LEF abstract, from make handoff (flow/abstract.tcl)"
puts $lef "# [string repeat - 77]"
fcopy $raw $lef
close $raw
close $lef
file delete $out_dir/$top.lef.raw

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The logical netlist leaves out fillers and taps, and the physical one keeps
# them with their supply pins
set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical_cells $out_dir/$top.v
write_verilog -include_pwr_gnd $out_dir/${top}_physical.v
