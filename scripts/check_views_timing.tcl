# -----------------------------------------------------------------------------
# check_views_timing.tcl : timing model against flat timing at one corner
# -----------------------------------------------------------------------------
set corner    $::env(CHECK_CORNER)
set model     $::env(CHECK_MODEL)
set early     $::env(CHECK_EARLY_MODEL)
set netlist   $::env(CHECK_NETLIST)
set spef      $::env(CHECK_SPEF)
set sdc       $::env(CHECK_SDC)
set tolerance $::env(VIEW_TOLERANCE)
set top       $::env(DESIGN_TOP)
set failures  0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

foreach file [list $model $early $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
    exit 1
  }
}

# Port groups of the block
set groups {
  input_stream  {s_axis_*}
  output_stream {m_axis_*}
  apb           {apb_p*}
  interrupt     {irq_frame_done}
  scan          {scan_in* scan_out* scan_en}
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The stand-alone timer keeps its thread count command in its namespace
interp alias {} set_thread_count {} sta::set_thread_count
suppress_msg 1212
set corner_libs(tt) [concat $::env(LIB_TYPICAL) $::env(LIB_MACROS)]
set corner_names [list $corner]
source flow/corners.tcl
# The late model serves setup and the latest clock to output, the early one
# hold and the earliest clock to output, as a chip timer reads them
read_liberty -corner $corner -max $model
read_liberty -corner $corner -min $early

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The mode SDC gives clocks, case analysis, drivers and exceptions. Its port
# delays count from the mean register arrival and the model is written
# without them, so they are left out, and each port is timed from or to its
# clock at the pin with no uncertainty and no derate, as the model is.
proc read_boundary_sdc {skipped} {
  global sdc
  foreach command $skipped {
    rename $command skipped_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach command $skipped {
    rename $command {}
    rename skipped_$command $command
  }
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]
}

# Clock of each port at a model arc, from the model's own arcs
proc model_clocks {} {
  global top
  set clocks {}
  set cell [lindex [get_lib_cells */$top] 0]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    if {$role in {setup hold "Reg Clk to Q"}} {
      dict set clocks [[$arc_set to] name] [[$arc_set from] name]
    }
  }
  return $clocks
}

# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------
# Setup and hold of an input, and late and early clock to output of an
# output, in ps, each from the worst path between the port and its clock.
# With delays of 0 at the pins: setup = period - setup slack, hold = - hold
# slack, clock to output = period - setup slack (late) or hold slack (early).
proc worst_slack {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc port_figures {clocks} {
  global groups
  set figures {}
  dict for {name pattern} $groups {
    foreach port [get_ports $pattern] {
      set port_name [get_full_name $port]
      set direction [get_property $port direction]
      if {![dict exists $clocks $port_name]} {
        dict set figures $port_name [list $name $direction none]
        continue
      }
      set clock  [get_clocks [dict get $clocks $port_name]]
      set period [get_property $clock period]
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $port
        set setup [worst_slack max -from $port -to $clock]
        set hold  [worst_slack min -from $port -to $clock]
        dict set figures $port_name [list $name $direction \
          setup [expr {$setup eq "" ? "" : $period - $setup}] \
          hold  [expr {$hold eq "" ? "" : -$hold}]]
      } else {
        set_output_delay 0 -clock $clock $port
        set late  [worst_slack max -from $clock -to $port]
        set early [worst_slack min -from $clock -to $port]
        dict set figures $port_name [list $name $direction \
          late  [expr {$late eq "" ? "" : $period - $late}] \
          early $early]
      }
    }
  }
  return $figures
}

