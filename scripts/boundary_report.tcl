# -----------------------------------------------------------------------------
# boundary_report.tcl : mean clock arrival and port hold on the final layout
# -----------------------------------------------------------------------------
# openroad -exit scripts/boundary_report.tcl, from make boundary-report, with
# REPORT_CORNER (ss, tt or ff) set. One corner is loaded a session, as the
# views are written. It prints the mean clock arrival of each clock, which
# the port budgets count from (the SDC's at_mean_arrival picks the register
# nearest it), and the two worst hold paths from the data inputs and to the
# outputs, on the extracted parasitics. It reports and judges nothing.
set report_corner $::env(REPORT_CORNER)
if {$report_corner ni {ss tt ff}} {
  puts "FAIL  REPORT_CORNER = $report_corner is none of ss, tt and ff"
  exit 1
}
if {$report_corner eq "tt"} {
  foreach list {LIB_LOGIC LIB_SEQ LIB_CLOCK LIB_RTL_CELLS LIB_GATES LIB_RECOVER} {
    set ::env($list) [string map {_SS_ _TT_} $::env($list)]
  }
}
set sta_corner [expr {$report_corner eq "ff" ? "ff" : "ss"}]
set corner_names $sta_corner
source flow/corners.tcl
read_db $::env(FINAL_DB)
set_platform_wires
set ::clock_tree_built 1
set spef $::env(FINAL_DIR)/$::env(DESIGN_TOP)_$sta_corner.spef
if {![file exists $spef]} {
  puts "FAIL  $spef does not exist"
  exit 1
}
# The SDC is read after the parasitics, so that the mean is that of the
# extracted layout
read_spef -corner $sta_corner $spef
read_sdc $::env(SDC_FUNC)

puts [format "MEAN %s core_clk %.1f apb_clk %.1f" $report_corner \
  [mean_clock_arrival core_clk] [mean_clock_arrival apb_clk]]

set inputs {}
foreach port [all_inputs] {
  if {![string match *clk [get_full_name $port]]} {
    lappend inputs $port
  }
}
puts "HOLD FROM INPUTS ($report_corner)"
report_checks -path_delay min -from $inputs -group_path_count 2 -format end
puts "HOLD TO OUTPUTS ($report_corner)"
report_checks -path_delay min -to [all_outputs] -group_path_count 2 -format end
puts "DONE  boundary report at $report_corner"
