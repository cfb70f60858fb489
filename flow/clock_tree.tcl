# -----------------------------------------------------------------------------
# clock_tree.tcl : planned clock trees of pertuis_nuc
# -----------------------------------------------------------------------------
# Sourced by the clock-tree stage. Each clock is built top-down to the plan of
# the implementation specification (clocking section):
#
#   port -> root buffer beside the pin -> trunk repeaters -> top levels
#        -> unit gate -> fine gate -> leaf buffer -> flops
#
# Every register sits below the same number of stages. A register behind
# fewer clock gates than the deepest gets a balance buffer in place of each
# missing gate, so the levels match by construction. SRAM clock pins get a
# leaf buffer of their own beside the pin and join the balance levels of the
# ungated registers. Leaf, balance and top groups are formed by recursive
# bisection of the placed sinks, so each buffer sits at the centre of the
# sinks it drives. Remaining differences are then measured at the slow corner
# and evened out with pad buffers ahead of the early leaf buffers.
namespace eval ptree {
  variable serial 0
  variable report {}
}

proc ptree::setting {name} {
  return $::env(CTS_$name)
}

# Placed location of a pin, in database units
proc ptree::item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

proc ptree::span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Groups of at most max_count items whose half-perimeter is at most max_span,
# cut across the longer side so that each side holds whole groups
proc ptree::bisect {items max_count max_span} {
  if {[llength $items] <= 1 ||
      ([llength $items] <= $max_count && [span $items] <= $max_span)} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  # Cut where the two sides need whole numbers of full groups
  set count [llength $sorted]
  set parts [expr {max(2, int(ceil(double($count) / $max_count)))}]
  set half  [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# A placed buffer at (x, y) that drives a new clock net
proc ptree::buffer {master_name kind clock x y} {
  variable serial
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 80 "no cell $master_name for the clock tree"
  }
  # A later session starts its count again, so names already taken are
  # skipped
  incr serial
  set name "ctree_${clock}_${kind}_$serial"
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr serial
    set name "ctree_${clock}_${kind}_$serial"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# One level: a buffer at the centre of each group, driving the group. The
# buffers' inputs are the items of the next level up.
proc ptree::level {items max_count max_span master kind clock} {
  set next {}
  foreach group [bisect $items $max_count $max_span] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set inst [buffer $master $kind $clock $x $y]
    set net  [[$inst findITerm Y] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$inst findITerm A] $x $y]
  }
  return $next
}

# A leaf buffer for one SRAM clock pin, beside the pin edge and outside the
# macro's pin channel
proc ptree::macro_leaf {iterm clock} {
  set block  [ord::get_db_block]
  set macro  [$iterm getInst]
  set box    [$macro getBBox]
  set offset [expr {[setting MACRO_OFFSET] * [$block getDbUnitsPerMicron]}]
  lassign [item $iterm] iterm pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }
  set inst [buffer [setting MACRO_BUFFER] macro $clock $x $pin_y]
  $iterm connect [[$inst findITerm Y] getNet]
  return [item [$inst findITerm A]]
}

proc ptree::driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 82 "clock net [$net getName] has no driver"
}

# A clock gate goes to the centre of the loads it drives
proc ptree::move_to_loads {inst items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {round($x / [llength $items] - [$master getWidth] / 2)}] \
    [expr {round($y / [llength $items] - [$master getHeight] / 2)}]
}

proc ptree::connect {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc ptree::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# A gate whose loads are all registers
proc ptree::is_leaf_gate {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_gate [$iterm getInst]] || ![[[$iterm getInst] getMaster] isSequential]} {
      return 0
    }
  }
  return 1
}

