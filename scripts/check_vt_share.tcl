# -----------------------------------------------------------------------------
# check_vt_share.tcl : SLVT share of the standard cells of a layout
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_vt_share.tcl, with CHECK_DB set to the database.
# The limit applies to standard cells without taps and fill. The share with
# them counted is printed beside it, and macros are counted in neither.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  no database in CHECK_DB"
  exit 1
}
set design_db $::env(CHECK_DB)
set slvt_limit 25.0

read_db $design_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $design_db holds no block"
  exit 1
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------
set cells      0
set physical   0
set slvt       0
set slvt_other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    incr slvt_other $is_slvt
    continue
  }
  incr cells
  incr slvt $is_slvt
}
if {!$cells} {
  puts "FAIL  $design_db holds no standard cells"
  exit 1
}

set share     [expr {100.0 * $slvt / $cells}]
set share_all [expr {100.0 * ($slvt + $slvt_other) / ($cells + $physical)}]
puts [format "standard cells              %7d" $cells]
puts [format "taps and fill               %7d" $physical]
puts [format "SLVT cells                  %7d" [expr {$slvt + $slvt_other}]]
puts [format "FIGURE slvt_share_pct       %7.2f   without taps and fill" $share]
puts [format "FIGURE slvt_share_all_pct   %7.2f   with taps and fill" $share_all]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$share > $slvt_limit} {
  puts [format "FAIL  SLVT share %.2f%% over the limit of %.0f%% on %s" $share $slvt_limit $design_db]
  exit 1
}
puts [format "PASS  SLVT share %.2f%% within %.0f%% on %s" $share $slvt_limit $design_db]
