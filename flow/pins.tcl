# -----------------------------------------------------------------------------
# pins.tcl : pin sides and pin placement
# -----------------------------------------------------------------------------
# Streams on the east edge at mid-height, the APB, interrupt, resets and scan
# on the south edge, and core_clk on the north edge next to the north-west
# corner, where the regional clock tap is. The caller sets pin_order.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set stream_low  [expr {$core_y0 + $::env(STREAM_PINS_LOW)  * $core_height}]
set stream_high [expr {$core_y0 + $::env(STREAM_PINS_HIGH) * $core_height}]
set south_low   [expr {$core_x0 + $::env(SOUTH_PINS_LOW)   * $core_width}]
set south_high  [expr {$core_x0 + $::env(SOUTH_PINS_HIGH)  * $core_width}]

set_io_pin_constraint -region right:$stream_low-$stream_high \
  -pin_names [ports {s_axis_* m_axis_*}]
set_io_pin_constraint -region bottom:$south_low-$south_high \
  -pin_names [ports {apb_* irq_* *_rst_n test_mode scan_*}]
set_io_pin_constraint -region top:0-$::env(CLOCK_PIN_CORNER) -pin_names core_clk

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks {*}$pin_order