# A leaf gate is cloned, one copy for each group of at most CLONE_COUNT of
# its registers within the span, each copy at the centre of its group and on
# the same enable, test enable and clock as the gate. The gate itself keeps
# the first group. Returns the clock pins of the gate and its clones.
proc ptree::clone_gate {gate max_span} {
  set block  [ord::get_db_block]
  set master [$gate getMaster]
  set flops  {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend flops [item $iterm]
    }
  }
  set items {}
  set index 0
  foreach group [bisect $flops [setting CLONE_COUNT] $max_span] {
    if {$index == 0} {
      set inst $gate
      set net  [[$gate findITerm GCLK] getNet]
    } else {
      set name "[$gate getName]_clone_$index"
      set inst [odb::dbInst_create $block $master $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      foreach pin {ENA SE CLK} {
        set from [[$gate findITerm $pin] getNet]
        if {$from ne "NULL"} {
          [$inst findITerm $pin] connect $from
        }
      }
      [$inst findITerm GCLK] connect $net
      $inst setPlacementStatus PLACED
    }
    connect $group $net
    move_to_loads $inst $group
    lappend items [item [$inst findITerm CLK]]
    incr index
  }
  return $items
}

# -----------------------------------------------------------------------------
# One clock
# -----------------------------------------------------------------------------
# port: the clock port. macro_pins: SRAM clock pins of this clock, already
# taken off their nets. Returns the number of gate levels.
proc ptree::build {clock port macro_pins} {
  variable report
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set um    [list leaf_span [expr {[setting LEAF_SPAN] * $dbu}] \
                  top_span [expr {[setting TOP_SPAN] * $dbu}] \
                  gate_span [expr {[setting GATE_SPAN] * $dbu}] \
                  balance_span [expr {[setting BALANCE_SPAN] * $dbu}] \
                  clone_span [expr {[setting CLONE_SPAN] * $dbu}] \
                  trunk_step [expr {[setting TRUNK_STEP] * $dbu}]]

  # Source nets: the port net, and the output of every gate. A gate whose
  # loads are all registers is a leaf gate, cloned at the leaf level below;
  # any other gate is an upper gate. upper(net) counts the upper gates from
  # the port down to and including the net's own gate.
  set port_net [[$block findBTerm $port] getNet]
  set sources  [list [list $port_net 0]]
  set depth    0
  for {set index 0} {$index < [llength $sources]} {incr index} {
    lassign [lindex $sources $index] net upper
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        if {![is_leaf_gate $inst]} {
          lappend sources [list [[$inst findITerm GCLK] getNet] [expr {$upper + 1}]]
          set depth [expr {max($depth, $upper + 1)}]
        }
      } elseif {![[$inst getMaster] isSequential]} {
        utl::error FLW 81 "[$inst getName] ([[$inst getMaster] getName]) on clock net [$net getName] is neither a gate nor a register"
      }
    }
  }

  # Below each source: leaf buffers for its registers and clones of its leaf
  # gates, then balance buffers for each upper gate that they miss. Deepest
  # sources first, so that a gate has moved to its loads before its parent
  # net groups it.
  set top_items {}
  set clones 0
  set copies 0
  foreach source [lreverse $sources] {
    lassign $source net upper
    set flops {}
    set gates {}
    set leaf_gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_gate $inst]} {
        lappend flops [item $iterm]
      } elseif {[is_leaf_gate $inst]} {
        lappend leaf_gates $inst
      } else {
        lappend gates [item $iterm]
      }
    }
    set items {}
    if {[llength $flops]} {
      set items [level $flops [setting LEAF_COUNT] [dict get $um leaf_span] \
                   [setting LEAF_BUFFER] leaf $clock]
    }
    foreach gate $leaf_gates {
      set gate_items [clone_gate $gate [dict get $um clone_span]]
      incr clones [expr {[llength $gate_items] - 1}]
      set items [concat $items $gate_items]
    }
    if {$net eq $port_net} {
      foreach iterm $macro_pins {
        lappend items [macro_leaf $iterm $clock]
      }
    }
    # In place of each missing upper gate: a grouping balance buffer for its
    # drivers, and BALANCE_SINGLES more, in R3's tree one for its own driver
    # and one for the gate
    for {set missing [expr {$depth - $upper}]} {$missing > 0 && [llength $items]} {incr missing -1} {
      set items [level $items [setting GATE_COUNT] [dict get $um balance_span] \
                   [setting BALANCE_BUFFER] balance $clock]
      for {set single 0} {$single < [setting BALANCE_SINGLES]} {incr single} {
        set items [level $items 1 0 [setting BALANCE_BUFFER] balance $clock]
      }
    }
    set items [concat $gates $items]
    if {$net eq $port_net} {
      set top_items $items
    } else {
      # An upper gate drives one buffer beside it, since an x4 gate is slow
      # on any wire, and that buffer at most GATE_COUNT loads within
      # GATE_SPAN; beyond that levels of drivers. A gate left with at most
      # GATE_DIRECT drivers drives them itself.
      set span [dict get $um gate_span]
      if {[setting GATE_COPIES] &&
          ([llength $items] > [setting GATE_COUNT] || [span $items] > $span)} {
        # With GATE_COPIES, one level of drivers at most: a gate whose
        # drivers spread beyond GATE_SPAN gets a copy for each group of them
        # within it, at the group's centre, on the gate's clock, enable and
        # test enable
        set items [level $items [setting GATE_COUNT] $span [setting DRIVER_BUFFER] driver $clock]
        set gate   [driver_inst $net]
        set groups [bisect $items [setting GATE_COUNT] $span]
        set index  0
        foreach group $groups {
          if {$index == 0} {
            set copy     $gate
            set copy_net $net
          } else {
            set name     "[$gate getName]_copy_$index"
            set copy     [odb::dbInst_create $block [$gate getMaster] $name]
            set copy_net [odb::dbNet_create $block "${name}_net"]
            $copy_net setSigType CLOCK
            foreach pin {ENA SE CLK} {
              set from [[$gate findITerm $pin] getNet]
              if {$from ne "NULL"} {
                [$copy findITerm $pin] connect $from
              }
            }
            [$copy findITerm GCLK] connect $copy_net
            $copy setPlacementStatus PLACED
            incr copies
          }
          set inputs $group
          if {[llength $group] > [setting GATE_DIRECT]} {
            set inputs [level $group [llength $group] 1e12 [setting GATE_DRIVER] driver $clock]
          }
          connect $inputs $copy_net
          move_to_loads $copy $inputs
          incr index
        }
        set items $groups
      } else {
        while {[llength $items] > [setting GATE_COUNT] || [span $items] > $span} {
          set items [level $items [setting GATE_COUNT] $span [setting DRIVER_BUFFER] driver $clock]
          set span [expr {$span * 2}]
        }
        if {[llength $items] > [setting GATE_DIRECT]} {
          set items [level $items [llength $items] 1e12 [setting GATE_DRIVER] driver $clock]
        }
        connect $items $net
        move_to_loads [driver_inst $net] $items
      }
    }
    lappend report [format "%-10s %-48s upper %d, %5d registers, %3d upper gates, %3d leaf gates, %3d loads" \
      $clock [$net getName] $upper [llength $flops] [llength $gates] [llength $leaf_gates] [llength $items]]
  }
  lappend report [format "%-10s %d leaf gate clones, %d unit gate copies" $clock $clones $copies]

  # Top: the gates on the port net get one level of groups; the balance
  # and SRAM branches, which are faster than a gate, get levels until at
  # most TOP_COUNT remain. One root buffer at the end of the trunk drives
  # both.
  set gate_items {}
  set other_items {}
  foreach item $top_items {
    if {[is_gate [[lindex $item 0] getInst]]} {
      lappend gate_items $item
    } else {
      lappend other_items $item
    }
  }
  set levels 1
  set branched [expr {[setting ROOT_BRANCHES] > 0 &&
                      [llength $top_items] > [setting TOP_COUNT]}]
  if {$branched} {
    # With ROOT_BRANCHES, a clock with more than TOP_COUNT such loads has
    # its gates, balance and SRAM branches cut by place into that many
    # groups, each with a branch buffer at its centre,
    # and the root drives the branch buffers alone: a root that drove
    # every top group and the pads ahead of them spread its net up to
    # 115 um and took 57 to 70 ps (run Q1 at the tree stage; 70 ps with gate copies alone)
    set items  [concat $gate_items $other_items]
    set count  [expr {int(ceil(double([llength $items]) / [setting ROOT_BRANCHES]))}]
    set items  [level $items $count 1e12 [setting TOP_BUFFER] top $clock]
    set top_items [level $items [llength $items] 1e12 [setting TOP_BUFFER] top $clock]
    set levels 2
    set gate_items {}
    set other_items {}
  }
  if {[llength $gate_items] > 1} {
    set gate_items [level $gate_items [setting TOP_COUNT] [dict get $um top_span] \
                      [setting TOP_BUFFER] top $clock]
  }
  set span [dict get $um top_span]
  while {[llength $other_items] > [setting TOP_COUNT]} {
    set other_items [level $other_items [setting TOP_COUNT] $span [setting TOP_BUFFER] top $clock]
    set span [expr {$span * 2}]
  }
  if {!$branched} {
    set top_items [concat $gate_items $other_items]
  }
  if {[llength $top_items] > 1} {
    set top_items [level $top_items [llength $top_items] 1e12 [setting TOP_BUFFER] top $clock]
    incr levels
  }

  # Trunk: a root buffer beside the pin and repeaters on the line to the top
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [lindex $top_items 0] top_input top_x top_y
  set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
  set stages [expr {max(1, int(ceil($length / double([dict get $um trunk_step]))))}]
  set load $top_input
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {$pin_x + ($top_x - $pin_x) * $fraction}]
    set y [expr {$pin_y + ($top_y - $pin_y) * $fraction}]
    set inst [buffer [setting TRUNK_BUFFER] trunk $clock $x $y]
    $load disconnect
    $load connect [[$inst findITerm Y] getNet]
    set load [$inst findITerm A]
  }
  $load connect $port_net
  lappend report [format "%-10s trunk of %d stages over %.1f um, %d top levels" \
    $clock $stages [expr {$length / double($dbu)}] $levels]
  return $depth
}

