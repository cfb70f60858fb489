# -----------------------------------------------------------------------------
# timing_model.tcl : Liberty timing model of one corner
# -----------------------------------------------------------------------------
# Each corner gets a session of its own, since a session that loads several
# corners mixes them in the views and latencies it writes
set corner  $::env(HANDOFF_CORNER)
set top     $::env(DESIGN_TOP)
set out_dir $::env(HANDOFF_DIR)

# corners.tcl knows the slow and fast views, and the typical ones are added
# beside them
set corner_libs(tt) [concat $::env(LIB_TYPICAL) $::env(LIB_MACROS)]
set corner_names [list $corner]
source flow/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The timer sets port delays, loads and derates aside while it writes, so the
# arcs are nominal at the pins and the chip applies its own margins. Its
# arrivals keep the output load that was in place when the parasitics were
# read, and the clock-to-output tables add the load again (14 ps at SS with
# 4 fF), so the outputs are unloaded ahead of the SPEF.
set_load 0 [all_outputs]
read_spef -corner $corner $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set model $out_dir/${top}_$corner.lib.raw
write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $model

utl::redirectFileBegin $out_dir/${top}_$corner.rpt
report_clock_min_period
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::redirectFileEnd

# -----------------------------------------------------------------------------
# Early clock to output
# -----------------------------------------------------------------------------
# The timer writes the latest arrival at each output only, which is
# optimistic for hold at the chip. The early model is the late one with each
# clock-to-output table moved by the difference between the earliest and the
# latest arrival of that edge at the pin, timed as the model is timed: no
# derate, no uncertainty, no load and delays of 0 at the pins. Slew tables
# and the input checks stay as written, since the timer already gives each
# setup check the late data and each hold check the early data.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] $clock
  }
}

proc arrival {side edge port period} {
  set paths [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$side eq "min"} {
    return $slack
  }
  return [expr {$period - $slack}]
}

# Clock-to-output tables of the late model, by pin and edge
set stream [open $model]
set lines [split [read $stream] \n]
close $stream

set pin ""
set timing_type ""
set related ""
set table ""
set outputs {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    if {$timing_type eq "rising_edge"} {
      dict set outputs $pin $related
    } elseif {$timing_type ni {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "$corner: timing type $timing_type of $pin has no early form"
    }
  }
}
if {![dict size $outputs]} {
  error "$corner: the model has no clock-to-output arc"
}

utl::redirectFileBegin $out_dir/${top}_${corner}_early.rpt
puts [format "%-22s %-9s %9s %9s %9s %9s" output clock "late r" "early r" "late f" "early f"]
set shifts {}
dict for {port_name clock_port} $outputs {
  if {![dict exists $port_clocks $clock_port]} {
    error "$corner: $port_name is timed from $clock_port, which carries no clock"
  }
  set port [get_ports $port_name]
  set clock [dict get $port_clocks $clock_port]
  set_output_delay 0 -clock $clock $port
  set figures {}
  foreach edge {rise fall} {
    set late  [arrival max $edge $port [get_property $clock period]]
    set early [arrival min $edge $port [get_property $clock period]]
    if {$late eq "" || $early eq ""} {
      error "$corner: no $edge path from $clock_port to $port_name"
    }
    dict set shifts $port_name $edge [expr {$early - $late}]
    lappend figures $late $early
  }
  puts [format "%-22s %-9s %9.1f %9.1f %9.1f %9.1f" $port_name $clock_port {*}$figures]
}
utl::redirectFileEnd

# -----------------------------------------------------------------------------
# Model files
# -----------------------------------------------------------------------------
proc write_model {path title library_line body} {
  set stream [open $path w]
  puts $stream "/* [string repeat - 77]"
  puts $stream "   [file tail $path] : $title, from make handoff (flow/timing_model.tcl)"
  puts $stream "   [string repeat - 77] */"
  puts -nonewline $stream [join [lreplace $body 0 0 $library_line] \n]
  close $stream
}

set first [lsearch -regexp $lines {^library \(}]
if {$first != 0} {
  error "$corner: the model does not begin with its library line"
}

set early_lines {}
set pin ""
set timing_type ""
set moved 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set timing_type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$timing_type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\);\s*)$} $line -> head values tail]} {
    set shift [dict get $shifts $pin [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
    set early_values {}
    foreach value [split $values ,] {
      lappend early_values [format %.5f [expr {[string trim $value] + $shift}]]
    }
    set line "$head[join $early_values ,]$tail"
    incr moved
  }
  lappend early_lines $line
}
if {$moved != 2 * [dict size $outputs]} {
  error "$corner: moved $moved clock-to-output tables, expected [expr {2 * [dict size $outputs]}]"
}

write_model $out_dir/${top}_$corner.lib "[string toupper $corner] timing model, late" \
  "library (${top}_$corner) \{" $lines
write_model $out_dir/${top}_${corner}_early.lib "[string toupper $corner] timing model, early" \
  "library (${top}_${corner}_early) \{" $early_lines
file delete $model
