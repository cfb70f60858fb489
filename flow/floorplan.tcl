# -----------------------------------------------------------------------------
# floorplan.tcl : outline, pins, macro placement and blockages
# -----------------------------------------------------------------------------
source flow/platform.tcl
read_db $::env(SCAN_DIR)/$::env(DESIGN_TOP).odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Utilization is standard-cell plus macro area over core area, taken on the
# netlist before scan, so the outline does not move with the scan swap.
set cell_area  [[odb::dbDoubleProperty_find $block synth_cell_area_um2] getValue]
set macro_area [[odb::dbDoubleProperty_find $block synth_macro_area_um2] getValue]
set core_area  [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

set core_width  [expr {sqrt($core_area * $::env(CORE_ASPECT))}]
set core_height [expr {$core_width / $::env(CORE_ASPECT)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# A fixed outline (CORE_WIDTH and CORE_HEIGHT in um, since the RTL freeze)
# stands in place of the derived one
if {[string trim $::env(CORE_WIDTH)] ne ""} {
  set core_width  [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
  set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
}

set margin $::env(CORE_MARGIN)
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_platform_wires

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each macro is found by its master and its place in the hierarchy
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "$master $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Lower left corner on the site grid in x and with the pins on M4 tracks in y,
# rounded into the core. A macro turned by 180 degrees has its pins half a
# track pitch higher.
proc place_ram {inst x y orient} {
  global site_width x0 x1 y1 dbu
  set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set pitch 0.048
  set shift [expr {$orient in {R180 MX} ? 0.024 : 0.0}]
  set x [expr {$x0 + ceil(($x - $x0) / $site_width - 1e-6) * $site_width}]
  if {$x + $width > $x1 + 1e-6} {
    set x [expr {$x - $site_width}]
  }
  set y [expr {ceil(($y - $shift) / $pitch - 1e-6) * $pitch + $shift}]
  if {$y + $height > $y1 + 1e-6} {
    set y [expr {$y - $pitch}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set wide_width  [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set wide_height [expr {[[[ord::get_db] findMaster fakeram7_64x256] getHeight] / double($dbu)}]
set tall_width  [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu)}]
set tall_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set bank_width  [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($dbu)}]

# East region: three columns, pins facing the pixel path. The east column holds
# two banks in the corners and leaves the edge free at mid-height for the
# streams. The inner columns face it with an offset table below and a bank on
# top, and the band between them carries the pixel path to the centre.
set east_x   [expr {$x1 - $bank_width}]
set middle_x [expr {$east_x - $::env(EAST_CHANNEL) - $tall_width}]
set inner_x  [expr {$middle_x - $::env(INNER_CHANNEL) - $tall_width}]

place_ram [find_macro fakeram_256x64  *u_stat_bank0*]  $east_x   $y0 R0
place_ram [find_macro fakeram_256x64  *u_stat_bank1*]  $east_x   [expr {$y1 - $bank_height}] R0
place_ram [find_macro fakeram_256x128 *u_col_offset*]  $middle_x $y0 MY
place_ram [find_macro fakeram_256x64  *u_stat_bank2*]  $middle_x [expr {$y1 - $bank_height}] MY
place_ram [find_macro fakeram_256x128 *u_row_offset*]  $inner_x  $y0 MY
place_ram [find_macro fakeram_256x64  *u_stat_bank3*]  $inner_x  [expr {$y1 - $bank_height}] MY

# South-west and centre: u_dual and u_mean stacked on the west edge with their
# read bands adjacent, the lane array east of them, and u_primal facing it.
# u_primal stands off the south edge, where the APB and scan pins are.
set primal_x [expr {$inner_x - $::env(BACK_CHANNEL) - $wide_width}]
set primal_y [expr {$y0 + $::env(EDGE_STANDOFF)}]

set dual [find_macro fakeram7_64x256 *u_dual*]
place_ram $dual $x0 $y0 R180
place_ram [find_macro fakeram7_64x256 *u_mean*] $x0 [expr {[[$dual getBBox] yMax] / double($dbu)}] MY
place_ram [find_macro fakeram7_64x256 *u_primal*] $primal_x $primal_y R0

# North-centre: u_row_sum above u_primal, pins west to the weight unit
place_ram [find_macro fakeram_256x128 *u_row_sum*] $primal_x [expr {$y1 - $tall_height}] R0

# -----------------------------------------------------------------------------
# Channels between macros
# -----------------------------------------------------------------------------
# Narrow gaps between two macros would fill with logic that has no room to
# route, so they get soft blockages. Pin edges lose their rows in the tap stage.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set channel_limit [expr {round($::env(CHANNEL_LIMIT) * $dbu)}]
set channels 0
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set xl [expr {max([$a xMin], [$b xMin])}]
    set xh [expr {min([$a xMax], [$b xMax])}]
    set yl [expr {max([$a yMin], [$b yMin])}]
    set yh [expr {min([$a yMax], [$b yMax])}]
    if {$yl < $yh && $xl > $xh && $xl - $xh <= $channel_limit} {
      set blockage [odb::dbBlockage_create $block $xh $yl $xl $yh]
    } elseif {$xl < $xh && $yl > $yh && $yl - $yh <= $channel_limit} {
      set blockage [odb::dbBlockage_create $block $xl $yh $xh $yl]
    } else {
      continue
    }
    $blockage setSoft
    incr channels
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Spread at random within their sides until the placement gives them an order
set pin_order -random
source flow/pins.tcl

# -----------------------------------------------------------------------------
# Report and write
# -----------------------------------------------------------------------------
set report [open $::env(FLOORPLAN_DIR)/floorplan.rpt w]
puts $report [format "%-34s %10.3f" "synthesized cell area (um2)" $cell_area]
puts $report [format "%-34s %10.3f" "macro area (um2)" $macro_area]
puts $report [format "%-34s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $report [format "%-34s %10.3f x %.3f" "die (um)" [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts $report [format "%-34s %10.2f" "starting utilization (%)" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-34s %10d" "soft blockages in channels" $channels]
puts $report ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts $report [format "%-40s %-16s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $report

write_db $::env(FLOORPLAN_DIR)/$::env(DESIGN_TOP).odb