# -----------------------------------------------------------------------------
# One clock by regions
# -----------------------------------------------------------------------------
# The leaf level (leaf buffers, leaf gate clones and SRAM buffers) is built as
# above. The leaves are then cut into regions of at most REGION_SPAN, and
# each unit gets a copy of its gate in every region that holds its leaves,
# with one driver beside it. A tap buffer at the centre of each region feeds
# the gates and the balance pairs of the ungated leaves there, and the taps
# hang below top buffers, each at the end of a line of repeaters from the
# pin. Below the lines every sink then sits behind the same five stages:
# top, tap, gate or balance, driver or balance, and leaf. Only a tree whose gates all sit on the port net is
# built this way.
proc ptree::build_regional {clock port macro_pins} {
  variable report
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set leaf_span   [expr {[setting LEAF_SPAN] * $dbu}]
  set clone_span  [expr {[setting CLONE_SPAN] * $dbu}]
  set gate_span   [expr {[setting GATE_SPAN] * $dbu}]
  set region_span [expr {[setting REGION_SPAN] * $dbu}]
  set top_span    [expr {[setting TOP_SPAN] * $dbu}]
  set trunk_step  [expr {[setting TRUNK_STEP] * $dbu}]

  # Leaves of each unit gate and of the port net
  set port_net [[$block findBTerm $port] getNet]
  set owners   {}
  set leaves   {}
  set clones   0
  set unit_gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] && ![is_leaf_gate $inst]} {
      lappend unit_gates $inst
    }
  }
  foreach source [concat [list $port_net] $unit_gates] {
    if {$source eq $port_net} {
      set net $port_net
      set owner port
    } else {
      set net [[$source findITerm GCLK] getNet]
      set owner [$source getName]
    }
    set flops {}
    set leaf_gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_gate $inst]} {
        lappend flops [item $iterm]
      } elseif {[is_leaf_gate $inst]} {
        lappend leaf_gates $inst
      } elseif {$net ne $port_net} {
        utl::error FLW 83 "[$inst getName] sits below [$source getName]: the regional tree takes one gate level"
      }
    }
    set items {}
    if {[llength $flops]} {
      set items [level $flops [setting LEAF_COUNT] $leaf_span [setting LEAF_BUFFER] leaf $clock]
    }
    foreach gate $leaf_gates {
      set gate_items [clone_gate $gate $clone_span]
      incr clones [expr {[llength $gate_items] - 1}]
      set items [concat $items $gate_items]
    }
    if {$net eq $port_net} {
      foreach iterm $macro_pins {
        lappend items [macro_leaf $iterm $clock]
      }
    }
    foreach entry $items {
      lappend leaves [concat $entry [list $owner]]
    }
    dict set owners $owner $source
    lappend report [format "%-10s %-48s %5d registers, %3d leaf gates, %4d leaves" \
      $clock [$net getName] [llength $flops] [llength $leaf_gates] [llength $items]]
  }
  lappend report [format "%-10s %d leaf gate clones" $clock $clones]

  # Regions, and in each a gate copy and driver for every group of a unit's
  # leaves, or a balance pair for the ungated ones
  set taps {}
  set gate_copies 0
  set used {}
  set region 0
  foreach group [bisect $leaves 1000000 $region_span] {
    incr region
    set by_owner {}
    foreach entry $group {
      dict lappend by_owner [lindex $entry 3] [lrange $entry 0 2]
    }
    set entries {}
    dict for {owner items} $by_owner {
      # A gate copy with at most GATE_DIRECT leaves drives them itself
      foreach part [bisect $items [setting GATE_COUNT] $gate_span] {
        set direct [expr {[llength $part] <= [setting GATE_DIRECT]}]
        if {$owner eq "port"} {
          set inputs [level $part [llength $part] 1e12 [setting BALANCE_BUFFER] balance $clock]
          if {!$direct} {
            set inputs [level $inputs 1 0 [setting BALANCE_BUFFER] balance $clock]
          }
          set entries [concat $entries $inputs]
          continue
        }
        if {$direct} {
          set inputs $part
        } else {
          set inputs [level $part [llength $part] 1e12 [setting GATE_DRIVER] driver $clock]
        }
        set gate [dict get $owners $owner]
        if {[dict exists $used $owner]} {
          set name "${owner}_copy_[dict get $used $owner]"
          set copy [odb::dbInst_create $block [$gate getMaster] $name]
          set net  [odb::dbNet_create $block "${name}_net"]
          $net setSigType CLOCK
          foreach pin {ENA SE} {
            set from [[$gate findITerm $pin] getNet]
            if {$from ne "NULL"} {
              [$copy findITerm $pin] connect $from
            }
          }
          [$copy findITerm GCLK] connect $net
          $copy setPlacementStatus PLACED
          dict incr used $owner
          incr gate_copies
        } else {
          set copy $gate
          set net  [[$gate findITerm GCLK] getNet]
          dict set used $owner 1
        }
        connect $inputs $net
        move_to_loads $copy $inputs
        set clock_pin [$copy findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
          $clock_pin disconnect
        }
        lappend entries [item $clock_pin]
      }
    }
    set tap [level $entries [llength $entries] 1e12 [setting TAP_BUFFER] tap $clock]
    lassign [lindex $tap 0] tap_pin tap_x tap_y
    lappend taps [lindex $tap 0]
    lappend report [format "%-10s region %2d at (%6.1f, %6.1f) um: %4d leaves, %2d gates and balance pairs, %2d units" \
      $clock $region [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
      [llength $group] [llength $entries] [dict size $by_owner]]
  }
  lappend report [format "%-10s %d regions, %d unit gate copies" $clock $region $gate_copies]

  # Top buffers over groups of taps, each fed by a line of repeaters of its
  # own from the pin, so that the far regions are not reached through the
  # centre of the block
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set line 0
  set heads {}
  foreach group [bisect $taps [setting LINE_TAPS] $top_span] {
    incr line
    if {[setting LINE_TAPS] == 1} {
      lassign [lindex $group 0] load top_x top_y
    } else {
      lassign [lindex [level $group [llength $group] 1e12 [setting TOP_BUFFER] top $clock] 0] load top_x top_y
    }
    set length [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
    set stages [expr {max(1, int(ceil($length / double($trunk_step))))}]
    for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
      set fraction [expr {double($stage) / $stages}]
      set x [expr {$pin_x + ($top_x - $pin_x) * $fraction}]
      set y [expr {$pin_y + ($top_y - $pin_y) * $fraction}]
      set inst [buffer [setting TRUNK_BUFFER] trunk $clock $x $y]
      $load connect [[$inst findITerm Y] getNet]
      set load [$inst findITerm A]
    }
    lappend heads [item $load]
    lappend report [format "%-10s line %d: %d stages over %.1f um to (%6.1f, %6.1f) um with %d taps" \
      $clock $line $stages [expr {$length / double($dbu)}] [expr {$top_x / double($dbu)}] \
      [expr {$top_y / double($dbu)}] [llength $group]]
  }

  # One root buffer beside the pin drives the heads of the lines, which
  # would load the port too much
  set root [level $heads [llength $heads] 1e12 [setting TRUNK_BUFFER] trunk $clock]
  [lindex $root 0 0] connect $port_net
  return 1
}

