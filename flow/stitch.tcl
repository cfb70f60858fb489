# -----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------
# Sourced by the placement stage once a first global placement has given the
# flops their locations
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# North through the west half of a stripe and back south through the east
# half, so that both ends of the chain are near the scan pins on the south edge
proc order_chain {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  set chain {}
  foreach flop [concat $north $south] {
    lappend chain [lindex $flop 0]
  }
  return $chain
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  switch -- [clock_source [$inst findITerm CLK]] {
    core_clk { lappend core_flops $flop }
    apb_clk  { lappend apb_flops $flop }
    default  { utl::error FLW 30 "[$inst getName] has no clock port behind it" }
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# The core_clk flops are cut into vertical stripes of equal count, and the
# apb_clk flops form the last chain
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x  [lsort -real -index 1 $core_flops]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [order_chain [lrange $by_x $first $last]]
}
lappend chains [order_chain $apb_flops]

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# SDFH gives QN only, so every stage inverts the shifted data. Each scan_out
# port gets a buffer from the last QN in place of its tie.
set buffer_master [[ord::get_db] findMaster [lindex $::env(SCAN_OUT_BUFFER) 0]]
set orphans {}
set report [open $::env(PLACE_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-44s %s" chain clock length first last]

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    utl::error FLW 31 "scan chain $chain has no flops"
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The tie net may be shared by several ports, so the port gets a net of
  # its own and the old one is cleaned up once nothing reads it
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    lappend orphans [[[lindex [$old_net getITerms] 0] getInst] getName]
  }

  # A tie that still has loads keeps its net, which must not keep the name
  # of the port: the netlist writer would join the two
  if {[$old_net getName] eq "scan_out\[$chain\]"} {
    $old_net rename "scan_tie_$chain"
  }
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm [lindex $::env(SCAN_OUT_BUFFER) 1]] connect $previous
  [$buffer findITerm [lindex $::env(SCAN_OUT_BUFFER) 2]] connect $out_net
  set location [[lindex $flops end] getLocation]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == $::env(SCAN_APB_CHAIN) ? "apb_clk" : "core_clk"}]
  puts $report [format "%-6d %-9s %7d  %-44s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# Old scan_out drivers, and the ties behind them, once they drive nothing
while {[llength $orphans]} {
  set inst [$block findInst [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$inst eq "NULL"} continue
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    } else {
      lappend inputs $net
    }
  }
  if {$loads > 0} continue
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend orphans [[$iterm getInst] getName]
      }
    }
  }
}
