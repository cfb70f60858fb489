# -----------------------------------------------------------------------------
# eco_route.tcl : local detailed route of an ECO, one session per attempt
# -----------------------------------------------------------------------------
# eco_route::route routes the nets of the running database that have no
# wires, among the wires of every other net, and writes the routed database.
# Each attempt runs in a session of its own (flow/eco_route_session.tcl) on a
# database file. The detailed router keeps its design between calls in one
# session, and a call stopped by an error leaves its markers behind: run
# R10's second and third attempts carried the 336 markers of the first,
# stopped by DRT-1231 at 90% of its first iteration, through 61 iterations
# in which no worker found them, while the routing itself was clean from
# the 3rd iteration on.
#
#   eco_route::route -dir DIR -output DB [-nets NETS] [-reach DBU]
#                    [-attempts N] [-fill MASTERS] [-placement_report FILE]
#
# -nets lose their wires first (names or dbNet objects). An attempt that
# stops with DRT-1231 is followed by one on the same input, with the nets
# of the cells within 3 x -reach of each named pin's cell routed again too
# (clock nets excepted). An attempt that ends with violations is followed by
# one on its own result, with the nets that its report names routed again.
# The procedure stops with an FLW error when the last of -attempts is not
# clean, and returns a dict of attempts, nets routed again, kept nets that
# the router moved and the DRC report of the last attempt.
namespace eval eco_route {
  variable session flow/eco_route_session.tcl
}

# Every net named by a violation of a router's DRC report
proc eco_route::report_nets {file} {
  set nets {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[string match *srcs:* $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set nets $name 1
      }
    }
  }
  close $report
  return [dict keys $nets]
}

# Signal nets of the core cells within reach of an instance's outline
proc eco_route::nets_near {inst reach} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets {}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore]} continue
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco_route::read_status {file} {
  set status {}
  if {![file exists $file]} {
    return $status
  }
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(result|violations|message|pin) (.*)$} $line -> key value]} {
      close $input
      utl::error FLW 143 "unexpected line in the route status $file: $line"
    }
    dict lappend status $key $value
  }
  close $input
  return $status
}

proc eco_route::read_signatures {file} {
  set signatures {}
  set input [open $file]
  foreach line [split [read $input] "\n"] {
    # Net names carry backslashes, so the line is not read as a list
    set space [string last " " $line]
    if {$space > 0} {
      dict set signatures [string range $line 0 [expr {$space - 1}]] \
        [string range $line [expr {$space + 1}] end]
    }
  }
  close $input
  return $signatures
}

proc eco_route::route {args} {
  variable session
  sta::parse_key_args "eco_route::route" args \
    keys {-dir -output -nets -reach -attempts -fill -placement_report} flags {}
  foreach key {-dir -output} {
    if {![info exists keys($key)]} {
      utl::error FLW 140 "eco_route::route needs $key"
    }
  }
  set dir       $keys(-dir)
  set output    $keys(-output)
  set reach     [expr {[info exists keys(-reach)] ? $keys(-reach) : 0}]
  set attempts  [expr {[info exists keys(-attempts)] ? $keys(-attempts) : 3}]
  set fill      [expr {[info exists keys(-fill)] ? $keys(-fill) : ""}]
  set placement [expr {[info exists keys(-placement_report)] ? $keys(-placement_report) : "$dir/placement.rpt"}]
  set block [ord::get_db_block]

  # Caller's nets
  if {[info exists keys(-nets)]} {
    foreach item $keys(-nets) {
      set net [expr {[string match _*_p_odb__dbNet $item] ? $item : [$block findNet $item]}]
      if {$net eq "NULL"} {
        utl::error FLW 147 "eco_route::route: net $item is not in the database"
      }
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      dict set routed [$net getName] 1
    }
  }

  set input $dir/route_1_in.odb
  write_db $input
  set extra {}
  set access {}
  for {set attempt 1} {1} {incr attempt} {
    set prefix $dir/route_$attempt
    set names [open $prefix.nets w]
    puts -nonewline $names [join $extra "\n"]
    close $names
    foreach name $extra {
      dict set routed $name 1
    }
    utl::info FLW 141 "attempt $attempt: [dict size $routed] nets without wires or named for routing, in a session of its own ($prefix.log)"

    file delete -force $prefix.status $prefix.odb
    set environment [list ECO_ROUTE_IN=$input ECO_ROUTE_NETS=$prefix.nets \
                       ECO_ROUTE_DRC=$prefix.drc.rpt ECO_ROUTE_STATUS=$prefix.status \
                       ECO_ROUTE_OUT=$prefix.odb ECO_ROUTE_FILL=$fill \
                       ECO_ROUTE_PLACEMENT=$placement]
    if {[catch {exec env {*}$environment openroad -no_init -no_splash -exit \
                  -log $prefix.log $session > /dev/null 2>@ stderr} message]} {
      utl::error FLW 142 "attempt $attempt: the route session stopped ($message), see $prefix.log"
    }
    set status [read_status $prefix.status]
    if {![dict exists $status result]} {
      utl::error FLW 142 "attempt $attempt: the route session wrote no status, see $prefix.log"
    }
    set result [lindex [dict get $status result] 0]
    if {$attempt == 1} {
      set first $prefix.status.before
    }

    switch -- $result {
      clean {
        break
      }
      violations {
        set count [lindex [dict get $status violations] 0]
        if {$attempt >= $attempts} {
          utl::error FLW 144 "the ECO's route left $count violations after $attempt attempts (see $prefix.drc.rpt)"
        }
        set extra {}
        foreach name [report_nets $prefix.drc.rpt] {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            utl::error FLW 147 "net $name of $prefix.drc.rpt is not in the database"
          }
          if {![$net isSpecial]} {
            lappend extra $name
          }
        }
        if {![llength $extra]} {
          utl::error FLW 144 "the ECO's route left $count violations that name no signal net (see $prefix.drc.rpt)"
        }
        set input $prefix.odb
        utl::warn FLW 145 "attempt $attempt: $count violations, [llength $extra] nets that they name routed again"
      }
      access {
        set pins [dict get $status pin]
        if {$attempt >= $attempts} {
          utl::error FLW 146 "the ECO's route stopped on pins without access point after $attempt attempts: $pins"
        }
        # The input stays, so the nets added so far are kept
        foreach pin $pins {
          set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
          set inst [$block findInst $name]
          if {$inst eq "NULL"} {
            utl::error FLW 147 "pin $pin without access point is not on an instance of the database"
          }
          foreach net [nets_near $inst [expr {3 * $reach}]] {
            dict set access $net 1
          }
        }
        set extra [dict keys $access]
        utl::warn FLW 148 "attempt $attempt: DRT-1231 on $pins, [llength $extra] nets around them routed again on the same input"
      }
      default {
        set message [expr {[dict exists $status message] ? [dict get $status message] : ""}]
        utl::error FLW 142 "attempt $attempt: the route session failed ($message), see $prefix.log"
      }
    }
  }

  # Kept nets that the router moved
  set before [read_signatures $first]
  set after  [read_signatures $prefix.status.after]
  set moved 0
  dict for {name signature} $before {
    if {![dict exists $routed $name] && [dict get $after $name] ne $signature} {
      incr moved
    }
  }
  file copy -force $prefix.odb $output
  file copy -force $prefix.drc.rpt $dir/drc.rpt
  utl::info FLW 149 "the ECO's route is clean after $attempt attempts: [dict size $routed] nets routed\
    again, $moved other nets moved by the router, of [dict size $before] signal and clock nets"
  return [dict create attempts $attempt routed [dict size $routed] moved $moved report $prefix.drc.rpt]
}
