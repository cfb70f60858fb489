# -----------------------------------------------------------------------------
# boundary_report.tcl : mean clock arrival and port hold on the final layout
# -----------------------------------------------------------------------------
# openroad -exit scripts/boundary_report.tcl, from make boundary-report, with
# REPORT_CORNER (ss, tt or ff) set. One corner is loaded a session, as the
# views are written. It prints the mean clock arrival of each clock, which
# the port budgets count from (the SDC's at_mean_arrival picks the register
# nearest it), the late clock arrival at the register and SRAM clock pins of
# each unit (derates included, as check_clock_tree.tcl measures them), and
# the two worst hold paths from the data inputs and to the outputs, on the
# extracted parasitics. It reports and judges nothing.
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

# Units are the top-level instances, and the solver's lanes each one
set units [dict create]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
  set name [get_full_name $pin]
  regsub {[./\[].*} $name "" unit
  if {[regexp {^u_solver\.g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set unit "u_solver lane $lane"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 1e30 -1e30 0.0 0]
  }
  lassign [dict get $units $unit] least most sum count
  dict set units $unit [list [expr {min($least, $arrival)}] [expr {max($most, $arrival)}] \
    [expr {$sum + $arrival}] [expr {$count + 1}]]
}
puts "LATENCY BY UNIT ($report_corner, late rising edge, derates included)"
puts [format "%-22s %6s %9s %9s %9s" unit sinks min mean max]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] least most sum count
  puts [format "%-22s %6d %9.1f %9.1f %9.1f" $unit $count $least [expr {$sum / $count}] $most]
}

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
