# -----------------------------------------------------------------------------
# groute.tcl : global route and repair at two corners
# -----------------------------------------------------------------------------
source flow/corners.tcl
read_db $::env(CTS_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

set out_dir $::env(GROUTE_DIR)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# Overflow stops the stage here, before any repair or detailed route
global_route -congestion_iterations $::env(ROUTE_GLOBAL_PASSES) \
  -congestion_report_file $out_dir/congestion.rpt -verbose

# The tree was balanced on placement estimates. With ROUTE_CLOCK_PADS, the
# pad buffers are evened out once more on the global routes, and the block
# is then routed globally once more (an incremental route stopped with
# EST-0104 after the pads). The global-route estimate of the clock nets
# reads about 25 ps later than the placement estimate, and in run R6 two of
# the round's pads made u_weight.histogram[21][9] the latest register at
# 376.5 ps. With the tree of runs Q2 and Q3 the round did not raise the
# extracted insertion delay (340.0 ps with it, 341.5 ps without), and the
# repair on the global routes then sees the tree that it times: without the
# round it ended at -23.0 ps and the routed layout at -36.6 ps (run Q3),
# with it at +1.0 and +13.0 ps (run Q2). The round stays on.
if {$::env(ROUTE_CLOCK_PADS)} {
  source flow/clock_tree.tcl
  foreach clock {core_clk apb_clk} {
    ptree::pad $clock -global_routing
  }
  detailed_placement
  ptree::write_report $out_dir/clock_pads.rpt
  # The global-route parasitics of the pads go stale with the new route, and
  # the router stops with EST-0104 unless the estimate is reset first
  estimate_parasitics -placement
  global_route -congestion_iterations $::env(ROUTE_GLOBAL_PASSES) \
    -congestion_report_file $out_dir/congestion_padded.rpt -verbose
}

estimate_parasitics -global_routing
utl::redirectFileBegin $out_dir/timing_global.rpt
report_corners "Timing after global route, functional mode, estimated parasitics"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
utl::redirectFileEnd

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------
# Functional mode only, as in the clock tree stage
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_last_gasp -max_passes $::env(ROUTE_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFERS)

# Long-wire buffers can land over a macro, further from a row than the
# default search reaches (DPL-0036 on five wire buffers)
global_route -start_incremental
detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
utl::redirectFileBegin $out_dir/timing_repaired.rpt
report_corners "Timing after repair on global routes, functional mode, estimated parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
utl::redirectFileEnd

global_connect

# Detailed route only once setup is nearly met: below the limit the stage
# fails and writes no database
set setup_slack [sta::worst_slack -max -corner ss]
if {$setup_slack < -$::env(ROUTE_SETUP_LIMIT)} {
  utl::error FLW 70 "setup slack $setup_slack ps at SS after global route is below\
    -$::env(ROUTE_SETUP_LIMIT) ps, so the design is not routed in detail"
}
write_db $out_dir/$::env(DESIGN_TOP).odb