# -----------------------------------------------------------------------------
# Padding
# -----------------------------------------------------------------------------
# Late arrival of the rising edge at the slow corner, derates included, at
# every register and SRAM clock pin. The target is the latest register whose
# clock path has no pad, so that a pad that overshoots does not raise the
# target of the next round. Going down from the root, a stage whose whole
# subtree arrives more than the window ahead of its target gets pad cells
# ahead of its input, so that a gate's subtree is padded once above the gate
# rather than at each of its leaves; a pad chain whose subtree arrives more
# than half the window after the target loses pads from its top. SRAM pins
# aim at the target less the macro advance, so that the SRAMs' 50 ps hold
# needs few buffers.
proc ptree::is_pad {inst} {
  return [string match ctree_*_pad_* [$inst getName]]
}

proc ptree::pad_delay {inst} {
  if {[[$inst getMaster] getName] eq [setting PAD_COARSE_BUFFER]} {
    return [setting PAD_COARSE_DELAY]
  }
  return [setting PAD_DELAY]
}

proc ptree::is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

proc ptree::sink_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Slack of the subtree below a stage input: the least of (target - arrival)
# over its sinks, from the output net of the stage
proc ptree::subtree_slack {net latest macro_advance} {
  variable slacks
  set least ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_sink $iterm]} {
      set target [expr {[[[$iterm getInst] getMaster] isBlock] ? $latest - $macro_advance : $latest}]
      set value  [expr {$target - [sink_arrival $iterm]}]
    } else {
      set output [[$iterm getInst] findITerm [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y"}]]
      set value  [subtree_slack [$output getNet] $latest $macro_advance]
      dict set slacks $iterm $value
    }
    if {$least eq "" || $value < $least} {
      set least $value
    }
  }
  return $least
}

