# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database, on extracted parasitics
# -----------------------------------------------------------------------------
# The route stage repairs on global-route estimates. This stage extracts the
# routed layout, repairs what is left at SS and FF (hold first, then setup)
# and routes only the nets that the repair changed, and those of the cells
# beside changed cells. Cells that were there before stay where they are;
# new and resized cells are legalized around them. The clock tree is not
# padded again here: pads on the extracted wires raised the latest register
# from 413 ps to 462 ps (run E1).
source flow/corners.tcl
read_db $::env(ROUTE_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
set ::clock_tree_built 1
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

set block   [ord::get_db_block]
set out_dir $::env(ECO_DIR)

# Fillers without metal above the rails, one set for each Vt, so that they
# break no routed spacing
proc fill {} {
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose -report_file_name $::env(ECO_DIR)/placement.rpt
  global_connect
}

# With ECO_ENABLE at 0 the routed database is only filled
if {!$::env(ECO_ENABLE)} {
  utl::warn FLW 102 "ECO_ENABLE is 0: the routed database is filled and passed on"
  fill
  write_db $out_dir/$::env(DESIGN_TOP).odb
  exit
}

# Every driver with loads must have extracted parasitics. A driver without
# loads (the spare SRAM outputs) is the only one the annotation report may
# list, and a report that does not parse stops the stage.
proc check_annotation {tag} {
  global block
  set spare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getTermCount] != 1} continue
    foreach iterm [$net getITerms] {
      dict set spare [string map {\\ {}} [$iterm getName]] 1
    }
    foreach bterm [$net getBTerms] {
      dict set spare [string map {\\ {}} [$bterm getName]] 1
    }
  }

  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set report [utl::redirectStringEnd]

  set headers 0
  set counted 0
  set listed  {}
  set missing {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr headers
      incr counted $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
      lappend listed $pin
      if {![dict exists $spare $pin]} {
        lappend missing $pin
      }
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 108 "$tag parasitics: unexpected line in the annotation report: $line"
    }
  }
  if {$headers != 2 || $counted != [llength $listed]} {
    utl::error FLW 109 "$tag parasitics: the annotation report lists [llength $listed]\
      drivers for a count of $counted in $headers totals"
  }
  if {[llength $missing]} {
    utl::error FLW 106 "$tag parasitics: [llength $missing] drivers with loads are not\
      extracted, among them [lrange $missing 0 4]"
  }
  utl::info FLW 110 "$tag parasitics: all drivers with loads extracted,\
    [llength $listed] spare outputs without"
}

# Parasitics come from a session of their own (flow/extract.tcl), since
# extraction drops the router's patches from the database in memory
proc extract {db tag {segments {}}} {
  global corner_names
  set spef $::env(ECO_DIR)/${tag}.spef
  set inputs [list EXTRACT_DB=$db EXTRACT_SPEF=$spef]
  if {$segments ne ""} {
    lappend inputs EXTRACT_SEGMENTS=$segments
  }
  exec env {*}$inputs openroad -no_init -no_splash -exit \
    -log $::env(ECO_DIR)/extract_${tag}.log flow/extract.tcl > /dev/null 2>@ stderr
  foreach corner $corner_names {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean clock arrival, which the SDC finds
  # on the parasitics that it sees, and an input delay with a reference pin
  # cannot be replaced: so the SDC is read once, on the first extraction.
  # Read before it, its reference register left an input path of run R7 at
  # +71.9 ps in the flow and -7.0 ps at sign-off.
  global sdc_read
  if {![info exists sdc_read]} {
    read_sdc $::env(SDC_FUNC)
    set sdc_read 1
  }
  check_annotation $tag
}

set segments $out_dir/routed.segments
extract $::env(ROUTE_DIR)/$::env(DESIGN_TOP).odb routed $segments
utl::redirectFileBegin $out_dir/timing_before.rpt
report_corners "Routed timing before the ECO, functional mode, extracted parasitics"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
utl::redirectFileEnd

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Existing cells are locked, so only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}

# Instance pins of each net, for the guides kept below
proc terms {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName}]
}
set terms_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set terms_before [$net getName] [terms $net]
  }
}

