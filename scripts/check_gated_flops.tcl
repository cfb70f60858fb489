# -----------------------------------------------------------------------------
# check_gated_flops.tcl : share of flops clocked through a clock gate
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_gated_flops.tcl, with CHECK_DB set to the
# database. A flop counts as gated when its clock pin leads back through
# buffers and inverters to the GCLK output of an ICG cell.
source flow/platform.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL  no database in CHECK_DB"
  exit 1
}
set design_db    $::env(CHECK_DB)
set gated_limit  90.0
set clock_ports  {core_clk apb_clk}

read_db $design_db
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock source of a pin
# -----------------------------------------------------------------------------
# Buffer and inverter masters are taken from Liberty
set repeaters [dict create]
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set repeaters $name [expr {[llength $cell] == 1 &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $repeaters $name]
}

# Returns gate, port:NAME, or what stopped the trace
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    if {![is_repeater $master]} {
      return logic:[$master getName]
    }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      return undriven
    }
  }
  return loop
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------
# Macros are registers to OpenSTA too, and are left out
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master eq "NULL" || [$master isBlock]} continue
  lappend flops [sta::sta_to_db_inst $cell]
}
if {![llength $flops]} {
  puts "FAIL  no flops found in $design_db"
  exit 1
}

set sources [dict create]
set ungated {}
foreach inst $flops {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set source "no CLK pin"
  } else {
    set source [clock_source $pin]
  }
  dict lappend sources $source [$inst getName]
  if {$source ne "gate"} {
    lappend ungated "[$inst getName] ($source)"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set total [llength $flops]
set gated [expr {[dict exists $sources gate] ? [llength [dict get $sources gate]] : 0}]
set share [expr {100.0 * $gated / $total}]

puts [format "flops                          %6d" $total]
foreach source [lsort [dict keys $sources]] {
  set label [expr {$source eq "gate" ? "through a clock gate" : $source}]
  puts [format "  %-28s %6d" $label [llength [dict get $sources $source]]]
}
foreach line [lrange $ungated 0 9] {
  puts "  not gated: $line"
}
puts [format "FIGURE gated_flop_share_pct    %6.2f" $share]

# A flop behind anything but repeaters and gates is reported, since its clock
# is then not one of the block's own clocks
set strays 0
foreach source [dict keys $sources] {
  if {$source ne "gate" && $source ni [lmap port $clock_ports {string cat port: $port}]} {
    incr strays [llength [dict get $sources $source]]
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set failures 0
if {$strays} {
  puts "FAIL  $strays flops have a clock from neither a gate nor a clock port"
  incr failures
}
if {$share < $gated_limit} {
  puts [format "FAIL  %.2f%% of flops gated, below the target of %.0f%%" $share $gated_limit]
  incr failures
}
if {$failures} {
  exit 1
}
puts [format "PASS  %.2f%% of flops gated, target %.0f%%, on %s" $share $gated_limit $design_db]
