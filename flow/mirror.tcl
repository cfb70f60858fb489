# -----------------------------------------------------------------------------
# mirror.tcl : cell mirroring on a database read back from its file
# -----------------------------------------------------------------------------
# optimize_mirroring flips cells about their vertical axis where that shortens
# their nets. It visits its candidates in the order of a hash table keyed by
# the nets' memory addresses, and where two candidates share a net and their
# nets tie in length, the outcome depends on that order. In the session that
# built the tree, those addresses follow the session's history: two builds
# from an empty folder, equal up to this step, parted here by two cells
# (run R9). On a database read from its file the addresses follow the file,
# and the step then gave one result in every session tried (with and without
# address-space randomization).
#
# mirror::run therefore writes the database, runs the step in a session of
# its own (flow/mirror_session.tcl) that reads it back, and takes the
# orientations that session wrote into the running session, so that timing
# and parasitics go on from there.
namespace eval mirror {}

proc mirror::run {out_dir} {
  set db_file     $out_dir/mirror_input.odb
  set orient_file $out_dir/mirror.orient
  set log_file    $out_dir/mirror.log
  file delete -force $orient_file
  write_db $db_file
  set env_db  [list MIRROR_DB=$db_file MIRROR_OUT=$orient_file]
  # exec stops this session as well where the other one fails
  exec env {*}$env_db [info nameofexecutable] -no_init -no_splash -exit \
    -threads 1 -log $log_file flow/mirror_session.tcl > /dev/null
  set f [open $log_file r]
  foreach line [split [read $f] \n] {
    if {[string match {*DPL-002*} $line]} { puts $line }
  }
  close $f

  set block [ord::get_db_block]
  set f [open $orient_file r]
  set lines [split [string trim [read $f]] \n]
  close $f
  set header [lindex $lines 0]
  if {[lindex $header 0] ne "mirrored"} {
    utl::error FLW 130 "$orient_file: no header line"
  }
  set expected [lindex $header 1]
  set applied 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 2} {
      utl::error FLW 131 "$orient_file: unparsed line '$line'"
    }
    lassign $line name orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 132 "$orient_file: no instance $name in this session"
    }
    $inst setLocationOrient $orient
    incr applied
  }
  if {$applied != $expected} {
    utl::error FLW 133 "$orient_file: $applied orientations for $expected mirrored cells"
  }
  file delete $db_file
  utl::info FLW 134 "$applied cells take the orientation of the mirroring session"
  return $applied
}
