# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins and repair at two corners
# -----------------------------------------------------------------------------
source flow/corners.tcl

read_db $::env(PLACE_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
read_sdc $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set out_dir $::env(CTS_DIR)

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the flops. Their clock pins are taken off before the tree
# and joined to the register tree of their clock afterwards.
set sram_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
utl::info FLW 50 "[llength $sram_pins] SRAM clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The RTL and synthesis give ICGx1 RVT gates, which are slow at SS and make
# two gate levels cost over 110 ps. Every gate takes the stronger LVT gate of
# the same function before the tree is built.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::info FLW 52 "$gates clock gates are $::env(CTS_GATE_CELL)"

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The SRAM clock pins are off the tree here, so only flops and clock gates are
# sinks. Each gate output gets a tree of its own, and the gate levels are
# balanced against the ungated flops. The nets get no non-default rule,
# because repair after the tree can stop on them with ODB-0445.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -apply_ndr $::env(CTS_NDR) \
  -repair_clock_nets

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, driven by the net
# that feeds the nearest register leaf buffer of its old clock net. The SRAM
# is then clocked one buffer below that net, as the flops of the leaf are.
# Hanging the pin on the leaf net itself would add a long wire to a loaded
# leaf (145 ps on u_dual).
proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [$cell is_buffer]}]
}

# Leaf nets below a net that clock flops other than clock gates
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_buffer $master]} {
        # Dummy loads of the tree builder drive nothing
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set dbu           [$block getDbUnitsPerMicron]
set core          [$block getCoreArea]
set sram_master   [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_offset   [expr {round($::env(CTS_SRAM_OFFSET) * $dbu)}]
set sram_report   {}
foreach entry $sram_pins {
  lassign $entry iterm old_net
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [tree_leaves $old_net] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no register leaf of [$old_net getName] for [$macro getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  # Beside the pin edge, outside the pin channel, and inside the core
  set box [$macro getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $sram_offset}]
  } else {
    set x [expr {[$box xMax] + $sram_offset}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$sram_master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$sram_master getHeight], $pin_y))}]

  set buffer [odb::dbInst_create $block $sram_master "clkbuf_sram_[$macro getId]"]
  set net    [odb::dbNet_create $block "clknet_sram_[$macro getId]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend sram_report [list [$macro getName] [$parent getName] \
    [expr {$best_distance / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Propagated clocks and repair
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_last_gasp -max_passes $::env(CTS_REPAIR_PASSES) \
  -setup_margin $::env(CTS_SETUP_MARGIN)

# Repair runs in functional mode, in which Liberty keeps the hold checks of
# the SI pins. The chains link flops of every branch, so the skew of the tree
# turns into hold misses there, and the buffer limit is raised for them.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFERS)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out_dir/placement.rpt
global_connect

write_db $out_dir/$::env(DESIGN_TOP).odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement

utl::redirectFileBegin $out_dir/timing.rpt
report_corners "Timing after the tree, functional mode, placement parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -scenes ss -digits 1
report_clock_latency -scenes ss -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/paths.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
utl::redirectFileEnd

set report [open $out_dir/sram_clocks.rpt w]
puts $report [format "%-40s %-40s %s" macro "parent net" "leaf distance (um)"]
foreach row $sram_report {
  puts $report [format "%-40s %-40s %8.1f" {*}$row]
}
close $report

utl::redirectFileBegin $out_dir/area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# Clock buffers, clock gates, flops and macros
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Instances/* false} \
  -display_option {{Instances/StdCells/Clock tree/*} true} \
  -display_option {Instances/StdCells/Sequential true} \
  -display_option {Instances/Macro true} \
  $out_dir/$::env(DESIGN_TOP).png
