# -----------------------------------------------------------------------------
# recover.tcl : leakage recovery by Vt swap on the routed database
# -----------------------------------------------------------------------------
# Logic cells of RECOVER_FROM_VT take the first of their RECOVER_TO_VT twins
# that setup slack at SS allows. Twins share the footprint and pins, so placement and
# wires stay as they are and only the fill is placed again. The decision is
# taken at SS alone, since corners loaded together mix their clock latencies.
set corner_names ss
source flow/corners.tcl
read_db $::env(ECO_DIR)/$::env(DESIGN_TOP).odb
set_platform_wires
set ::clock_tree_built 1

set block   [ord::get_db_block]
set out_dir $::env(RECOVER_DIR)

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own
set spef $out_dir/eco_ss.spef
exec env EXTRACT_DB=$::env(ECO_DIR)/$::env(DESIGN_TOP).odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit -log $out_dir/extract.log flow/extract.tcl > /dev/null 2>@ stderr
read_spef -corner ss $spef
# The port budgets count from the mean clock arrival, so the SDC is read once
# the extracted parasitics are in
read_sdc $::env(SDC_FUNC)

# Standard-cell leakage: design leakage less that of the macro group
set power          [sta::design_power [sta::cmd_scene]]
set leakage_before [expr {[lindex $power 2] - [lindex $power 18]}]
set setup_before   [sta::worst_slack -max -corner ss]
set slew_before    [sta::max_slew_violation_count]
set cap_before     [sta::max_capacitance_violation_count]
utl::redirectFileBegin $out_dir/timing_before.rpt
report_corners "Timing before leakage recovery, functional mode, extracted parasitics"
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

# -----------------------------------------------------------------------------
# Candidates
# -----------------------------------------------------------------------------
# Registers, clock gates and every cell on a clock path keep their Vt, which
# is chosen with the clock tree. RECOVER_TO_VT lists the twins in the order
# tried, lowest leakage first.
set from_suffix _ASAP7_75t_$::env(RECOVER_FROM_VT)
set margin      $::env(RECOVER_SETUP_MARGIN)

set candidates {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master getType] ne "CORE" || [$master isSequential] ||
      ![string match *$from_suffix [$master getName]]} continue
  incr logic_cells
  if {[string match $::env(RECOVER_KEEP) $name]} continue
  set twins {}
  foreach vt $::env(RECOVER_TO_VT) {
    set twin [get_lib_cells -quiet */[string map [list $from_suffix _ASAP7_75t_$vt] [$master getName]]]
    if {$twin ne ""} {
      lappend twins [lindex $twin 0]
    }
  }
  if {![llength $twins]} continue

  set cell [get_cells $name]
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin clocks] ne ""} {
      set clocked 1
    }
  }
  if {$clocked} continue

  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack >= $margin} {
    lappend candidates [list $slack $cell $twins [get_lib_cells -of_objects $cell] {} logic]
  }
}

# Registers of RECOVER_FLOP_FROM_VT take their RECOVER_FLOP_TO_VT twin where
# the paths that they launch and those that they capture keep the margin.
# By the kit's views the RVT register has a later clock-to-output and a
# smaller hold constraint at SS and at FF, so hold can only gain, and a
# clock pin within 3% of the LVT one. Clock gates keep their Vt.
set flop_from _ASAP7_75t_$::env(RECOVER_FLOP_FROM_VT)
set flop_to   _ASAP7_75t_$::env(RECOVER_FLOP_TO_VT)
set flop_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {!$::env(RECOVER_FLOPS) || ![$master isSequential] || [string match ICG* [$master getName]] ||
      ![string match *$flop_from [$master getName]]} continue
  incr flop_cells
  if {[string match $::env(RECOVER_KEEP) $name]} continue
  set twin [get_lib_cells -quiet */[string map [list $flop_from $flop_to] [$master getName]]]
  if {$twin eq ""} continue
  set cell   [get_cells $name]
  set slack  1e30
  set inputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF"} continue
    set slack [expr {min($slack, $pin_slack)}]
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    }
  }
  if {$slack >= $margin && $slack < 1e30} {
    lappend candidates [list $slack $cell [list [lindex $twin 0]] [get_lib_cells -of_objects $cell] $inputs register]
  }
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Cells with the most slack go first. A swap stands when the paths through
# the cell keep the margin and those through the drivers of its inputs lose
# none of the slack they have below it, since the twin's input capacitance
# changes the drivers' delay too. A cell whose first twin fails tries the
# next.
# The incremental check of a swap reads up to 0.7 ps more slack than a full
# update (runs R5 and Q5), so each swap keeps the margin and 1 ps more.
set guard   1.0
set swapped {}
set original_of [dict create]
set swapped_to [dict create]
set swapped_flops 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack cell twins original checked_inputs kind
  set limits {}
  foreach pin [concat [get_pins -of_objects $cell -filter "direction==output"] $checked_inputs] {
    dict set limits $pin [expr {$margin + $guard}]
  }
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set limits $pin [expr {min($margin + $guard, [get_property $pin slack_max])}]
    }
  }
  # The twin's output edge is slower, and a cell that it drives passes on
  # the slowest edge at any of its inputs, so paths that only pass beside
  # the swapped cell slow down too: the outputs of the cells that it drives
  # lose none of the slack that they have below the margin. Without this,
  # the register swaps of run R7 cost the path u_blend.offset_capture[64] to
  # offset_sum[4][15] 2.8 ps through the side inputs of its adder cells.
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        set limit [expr {min($margin + $guard, [get_property $pin slack_max])}]
        if {[dict exists $limits $pin]} {
          set limit [expr {min($limit, [dict get $limits $pin])}]
        }
        dict set limits $pin $limit
      }
    }
  }

  foreach twin $twins {
    replace_cell $cell $twin
    set kept 1
    dict for {pin limit} $limits {
      if {[get_property $pin slack_max] < $limit} {
        set kept 0
        break
      }
    }
    if {$kept} {
      lappend swapped $cell
      dict set original_of [get_full_name $cell] [list $cell $original $kind]
      if {$kind eq "register"} {
        incr swapped_flops
      } else {
        dict incr swapped_to [get_name $twin]
      }
      break
    }
    replace_cell $cell $original
  }
}

