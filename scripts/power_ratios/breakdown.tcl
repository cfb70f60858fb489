# -----------------------------------------------------------------------------
# breakdown.tcl : standard-cell power of one workload window by cell class
# -----------------------------------------------------------------------------
# A diagnostic beside the power-ratio check, which it does not replace:
# openroad -exit scripts/power_ratios/breakdown.tcl, from make power-breakdown,
# with POWER_DB, POWER_SDC, POWER_SPEF (empty: placement estimate) and
# POWER_SAIF, the activity of one window written by the check. SS views.
source flow/platform.tcl
read_db $::env(POWER_DB)
set_platform_wires
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
utl::teeStringBegin
read_saif -scope power_top/bench/dut $::env(POWER_SAIF)
set text [utl::teeStringEnd]
if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
  puts "FAIL  no activity annotated from $::env(POWER_SAIF)"
  exit 1
}

# Classes: clock-tree cells by the kind in their name, clock gates, registers
# and logic by Vt, macros, physical cells
proc class_of {inst} {
  set name   [$inst getName]
  set master [$inst getMaster]
  set cell   [$master getName]
  set vt     [lindex [split $cell _] end]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^ctree_([a-z]+_clk)_([a-z]+)_} $name -> clock kind]} {
    return "tree $clock $kind $cell"
  }
  if {[string match ctree_scan_en* $name]} {
    return "test-enable tree"
  }
  if {[string match ICG* $cell]} {
    return "clock gate $cell"
  }
  if {[$master isSequential]} {
    return "register $vt"
  }
  if {[$master getType] ne "CORE"} {
    return physical
  }
  return "logic $vt"
}

set sums   [dict create]
set counts [dict create]
set scene  [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  set instance [sta::find_instance [$inst getName]]
  if {$instance eq "NULL"} continue
  set class [class_of $inst]
  dict incr counts $class
  set power [sta::instance_power $instance $scene]
  if {![dict exists $sums $class]} {
    dict set sums $class {0 0 0 0}
  }
  dict set sums $class [lmap a [dict get $sums $class] b $power {expr {$a + $b}}]
}

puts "window  $::env(POWER_SAIF), SS views, [expr {$::env(POWER_SPEF) ne "" ? "extracted" : "estimated"}] parasitics"
puts [format "%-40s %6s %10s %10s %10s %10s" class cells "internal" switching leakage total]
set cells {0 0 0 0}
foreach class [lsort [dict keys $sums]] {
  set power [dict get $sums $class]
  puts [format "%-40s %6d %10.1f %10.1f %10.1f %10.1f" $class [dict get $counts $class] \
    {*}[lmap x $power {expr {$x * 1e6}}]]
  if {$class ne "macro"} {
    set cells [lmap a $cells b $power {expr {$a + $b}}]
  }
}
puts [format "%-40s %6s %10.1f %10.1f %10.1f %10.1f  (uW)" "standard cells" "" \
  {*}[lmap x $cells {expr {$x * 1e6}}]]
