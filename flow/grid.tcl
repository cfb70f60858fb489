# -----------------------------------------------------------------------------
# grid.tcl : well taps and the power grid from M1 to M9
# -----------------------------------------------------------------------------
source flow/platform.tcl
read_db $::env(FLOORPLAN_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows keep a pin channel beside each macro, and rows too short to hold their
# own taps are removed.
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_ROW_HALO_X) -halo_width_y $::env(MACRO_ROW_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell and macro grid
# -----------------------------------------------------------------------------
# M1 and M2 rails, M5 and M6 straps over cells and macros, M7 for the
# stack, and M8 and M9 meshes whose M9 straps are the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
  -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(M6_STRAP_WIDTH) -spacing $::env(M6_STRAP_SPACING) \
  -pitch $::env(M6_STRAP_PITCH) -offset $::env(M6_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
  -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
  -pitch $::env(M8_STRAP_PITCH) -offset $::env(M8_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
  -pitch $::env(M9_STRAP_PITCH) -offset $::env(M9_STRAP_OFFSET)

# The default via arrays break the V6 and V8 cut spacing of the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(V6_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(V8_CUT_PITCH)

# Macro supplies are M4 rails, reached from the M5 straps above them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [lrepeat 4 $::env(MACRO_GRID_HALO)]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set unconnected 0
set taps 0
foreach inst [$block getInsts] {
  if {[string match $::env(TAP_CELL) [[$inst getMaster] getName]]} {
    incr taps
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}

set report [open $::env(GRID_DIR)/grid.rpt w]
puts $report [format "%-34s %10d" "tap and end cells" $taps]
puts $report [format "%-34s %10d" "rows" [llength [$block getRows]]]
puts $report [format "%-34s %10d" "unconnected supply pins" $unconnected]
close $report

if {$unconnected > 0} {
  utl::error FLW 20 "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -error_file $::env(GRID_DIR)/vdd.rpt
check_power_grid -net VSS -error_file $::env(GRID_DIR)/vss.rpt

write_db $::env(GRID_DIR)/$::env(DESIGN_TOP).odb
