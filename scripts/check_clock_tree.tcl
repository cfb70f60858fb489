# -----------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion delay, skew and tree slew
# -----------------------------------------------------------------------------
# openroad -exit scripts/check_clock_tree.tcl, with CHECK_DB set or FINAL_DB
# from make. CHECK_CORNER and CHECK_MODE pick the session, CHECK_SPEF gives
# extracted parasitics (estimated from placement without it), and
# CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT in ps can tighten the targets.
set design_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : $::env(FINAL_DB)}]
set corner    [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set mode      [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set sdc       $::env(SDC_[string toupper $mode])
set failures  0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Insertion and skew are judged at the slow corner, slew at every corner
set checked_clock    core_clk
set target_corner    ss
set insertion_limit  350.0
set skew_limit       80.0
foreach {variable name} {insertion_limit CLOCK_INSERTION_LIMIT skew_limit CLOCK_SKEW_LIMIT} {
  if {[info exists ::env($name)]} {
    if {$::env($name) > [set $variable]} {
      utl::error FLW 60 "$name = $::env($name) ps is looser than the target of [set $variable] ps"
    }
    set $variable $::env($name)
  }
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
set corner_names [list $corner]
source flow/corners.tcl
read_db $design_db
set_platform_wires
set ::clock_tree_built 1
read_sdc $sdc

if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} {
    utl::error FLW 61 "$::env(CHECK_SPEF) does not exist"
  }
  read_spef -corner $corner $::env(CHECK_SPEF)
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "Clock tree of $design_db, mode $mode, corner $corner, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Clock networks
# -----------------------------------------------------------------------------
# Every register and macro clock pin is a sink. Every other cell on a clock
# net is part of the tree (buffers, inverters and clock gates), and the walk
# goes on through its outputs.
set sink_names {}
foreach pin [all_registers -clock_pins] {
  dict set sink_names [get_full_name $pin] 1
}

proc clock_network {port} {
  global sink_names
  set sinks {}
  set tree_pins {}
  set gates 0
  set seen {}
  set pending [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins $pin
      if {[get_property $pin direction] ne "input"} continue
      if {[dict exists $sink_names [get_full_name $pin]]} {
        lappend sinks $pin
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} {
        incr gates
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set load_net [get_nets -quiet -of_objects $output]
        if {$load_net ne "" && $load_net ne "NULL"} {
          lappend pending $load_net
        }
      }
    }
  }
  return [list $sinks $tree_pins $gates]
}

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------
# Latency is the late arrival of the rising clock edge at each sink, derates
# included, so the figures are at least as pessimistic as sign-off's.
lassign [clock_network $checked_clock] sinks tree_pins gates
if {[llength $sinks] == 0} {
  fail "$checked_clock reaches no register or macro clock pin"
}

set latencies {}
set macro_latencies {}
foreach pin $sinks {
  set name    [get_full_name $pin]
  set latency [get_property $pin arrival_max_rise]
  if {![string is double -strict $latency]} {
    fail "$name has no arrival ($latency)"
    continue
  }
  lappend latencies [list $latency $name]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend macro_latencies [list $latency $name]
  }
}

if {[llength $latencies]} {
  set sorted  [lsort -real -index 0 $latencies]
  set total   0.0
  foreach entry $latencies {
    set total [expr {$total + [lindex $entry 0]}]
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr {$total / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]

  puts ""
  puts [format "%-28s %10s  %s" quantity "value" "where"]
  puts [format "%-28s %10d" "sinks" [llength $latencies]]
  puts [format "%-28s %10d" "of them macros" [llength $macro_latencies]]
  puts [format "%-28s %10d" "clock gates on the tree" $gates]
  puts [format "%-28s %10.1f  %s" "insertion delay, max (ps)" $latest $latest_pin]
  puts [format "%-28s %10.1f" "insertion delay, mean (ps)" $mean]
  puts [format "%-28s %10.1f  %s" "insertion delay, min (ps)" $earliest $earliest_pin]
  puts [format "%-28s %10.1f" "skew (ps)" $skew]
  foreach entry [lsort -real -index 0 $macro_latencies] {
    puts [format "%-28s %10.1f  %s" "macro latency (ps)" {*}$entry]
  }

  if {$corner eq $target_corner} {
    if {$latest > $insertion_limit} {
      fail [format "insertion delay %.1f ps at %s is over %.1f ps" $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "skew %.1f ps (%s to %s) is over %.1f ps" $skew $earliest_pin $latest_pin $skew_limit]
    }
  }
}

# -----------------------------------------------------------------------------
# Slew on the clock trees
# -----------------------------------------------------------------------------
# Judged only where the constraints limit the slew of clock paths
set slew_limit ""
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> slew_limit]} {
      fail "$sdc: unparsed line: $line"
    }
  }
}
close $file

set worst_slew 0.0
set worst_pin  ""
set over       0
set pin_count  0
foreach port {core_clk apb_clk} {
  lassign [clock_network $port] port_sinks port_pins
  foreach pin $port_pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    incr pin_count
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
}
puts [format "%-28s %10.1f  %s (%d pins)" "clock slew, max (ps)" $worst_slew $worst_pin $pin_count]

if {$slew_limit eq ""} {
  puts "$sdc sets no clock-path slew limit, so the slew is reported only"
} elseif {$over} {
  fail [format "%d clock-tree pins over the slew limit of %s ps, worst %.1f ps at %s" \
    $over $slew_limit $worst_slew $worst_pin]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  utl::error FLW 62 "$failures clock tree checks failed in mode $mode at corner $corner on $design_db"
}
puts "PASS  clock tree checks in mode $mode at corner $corner on $design_db"