proc ptree::pad_below {net padded trim} {
  variable slacks
  variable pads
  variable unpads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_sink $iterm]} continue
    set value [expr {[dict get $slacks $iterm] - $padded}]
    # A late pad chain loses pads from its top while it stays late and,
    # with PAD_NEAREST, while the removal brings it nearer the target: taking
    # a coarse pad off a small overshoot left whole lines 59 ps early
    # (experiment T9)
    set removed 0.0
    while {$value < -[setting PAD_WINDOW] / 2.0 && [is_pad [$iterm getInst]] &&
           (![setting PAD_NEAREST] || abs($value + [pad_delay [$iterm getInst]]) < abs($value))} {
      set pad     [$iterm getInst]
      set value   [expr {$value + [pad_delay $pad]}]
      set removed [expr {$removed + [pad_delay $pad]}]
      set output [[$pad findITerm Y] getNet]
      set load   {}
      foreach other [$output getITerms] {
        if {![$other isOutputSignal]} {
          set load $other
        }
      }
      $load disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      $load connect $net
      set iterm $load
      incr unpads
      if {![dict exists $slacks $iterm]} break
    }
    if {[is_sink $iterm]} continue
    # The lack is made up by coarse pads as far as they go, and the rest by
    # fine pads: at least one, or with PAD_NEAREST to the nearest whole pad,
    # since a forced pad on a small lack overshoots the target
    set masters {}
    set delay 0.0
    if {!$trim && $value > [setting PAD_WINDOW]} {
      set lack [expr {$value - [setting PAD_WINDOW] / 2.0}]
      set coarse 0
      if {[setting PAD_COARSE_BUFFER] ne ""} {
        set coarse [expr {int(floor($lack / [setting PAD_COARSE_DELAY]))}]
      }
      set fine [expr {($lack - $coarse * [setting PAD_COARSE_DELAY]) / [setting PAD_DELAY]}]
      set fine [expr {[setting PAD_NEAREST] ? int(round($fine)) : max(int(floor($fine)), $coarse == 0)}]
      set masters [concat [lrepeat $coarse [setting PAD_COARSE_BUFFER]] [lrepeat $fine [setting PAD_BUFFER]]]
      set delay [expr {$coarse * [setting PAD_COARSE_DELAY] + $fine * [setting PAD_DELAY]}]
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set below [$output getNet]
    if {[llength $masters]} {
      lassign [item $iterm] iterm x y
      set input $iterm
      foreach master $masters {
        set pad [buffer $master pad [setting PAD_CLOCK] $x $y]
        $input disconnect
        $input connect [[$pad findITerm Y] getNet]
        set input [$pad findITerm A]
        incr pads
      }
      $input connect $net
    }
    pad_below $below [expr {$padded + $delay - $removed}] $trim
  }
}

