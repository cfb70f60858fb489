# -----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and hand-off views
# -----------------------------------------------------------------------------
source flow/corners.tcl
read_db $::env(RECOVER_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
set ::clock_tree_built 1

set out_dir $::env(FINAL_DIR)
set top     $::env(DESIGN_TOP)

# -----------------------------------------------------------------------------
# Database, DEF and netlist
# -----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches
global_connect
write_db  $out_dir/$top.odb
write_def $out_dir/$top.def

# Fillers and taps carry no logic and stay out of the netlist
set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_verilog -remove_cells $physical_cells $out_dir/$top.v
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $corner_names {
  write_spef $out_dir/${top}_$corner.spef
}
foreach corner $corner_names {
  read_spef -corner $corner $out_dir/${top}_$corner.spef
}
# The port budgets count from the mean clock arrival, so the SDC is read once
# the extracted parasitics are in
read_sdc $::env(SDC_FUNC)

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
utl::redirectFileBegin $out_dir/timing.rpt
report_corners "Final timing, functional mode, extracted parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes ss -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

save_image -resolution $::env(IMAGE_RESOLUTION) $out_dir/$top.png
