# -----------------------------------------------------------------------------
# mirror_session.tcl : optimize_mirroring in a session of its own
# -----------------------------------------------------------------------------
# Started by mirror::run (flow/mirror.tcl): reads the database MIRROR_DB,
# mirrors, and writes to MIRROR_OUT a header 'mirrored N' and one line
# 'instance orientation' for each cell whose orientation changed, in the
# order of the database.
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set changed {}
foreach inst [$block getInsts] {
  set orient [$inst getOrient]
  if {$orient ne [dict get $before [$inst getName]]} {
    lappend changed [list [$inst getName] $orient]
  }
}
set f [open $::env(MIRROR_OUT) w]
puts $f "mirrored [llength $changed]"
foreach entry $changed {
  puts $f $entry
}
close $f