# With trim set, a round only takes pads off late chains
proc ptree::pad {clock {parasitics -placement} {trim 0}} {
  variable report
  variable slacks
  variable pads
  variable unpads
  set slacks {}
  set pads 0
  set unpads 0
  set ::env(CTS_PAD_CLOCK) $clock
  # "extracted" keeps the parasitics that the caller has read
  if {$parasitics ne "extracted"} {
    estimate_parasitics $parasitics
  }
  set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set before [latest_register $port_net 0]
  set latest [latest_register $port_net 1]
  if {$latest <= 0.0} {
    set latest $before
  }
  subtree_slack $port_net $latest [setting MACRO_ADVANCE]
  pad_below $port_net 0.0 $trim
  lappend report [format "%-10s %s: target %.1f ps (latest register without pads), latest %.1f ps before, %d pads added, %d removed (parasitics %s)" \
    $clock [expr {$trim ? "trim" : "pad"}] $latest $before $pads $unpads $parasitics]
  return $pads
}

# The leaf gates below a clock net
proc ptree::leaf_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_sink $iterm]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] && [is_leaf_gate $inst]} {
      lappend gates $inst
    } else {
      set output [$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]]
      lappend gates {*}[leaf_gates [$output getNet]]
    }
  }
  return $gates
}

# Leaf gates whose registers arrive early take the slower master, whose
# delay then stands in for pads: a gate keeps the slow master where its
# latest register stays at least half the pad window ahead of the target
# (the latest register of the clock), so that no slowed branch sets the
# target and each ends where a padded one would. An LVT ICGx5 leaks about a
# sixth of the SLVT one at SS and is 4.8 to 6.2 ps slower at a leaf (probe
# on run R8's tree, placement estimate).
#
# A master swap drops the estimated wires of the nets at the gate, its
# input net shared with the other gates of its driver included, and a
# register read then arrives 0.8 to 9.3 ps early. One estimate after each
# swap would cost about 6 s a gate, so the gates ahead of the limit are
# swapped together, the wires estimated again, and the gates whose
# registers then pass the limit take their master back; the rounds repeat
# until a round, read on fresh estimates, takes nothing back.
proc ptree::slow_leaf_gates {clock master_name} {
  variable report
  estimate_parasitics -placement
  set block    [ord::get_db_block]
  set slow     [[ord::get_db] findMaster $master_name]
  set port_net [[$block findBTerm $clock] getNet]
  set target   [latest_register $port_net 0]
  set limit    [expr {$target - [setting PAD_WINDOW] / 2.0}]
  set gates {}
  foreach inst [leaf_gates $port_net] {
    if {[[$inst getMaster] getName] eq $master_name} continue
    lappend gates [list [latest_register [[$inst findITerm GCLK] getNet] 0] $inst]
  }
  set swapped {}
  foreach entry [lsort -real -index 0 $gates] {
    lassign $entry latest inst
    if {$latest >= $limit} break
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $slow
  }
  set tried  [llength $swapped]
  set rounds 0
  set undone 1
  while {$undone} {
    estimate_parasitics -placement
    incr rounds
    set undone 0
    set kept {}
    foreach entry $swapped {
      lassign $entry inst fast
      if {[latest_register [[$inst findITerm GCLK] getNet] 0] > $limit} {
        $inst swapMaster $fast
        incr undone
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  set after [latest_register $port_net 0]
  lappend report [format "%-10s slow gates: %d of %d leaf gates to %s (%d tried, %d rounds), target %.1f ps, limit %.1f ps, latest %.1f ps after (parasitics -placement)" \
    $clock [llength $swapped] [llength $gates] $master_name $tried $rounds $target $limit $after]
  return [llength $swapped]
}

# Latest arrival over the registers (not the SRAMs) below a net; with
# unpadded set, over those whose clock path below the net has no pad
proc ptree::latest_register {net unpadded} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $iterm]} {
      if {![[$inst getMaster] isBlock]} {
        set latest [expr {max($latest, [sink_arrival $iterm])}]
      }
    } elseif {!($unpadded && [is_pad $inst])} {
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      set latest [expr {max($latest, [latest_register [$output getNet] $unpadded])}]
    }
  }
  return $latest
}