remove_fillers

# The resizer builds the tree of a net that it changes on the net's global
# route, and a routed database leaves the global router without routes.
# Setup repair stopped with RSZ-0074 for that reason (net8698, whose tree
# reached 1 of its 22 loads, run R4). The routes of the extraction session
# are read in, and read_segments stops on a broken route or on a pin that a
# route misses (GRT-0262, GRT-0263).
grt::read_segments $segments
set routes [open $segments]
set routed {}
foreach line [split [read $routes] "\n"] {
  if {$line ni {"" ( )} && [string first " " $line] < 0} {
    dict set routed $line 1
  }
}
close $routes
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && ![dict exists $routed [$net getName]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 105 "[llength $unrouted] nets have no global route for the repair,\
    among them [lrange $unrouted 0 4]"
}
utl::info FLW 111 "[dict size $routed] nets with global routes for the repair"

global_route -start_incremental

# Nets that the router left with violations lose their wires, and their
# non-default rule where they have one: the double-width rule broke the M5
# rectangle rule on a top net of the clock tree (run R1)
# Every net named by a violation of a router's DRC report
proc report_nets {file} {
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
proc report_count {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
set drc_nets {}
foreach name [report_nets $::env(ROUTE_DIR)/drc.rpt] {
  dict set drc_nets $name 1
}
foreach name [dict keys $drc_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 103 "net $name of the route's DRC report is not in the database"
  }
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 104 "[dict size $drc_nets] nets with routing violations routed again"

# A repair that stops ends the stage without a database, and the run with it
proc repair {args} {
  if {[catch {repair_timing {*}$args} message]} {
    utl::error FLW 107 "repair_timing $args stopped ($message): the ECO writes no database"
  }
}
repair -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(CTS_HOLD_BUFFERS)
repair -setup -skip_last_gasp -max_passes $::env(ECO_REPAIR_PASSES) \
  -setup_margin $::env(ECO_SETUP_MARGIN)

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
utl::info FLW 100 "[llength $changed] cells added or resized by the ECO"

# New and resized cells keep ECO_PADDING sites free on each side, so that
# they do not close the pin access of a neighbour: in run Q3 the route
# stopped with DRT-1231 on an SE pin beside new cells
if {[llength $changed] && $::env(ECO_PADDING) > 0} {
  # set_placement_padding -instances reads names as patterns, and register
  # names carry brackets, so each instance gets its padding directly
  foreach inst $changed {
    dpl::set_padding_inst $inst $::env(ECO_PADDING) $::env(ECO_PADDING)
  }
}
detailed_placement -max_displacement $::env(ROUTE_DISPLACEMENT)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before $name] 1]
  }
}

