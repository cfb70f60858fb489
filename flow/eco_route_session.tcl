# -----------------------------------------------------------------------------
# eco_route_session.tcl : one attempt of the ECO's local detailed route
# -----------------------------------------------------------------------------
# openroad -exit flow/eco_route_session.tcl, started by eco_route::route with
# ECO_ROUTE_IN, ECO_ROUTE_NETS, ECO_ROUTE_DRC, ECO_ROUTE_STATUS, ECO_ROUTE_OUT,
# ECO_ROUTE_FILL and ECO_ROUTE_PLACEMENT set. The session exits normally
# after a routing error too; its status file tells the caller how the
# attempt ended.
source flow/platform.tcl
read_db $::env(ECO_ROUTE_IN)
set_platform_wires

set block  [ord::get_db_block]
set status [open $::env(ECO_ROUTE_STATUS) w]

# Wire signatures, to count the kept nets that the router moved
proc signatures {file} {
  global block
  set out [open $file w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $out "[$net getName] -"
    } else {
      set entries {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend entries [$wire getOpcode $i] [$wire getData $i]
      }
      puts $out "[$net getName] [$wire length]/[zlib crc32 [join $entries ,]]"
    }
  }
  close $out
}
signatures $::env(ECO_ROUTE_STATUS).before

# Nets of this attempt
set names {}
set list [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    lappend names $name
  }
}
close $list
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $status "result failed"
    puts $status "message net $name is not in the database"
    close $status
    exit
  }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route
# The error carries only its number, so the router's messages are caught,
# passed on to the log and searched for the pins without access point
utl::redirectStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) \
                     -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
set output [utl::redirectStringEnd]
puts -nonewline $output

if {$failed} {
  set pins {}
  foreach line [split $output "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  puts $status [expr {[dict size $pins] ? "result access" : "result failed"}]
  puts $status "message $message"
  foreach pin [dict keys $pins] {
    puts $status "pin $pin"
  }
  close $status
  exit
}

set report [open $::env(ECO_ROUTE_DRC)]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations == 0 && $::env(ECO_ROUTE_FILL) ne ""} {
  filler_placement $::env(ECO_ROUTE_FILL)
  check_placement -verbose -report_file_name $::env(ECO_ROUTE_PLACEMENT)
  global_connect
}
write_db $::env(ECO_ROUTE_OUT)
signatures $::env(ECO_ROUTE_STATUS).after
puts $status [expr {$violations ? "result violations" : "result clean"}]
puts $status "violations $violations"
close $status