# -----------------------------------------------------------------------------
# Test enable of the gates
# -----------------------------------------------------------------------------
# The clones share their gate's test-enable net, which the placement
# buffered for far fewer pins. Every gate's SE pin gets a buffer tree of its
# own instead: groups of at most count pins within span (um), then groups of
# four up to one root buffer, fed from the net of the scan enable port.
proc ptree::test_enable_tree {port master count span} {
  variable report
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set root  [[$block findBTerm $port] getNet]
  set items {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      lappend items [item [$inst findITerm SE]]
    }
  }
  set span [expr {$span * $dbu}]
  set levels 0
  while {[llength $items] > 1} {
    set next {}
    foreach group [bisect $items $count $span] {
      set x 0.0
      set y 0.0
      foreach entry $group {
        set x [expr {$x + [lindex $entry 1]}]
        set y [expr {$y + [lindex $entry 2]}]
      }
      set inst [buffer $master test_enable $port [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
      set net  [[$inst findITerm Y] getNet]
      $net setSigType SIGNAL
      connect $group $net
      lappend next [item [$inst findITerm A]]
    }
    set items $next
    set span [expr {$span * 2}]
    set count 4
    incr levels
  }
  connect $items $root
  lappend report [format "%-10s test enable of the gates: %d levels of %s" $port $levels $master]
}

proc ptree::write_report {file} {
  variable report
  set out [open $file w]
  puts $out [join $report "\n"]
  close $out
}
