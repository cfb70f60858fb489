# -----------------------------------------------------------------------------
# extract.tcl : parasitics and global routes of a routed database
# -----------------------------------------------------------------------------
# openroad -exit flow/extract.tcl, with EXTRACT_DB and EXTRACT_SPEF set, and
# EXTRACT_SEGMENTS for the global routes. Extraction drops the router's
# patches from the database in memory, so it runs apart from any session that
# writes the database.
source flow/platform.tcl
read_db $::env(EXTRACT_DB)
set_platform_wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# The global router skips every net that has wires, so the wires are dropped
# in memory and each net is routed globally to the pin access points of the
# detailed route
if {[info exists ::env(EXTRACT_SEGMENTS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations $::env(ROUTE_GLOBAL_PASSES)
  grt::write_segments $::env(EXTRACT_SEGMENTS)
}