set power         [sta::design_power [sta::cmd_scene]]
set leakage_after [expr {[lindex $power 2] - [lindex $power 18]}]
set by_vt {}
foreach vt $::env(RECOVER_TO_VT) {
  set count 0
  dict for {name number} $swapped_to {
    if {[string match *_ASAP7_75t_$vt $name]} {
      incr count $number
    }
  }
  lappend by_vt "$count to $vt"
}
utl::info FLW 110 [format "%d of %d %s logic cells swapped (%s), %d of %d %s registers to %s, %d candidates in all, standard-cell leakage at SS %.3f to %.3f mW" \
  [expr {[llength $swapped] - $swapped_flops}] $logic_cells $::env(RECOVER_FROM_VT) [join $by_vt ", "] \
  $swapped_flops $flop_cells $::env(RECOVER_FLOP_FROM_VT) $::env(RECOVER_FLOP_TO_VT) [llength $candidates] \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]

# Each swap was judged alone, so the whole design is judged again. Delays are
# found afresh first: after a few hundred swaps the incremental worst slack
# read -759 ps where a full update gave +5.1 ps. Where setup then falls below
# the lesser of the margin and the slack before, the swapped cells on the
# failing paths, and those on the nets of their pins, take their former
# cells back, in rounds, until it does not: in run Q6 the full update read
# +1.5 ps after swaps each judged at 6 ps.
sta::delays_invalid
file delete $out_dir/failing_paths.rpt
set floor    [expr {min($margin, $setup_before) - 0.05}]
set reverted 0
set registers_back 0
for {set round 1} {$round <= 20 && [sta::worst_slack -max -corner ss] < $floor} {incr round} {
  utl::redirectFileAppendBegin $out_dir/failing_paths.rpt
  puts "round $round"
  report_checks -path_delay max -group_path_count 3 -slack_max $floor -fields {cap slew} -digits 1
  utl::redirectFileEnd
  set back {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $floor] {
    # The nets of the path, the clock nets of its two registers, and the
    # nets at the side inputs of its cells, whose drivers set the slowest
    # edge that each cell passes on
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set side {}
    foreach pin $pins {
      set on_cell [get_cells -quiet -of_objects $pin]
      if {$on_cell eq ""} continue
      foreach cell_pin [get_pins -quiet -of_objects $on_cell -filter "direction==input"] {
        lappend side $cell_pin
      }
    }
    lappend pins {*}$side
    foreach on_path $pins {
      set net [get_nets -quiet -of_objects $on_path]
      if {$net eq ""} continue
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $original_of $name]} {
          dict set back $name 1
        }
      }
    }
  }
  # Where no swapped cell touches a failing path, the register swaps as a
  # whole take their cells back, once
  if {![dict size $back] && !$registers_back} {
    set registers_back 1
    dict for {name entry} $original_of {
      if {[lindex $entry 2] eq "register"} {
        dict set back $name 1
      }
    }
    utl::warn FLW 121 "no swapped cell on the paths below [format %.1f $floor] ps: the [dict size $back] register swaps are undone"
  }
  if {![dict size $back]} break
  foreach name [dict keys $back] {
    lassign [dict get $original_of $name] cell original kind
    replace_cell $cell $original
    dict unset original_of $name
    incr reverted
  }
  sta::delays_invalid
  utl::info FLW 119 [format "round %d: %d swapped cells on paths below %.1f ps took their cells back, setup WNS %.1f ps" \
    $round [dict size $back] $floor [sta::worst_slack -max -corner ss]]
}
if {$reverted} {
  set swapped [lmap name [dict keys $original_of] {lindex [dict get $original_of $name] 0}]
  set power   [sta::design_power [sta::cmd_scene]]
  set leakage_after [expr {[lindex $power 2] - [lindex $power 18]}]
  utl::info FLW 120 [format "%d swaps undone, %d stand, standard-cell leakage at SS %.3f mW" \
    $reverted [llength $swapped] [expr {$leakage_after * 1e3}]]
}
if {[sta::worst_slack -max -corner ss] < min($margin, $setup_before) - 0.05 ||
    [sta::max_slew_violation_count] > $slew_before ||
    [sta::max_capacitance_violation_count] > $cap_before} {
  utl::error FLW 111 [format "after the swap: setup WNS %.1f ps, %d slew and %d capacitance violations" \
    [sta::worst_slack -max -corner ss] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# -----------------------------------------------------------------------------
# Fill and database
# -----------------------------------------------------------------------------
# Fill is placed again, since each filler takes the implant of its neighbours
remove_fillers
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $out_dir/placement.rpt
global_connect

write_db $out_dir/$::env(DESIGN_TOP).odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
utl::redirectFileBegin $out_dir/timing_after.rpt
report_corners "Timing after leakage recovery, functional mode, extracted parasitics"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
utl::redirectFileEnd

utl::redirectFileBegin $out_dir/swapped.rpt
puts [format "Standard-cell leakage at SS %.3f mW before, %.3f mW after, %d cells swapped" \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}] [llength $swapped]]
foreach cell $swapped {
  puts [format "%-24s %s" [get_full_name $cell] [get_property $cell ref_name]]
}
utl::redirectFileEnd