# Ports with no model arc must have no timed path in the block either
proc untimed_paths {clocks} {
  global groups
  set found {}
  dict for {name pattern} $groups {
    foreach port [get_ports $pattern] {
      if {[dict exists $clocks [get_full_name $port]]} continue
      foreach clock [all_clocks] {
        if {[get_property $port direction] eq "input"} {
          set_input_delay 0 -clock $clock -add_delay $port
          set paths [find_timing_paths -path_delay min_max -from $port -to $clock]
        } else {
          set_output_delay 0 -clock $clock -add_delay $port
          set paths [find_timing_paths -path_delay min_max -from $clock -to $port]
        }
        if {[llength $paths]} {
          lappend found [get_full_name $port]
          break
        }
      }
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
# A wrapper holds the model with every pin at a top port of the same name
set wrapper $::env(HANDOFF_DIR)/check_wrapper_$corner.v
set declarations {}
set connections {}
set ports {}
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections "    .${name}(${name})"
    lappend ports $name
  } elseif {[llength $ports] && ![regexp {^\s*(wire|$)} $line]} {
    break
  }
}
close $stream
if {![llength $ports]} {
  fail "no port declaration read from $netlist"
  exit 1
}
set stream [open $wrapper w]
puts $stream "module view_check ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $top u_block ("
puts $stream [join $connections ",\n"]
puts $stream "  );"
puts $stream "endmodule"
close $stream

read_verilog $wrapper
link_design view_check
read_boundary_sdc {set_input_delay set_output_delay set_driving_cell}

set clocks [model_clocks]
set model_figures [port_figures $clocks]

# -----------------------------------------------------------------------------
# Flat block
# -----------------------------------------------------------------------------
read_verilog $netlist
link_design $top
read_spef -corner $corner $spef
read_boundary_sdc {set_input_delay set_output_delay}

set flat_figures [port_figures $clocks]
set missing [untimed_paths $clocks]

# Insertion delay of each clock at its register and macro clock pins, late
# rising edge, for the chip's clock tree to balance to
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [get_property $pin arrival_max_rise]
    if {[string is double -strict $latency]} {
      lappend latencies $latency
    }
  }
  if {![llength $latencies]} {
    fail "$corner: [get_full_name $clock] reaches no register"
    continue
  }
  set latencies [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "%-10s insertion delay %7.1f min %7.1f mean %7.1f max ps, %d sinks" [get_full_name $clock] \
    [lindex $latencies 0] $mean [lindex $latencies end] [llength $latencies]]
  foreach {label value} [list min [lindex $latencies 0] mean $mean max [lindex $latencies end]] {
    puts "FIGURE view_${corner}_[get_full_name $clock]_insertion_${label}_ps [format %.1f $value]"
  }
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
# Each group gives its worst model and flat figures (the largest, and the
# smallest for the early clock to output) and its largest difference
puts [format "%-14s %-6s %6s %9s %9s %11s  %s" group figure ports model flat difference "at port"]
dict for {name pattern} $groups {
  foreach figure {setup hold late early} {
    set count 0
    set pick [expr {$figure eq "early" ? "min" : "max"}]
    set model_worst ""
    set flat_worst  ""
    set largest     -1.0
    foreach port_name [dict keys $flat_figures] {
      set flat_port  [lrange [dict get $flat_figures $port_name] 2 end]
      set model_port [lrange [dict get $model_figures $port_name] 2 end]
      if {[lindex [dict get $flat_figures $port_name] 0] ne $name} continue
      if {![dict exists $flat_port $figure] && ![dict exists $model_port $figure]} continue
      set flat_value  [expr {[dict exists $flat_port $figure] ? [dict get $flat_port $figure] : ""}]
      set model_value [expr {[dict exists $model_port $figure] ? [dict get $model_port $figure] : ""}]
      if {$flat_value eq "" && $model_value eq ""} continue
      if {$flat_value eq "" || $model_value eq ""} {
        fail "$corner $port_name $figure: model '$model_value' ps, flat '$flat_value' ps"
        continue
      }
      incr count
      set model_worst [tcl::mathfunc::$pick {*}$model_worst $model_value]
      set flat_worst  [tcl::mathfunc::$pick {*}$flat_worst $flat_value]
      set difference  [expr {$model_value - $flat_value}]
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set worst   [list $port_name $model_value $flat_value $difference]
      }
    }
    if {!$count} continue
    lassign $worst port_name model_value flat_value difference
    puts [format "%-14s %-6s %6d %9.1f %9.1f %11.1f  %s" $name $figure $count \
      $model_worst $flat_worst $difference $port_name]
    puts "FIGURE view_${corner}_${name}_${figure}_model_ps [format %.1f $model_worst]"
    puts "FIGURE view_${corner}_${name}_${figure}_flat_ps [format %.1f $flat_worst]"
    if {abs($difference) > $tolerance} {
      fail "$corner $name $figure: model [format %.1f $model_value] ps against flat\
        [format %.1f $flat_value] ps at $port_name"
    }
  }
}

foreach port_name $missing {
  fail "$corner $port_name: timed in the block but has no model arc"
}
if {![dict size $clocks]} {
  fail "$corner: the model has no setup, hold or clock-to-output arc"
}

if {$failures} {
  puts "FAIL  $failures view checks at $corner"
  exit 1
}
puts "PASS  timing model at $corner within $tolerance ps of the flat block"
