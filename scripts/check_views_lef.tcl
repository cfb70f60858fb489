# -----------------------------------------------------------------------------
# check_views_lef.tcl : LEF abstract against the final database
# -----------------------------------------------------------------------------
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

if {![file exists $::env(CHECK_LEF)]} {
  fail "$::env(CHECK_LEF) does not exist"
  exit 1
}

read_db $::env(FINAL_DB)
read_lef -library $::env(CHECK_LEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set top    $::env(DESIGN_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  fail "$::env(CHECK_LEF) has no macro $top"
  exit 1
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die $width x $height um"
}

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------
# Every block pin has the same shapes on the same layers in the abstract
proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $found]
}

set pin_shapes {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set pin_shapes [$mterm getName] [list [$mterm getSigType] [shapes $boxes]]
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_shapes $name]} {
    fail "$name is missing from the abstract"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  lassign [dict get $pin_shapes $name] type abstract_shapes
  if {$type ne [$bterm getSigType]} {
    fail "$name is $type in the abstract and [$bterm getSigType] in the database"
  }
  if {$abstract_shapes ne [shapes $boxes]} {
    fail "$name differs in shape or layer from the database"
  }
  if {$type eq "SIGNAL"} {
    incr signal_pins
  }
  dict unset pin_shapes $name
}
foreach name [dict keys $pin_shapes] {
  fail "$name is in the abstract but not in the database"
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
# The floorplan's pin plan: the streams on the east edge within the middle
# band of the core height, the APB, interrupt, resets, test and scan pins on
# the south edge within their band of the core width, and core_clk on the
# north edge next to the north-west corner. The first pattern that matches a
# pin gives its rule.
set core_x0     [microns [$core xMin]]
set core_y0     [microns [$core yMin]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]

set pin_plan [list \
  {s_axis_* m_axis_*} east $::env(PIN_LAYER_HORIZONTAL) \
    [expr {$core_y0 + $::env(STREAM_PINS_LOW) * $core_height}] \
    [expr {$core_y0 + $::env(STREAM_PINS_HIGH) * $core_height}] \
  {apb_* irq_* *_rst_n test_mode scan_*} south $::env(PIN_LAYER_VERTICAL) \
    [expr {$core_x0 + $::env(SOUTH_PINS_LOW) * $core_width}] \
    [expr {$core_x0 + $::env(SOUTH_PINS_HIGH) * $core_width}] \
  {core_clk} north $::env(PIN_LAYER_VERTICAL) 0.0 $::env(CLOCK_PIN_CORNER)]

proc edge_of {x0 y0 x1 y1} {
  global width height
  if {$x0 == 0.0}     { return west }
  if {$x1 == $width}  { return east }
  if {$y0 == 0.0}     { return south }
  if {$y1 == $height} { return north }
  return inside
}

# Side, layer and position along the edge (um) of every signal pin shape
set placed {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0   [microns [$box xMin]]
      set y0   [microns [$box yMin]]
      set x1   [microns [$box xMax]]
      set y1   [microns [$box yMax]]
      set side [edge_of $x0 $y0 $x1 $y1]
      set position [expr {$side in {east west} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      dict lappend placed [$mterm getName] [list $side [[$box getTechLayer] getName] $position]
    }
  }
}

foreach {patterns side layer low high} $pin_plan {
  set count 0
  dict for {name shapes} $placed {
    if {[info exists ruled($name)]} continue
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set ruled($name) 1
    incr count
    foreach shape $shapes {
      lassign $shape pin_side pin_layer position
      if {$pin_side ne $side || $pin_layer ne $layer} {
        fail "$name is on the $pin_side edge on $pin_layer, the plan gives the $side edge on $layer"
      }
      if {$position < $low || $position > $high} {
        fail "$name at [format %.3f $position] um lies outside [format %.3f $low] to [format %.3f $high] um"
      }
    }
  }
  if {!$count} {
    fail "no pin matches [join $patterns {, }]"
  }
}
foreach name [dict keys $placed] {
  if {![info exists ruled($name)]} {
    fail "$name has no place in the pin plan"
  }
}

# Pins by interface, positions along the edge from the south-west corner
set interfaces {
  "input stream"  {s_axis_*}
  "output stream" {m_axis_*}
  "APB"           {apb_p*}
  "apb_clk"       {apb_clk}
  "interrupt"     {irq_frame_done}
  "resets"        {*_rst_n}
  "scan"          {scan_in* scan_out* scan_en}
  "test_mode"     {test_mode}
  "core_clk"      {core_clk}
}
puts [format "%-14s %5s %-6s %-6s %10s %10s" interface pins side layer "from (um)" "to (um)"]
foreach {interface patterns} $interfaces {
  set count 0
  set sides {}
  set layers {}
  set positions {}
  dict for {name shapes} $placed {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    foreach shape $shapes {
      lassign $shape pin_side pin_layer position
      dict set sides $pin_side 1
      dict set layers $pin_layer 1
      lappend positions $position
    }
  }
  if {!$count} {
    fail "no pin of the $interface interface"
    continue
  }
  set positions [lsort -real $positions]
  puts [format "%-14s %5d %-6s %-6s %10.3f %10.3f" $interface $count [join [dict keys $sides] /] \
    [join [dict keys $layers] /] [lindex $positions 0] [lindex $positions end]]
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# grid.tcl makes the M9 straps the block's supply pins
set supply_layer M9
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    fail "$name is not a $type pin of the abstract"
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr straps
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        fail "$name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
  puts [format "%-16s %-6s %5d straps" $name $supply_layer $straps]
  if {!$straps} {
    fail "$name has no shape"
  }
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------
# Every routing layer up to the supply pins holds shapes of the block, so
# each must be blocked over the whole core
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] \
        && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    dict set blocked $layer 1
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {![dict exists $blocked $name]} {
    fail "$name is not blocked over the core"
  }
  if {$name eq $supply_layer} break
}

if {$failures} {
  puts "FAIL  $failures abstract checks"
  exit 1
}
puts "PASS  abstract of $width x $height um, $signal_pins signal pins on the pin plan, supplies on $supply_layer"
