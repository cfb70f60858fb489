# -----------------------------------------------------------------------------
# eco_edit.tcl : procedures of the functional ECO's sessions
# -----------------------------------------------------------------------------
# The caller sets block, db, dbu, prefix and out_dir.
source flow/eco_route.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The database escapes brackets that are not a bus index
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 161 "net $name of the plan is not in the database"
  }
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 162 "instance $name of the plan is not in the database"
  }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 163 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

set filled 0
proc covers {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
proc legalize {cells vacated tag} {
  global block db dbu prefix filled out_dir
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_orients {}
  foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set window [expr {round($::env(FEC_FILL_WINDOW) * $dbu)}]
  set freed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
    set box [$inst getBBox]
    foreach new_inst $cells {
      set new_box [$new_inst getBBox]
      if {abs([$box xMin] - [$new_box xMin]) < $window && abs([$box yMin] - [$new_box yMin]) < $window} {
        lappend freed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                         [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::env(FEC_DISPLACEMENT)
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }

  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach filler $freed {
    lassign $filler name master location orient status
    set master [$db findMaster $master]
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    if {[covers $boxes $x $y $x1 $y1]} {
      regexp {_(R|L|SL)$} [$master getName] -> vt
      lappend vacated [list $x $y $x1 $y1 $vt]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  set sites 0
  foreach rect $vacated {
    lassign $rect x0 y0 x1 y1 vt
    set master [$db findMaster FILLERxp5_ASAP7_75t_$vt]
    for {set x $x0} {$x < $x1} {incr x $site_width} {
      if {[covers $boxes $x $y0 [expr {$x + $site_width}] $y1]} continue
      # A later session counts on from the fillers of an earlier one
      incr filled
      while {[$block findInst ${prefix}fill$filled] ne "NULL"} {
        incr filled
      }
      incr sites
      set inst [odb::dbInst_create $block $master ${prefix}fill$filled]
      $inst setOrient [dict get $row_orients $y0]
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  utl::info FLW 172 "$tag: [expr {[llength $freed] - $restored}] fillers under new cells removed,\
    $sites one-site fillers in the sites left"
  check_placement -verbose -report_file_name $out_dir/placement_$tag.rpt
}

# The nets whose pins changed lose their wires and get new guides, and every
# other net keeps its wires and its guides in their former order
proc route_changes {pins_before tag {cells {}}} {
  global block out_dir dbu
  set moved {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
  set dirty {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [net_pins $net] ne [dict get $pins_before $name]
        || [dict exists $moved $name]} {
      dict set dirty $name $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $dirty [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isConnectedToTerm]]
    }
    lappend kept $net $guides
  }
  utl::info FLW 173 "$tag: [dict size $dirty] nets with new or changed pins routed again"
  set report [open $out_dir/rerouted_$tag.txt w]
  puts $report [join [lsort [dict keys $dirty]] \n]
  close $report

  global_route -end_incremental -congestion_report_file $out_dir/congestion_$tag.rpt
  foreach {net guides} $kept {
    $net clearGuides
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer box congested term
      [odb::dbGuide_create $net $layer $via_layer $box $congested] setIsConnectedToTerm $term
    }
  }

  # Each attempt of the detailed route runs in a session of its own
  file mkdir $out_dir/route_$tag
  eco_route::route -dir $out_dir/route_$tag -output $out_dir/routed_$tag.odb \
    -reach [expr {round($::env(FEC_REACH) * $dbu)}] -attempts $::env(FEC_ROUTE_ATTEMPTS) \
    -placement_report $out_dir/placement_route_$tag.rpt
}