# Nets of added, resized or moved cells lose their wires and are routed
# again, and so do the nets of the cells beside them (within ECO_NEIGHBOUR
# um of a changed cell's outline): the detailed route stopped with DRT-1231
# on the SE pin of a register next to new hold buffers (run E1), a pin
# whose own net had kept its wires
set dirty {}
proc mark_nets {inst {clocks 1}} {
  upvar #0 dirty dirty
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($clocks || [$net getSigType] ne "CLOCK")} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach inst $changed {
  mark_nets $inst
}
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_NEIGHBOUR) * $dbu)}]
set bin   [expr {5 * $dbu}]
set bins  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins "$bx $by"]} continue
      foreach other [dict get $bins "$bx $by"] {
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
        mark_nets $other 0
        incr neighbours
      }
    }
  }
}
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
# The nets around the changed cells, routed again among the wires of all
# the others, left violations that no further attempt moved: run Q4 at
# 1,071, and run R10, where two hold buffers and their neighbours' nets (up
# to 43 pins and 37 um long) stuck at 336 markers for 61 iterations, and
# at 54 with only the neighbours' nets under 10 um. Every wire of the
# block routed again on its guides, with the same two buffers, ended at
# none. With ECO_ROUTE_ALL, every signal and clock net is therefore routed
# again once the ECO changes a cell; the nets whose pins stayed keep their
# guides.
if {[llength $changed] && $::env(ECO_ROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
destroy_wires [dict values $dirty]
utl::info FLW 101 "[dict size $dirty] nets routed again, of [llength $changed] changed cells and $neighbours cells beside them"

# The incremental route writes the global routes of the repair as the
# guides of every net, and the detailed router then routed the nets beside
# the changed cells along other paths (run E4, -0.9 ps where R5 had +5.1 ps
# with the same cells). A net whose pins stayed where they were therefore
# gets its former guides back, in their former order. Its pins stayed when it joins the same
# instance pins as before the repair, and each of those instances kept its
# place and its cell or changed only its threshold voltage.
proc same_pins {net} {
  global before terms_before
  set name [$net getName]
  if {![dict exists $terms_before $name] || [terms $net] ne [dict get $terms_before $name]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [dict get $before [$inst getName]] master status location
    set footprints [lmap cell [list $master [[$inst getMaster] getName]] {
      regsub {_ASAP7_75t_(R|L|SL)$} $cell {}
    }]
    if {[lindex $footprints 0] ne [lindex $footprints 1] || [$inst getLocation] ne $location} {
      return 0
    }
  }
  return 1
}
set kept {}
set moved 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $dirty [$net getName]] && ![same_pins $net]} {
    incr moved
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  lappend kept $net $guides
}

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Each new guide goes to the head of the net's list, and the detailed
# router's result depends on the order
foreach {net guides} $kept {
  $net clearGuides
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer box congested term
    [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $term
  }
}
utl::info FLW 112 "$moved nets with new or moved pins routed on new guides"

# A pin left without an access point beside the new cells stops the router
# with DRT-1231 (run C1, the SE pin of an untouched register). The nets of
# that cell and of the cells around it then lose their wires too, and the
# route is run again, at most ECO_ROUTE_ATTEMPTS times in all. A route that
# ends with violations is run again in the same way on the nets that its
# report names: in run Q3 the second attempt stopped improving at 1,035
# violations, which the stage then passed on. The stage stops where the
# last attempt leaves any.
proc cells_near {inst reach} {
  global block
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore]} continue
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
    lappend found $other
  }
  return $found
}

for {set attempt 1} {1} {incr attempt} {
  # The error carries only its number, so the router's messages are caught
  # and passed on to the log
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/drc.rpt \
                       -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {!$failed} {
    set violations [report_count $out_dir/drc.rpt]
    if {$violations == 0} {
      break
    }
    if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
      utl::error FLW 116 "detailed route of the ECO left $violations violations after $attempt attempts (see $out_dir/drc.rpt)"
    }
    set dirty {}
    foreach name [report_nets $out_dir/drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 117 "net $name of the ECO's DRC report is not in the database"
      }
      if {![$net isSpecial]} {
        $net setNonDefaultRule NULL
        dict set dirty $name $net
      }
    }
    destroy_wires [dict values $dirty]
    utl::warn FLW 118 "attempt $attempt: $violations violations, [dict size $dirty] nets routed again"
    continue
  }
  set pins {}
  foreach line [split $output "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $line -> pin_inst]} {
      dict set pins $pin_inst 1
    }
  }
  if {$attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![dict size $pins]} {
    utl::error FLW 113 "detailed route of the ECO stopped ($message)"
  }
  set dirty {}
  foreach pin_inst [dict keys $pins] {
    set inst [$block findInst $pin_inst]
    if {$inst eq "NULL"} {
      utl::error FLW 114 "detailed route of the ECO stopped on $pin_inst, which is not in the design"
    }
    foreach near [cells_near $inst [expr {3 * $reach}]] {
      mark_nets $near 0
    }
  }
  destroy_wires [dict values $dirty]
  utl::warn FLW 115 "attempt $attempt: [dict keys $pins] without access point,\
    [dict size $dirty] nets around them routed again"
}

fill

write_db $out_dir/$::env(DESIGN_TOP).odb

extract $out_dir/$::env(DESIGN_TOP).odb repaired
utl::redirectFileBegin $out_dir/timing_after.rpt
report_corners "Routed timing after the ECO, functional mode, extracted parasitics"
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1
utl::redirectFileEnd
