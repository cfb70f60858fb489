# -----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching and detailed placement
# -----------------------------------------------------------------------------
source flow/platform.tcl
source flow/mirror.tcl
read_db $::env(GRID_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
read_sdc $::env(SDC_FUNC)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

# scan_en and test_mode are left free while the placement is repaired, so that
# their nets are buffered and the shift and test paths are repaired as well.
# The reports below hold them at their functional values again.
unset_case_analysis [get_ports {scan_en test_mode}]

set out_dir $::env(PLACE_DIR)

# -----------------------------------------------------------------------------
# First placement, scan chains and pins
# -----------------------------------------------------------------------------
# The buffers of the logic mapping are removed, and repair buffers again on
# placed wires
remove_buffers

global_placement -skip_io -density $::env(PLACE_DENSITY)

source flow/stitch.tcl

set pin_order {}
source flow/pins.tcl

buffer_ports

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set routability {}
if {$::env(PLACE_ROUTABILITY)} {
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_last_gasp -max_passes $::env(PLACE_REPAIR_PASSES)
}

detailed_placement
mirror::run $out_dir
check_placement -verbose -report_file_name $out_dir/placement.rpt

# Buffers added since the grid stage join the supply nets
global_connect

write_db $out_dir/$::env(DESIGN_TOP).odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

utl::redirectFileBegin $out_dir/timing.rpt
puts "Placed timing at the SS corner, functional mode, placement parasitics"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/area.rpt
report_design_area
report_cell_usage

# Threshold-voltage mix of the standard cells
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
foreach {flavour count} $flavours {
  puts [format "%-6s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
utl::redirectFileEnd

# Cells and macros, without the layers of the grid
save_image -resolution $::env(IMAGE_RESOLUTION) -display_option {Layers/* false} \
  $out_dir/$::env(DESIGN_TOP).png

# Congestion is estimated by a global route that is not kept
utl::redirectFileBegin $out_dir/global_route.log
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
utl::redirectFileEnd
