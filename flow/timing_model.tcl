# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of one corner
# -----------------------------------------------------------------------------
# Each corner gets a session of its own, since a session that loads several
# corners mixes them in the views and latencies it writes
set corner  $::env(HANDOFF_CORNER)
set top     $::env(DESIGN_TOP)
set out_dir $::env(HANDOFF_DIR)

# corners.tcl knows the slow and fast views, and the typical ones are added
# beside them
set corner_libs(tt) [concat $::env(LIB_TYPICAL) $::env(LIB_MACROS)]
set corner_names [list $corner]
source flow/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The timer sets port delays, loads and derates aside while it writes, so the
# arcs are nominal at the pins and the chip applies its own margins. Its
# arrivals keep the output load that was in place when the parasitics were
# read, and the clock-to-output tables add the load again (14 ps at SS with
# 4 fF), so the outputs are unloaded ahead of the SPEF.
set_load 0 [all_outputs]
read_spef -corner $corner $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set model $out_dir/${top}_$corner.lib.raw
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $model

utl::redirectFileBegin $out_dir/${top}_$corner.rpt
report_clock_min_period
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd

set raw [open $model]
set lib [open $out_dir/${top}_$corner.lib w]
puts $lib "/* [string repeat - 77]"
puts $lib "   ${top}_$corner.lib : [string toupper $corner] timing model, from make handoff (flow/timing_model.tcl)"
puts $lib "   [string repeat - 77] */"
fcopy $raw $lib
close $raw
close $lib
file delete $model
