# -----------------------------------------------------------------------------
# power.tcl : standard-cell power of the workload windows
# -----------------------------------------------------------------------------
# openroad -exit scripts/power_ratios/power.tcl, from run.sh, with POWER_DB,
# POWER_SDC, POWER_DIR (one WINDOW.saif and WINDOW.ns a window), POWER_SPEF,
# which is empty where the layout has no extraction yet, and POWER_CORNER.
# The ratios are judged at SS, the corner of the targets, and reported at TT.
set windows        {idle stream solve}
set min_window_ns  2000.0
set min_annotated  95.0
set idle_limit     14.0
set stream_limit   50.0
set corner         [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "ss"}]

# -----------------------------------------------------------------------------
# Design at the corner
# -----------------------------------------------------------------------------
# The flow's lists name the SS views, and every one has a TT twin
switch $corner {
  ss {
    set judged  1
    set views   "SS, 0.63 V, 100 C"
    set suffix  ""
  }
  tt {
    set judged  0
    set views   "TT, 0.7 V, 25 C"
    set suffix  _tt
    foreach list {LIB_LOGIC LIB_SEQ LIB_CLOCK LIB_RTL_CELLS LIB_GATES LIB_RECOVER} {
      set ::env($list) [string map {_SS_ _TT_} $::env($list)]
    }
  }
  default {
    puts "FAIL  POWER_CORNER = $corner is neither ss nor tt"
    exit 1
  }
}
source flow/platform.tcl

read_db $::env(POWER_DB)
set_platform_wires
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner       [string toupper $corner] ($views), [expr {$judged ? "judged" : "reported only"}]"
puts "mode         func"
puts "parasitics   $parasitics"

# -----------------------------------------------------------------------------
# Power by window
# -----------------------------------------------------------------------------
set failures 0
set power    [dict create]
proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

foreach window $windows {
  set saif $::env(POWER_DIR)/$window.saif
  set file [open $::env(POWER_DIR)/$window.ns]
  lassign [read $file] start_ns end_ns
  close $file
  set length [expr {$end_ns - $start_ns}]
  if {$length < $min_window_ns} {
    fail [format "%s window is %.1f ns, too short for a sound figure (%.0f ns needed)" \
      $window $length $min_window_ns]
    continue
  }

  read_saif -scope power_top/bench/dut $saif

  # The share of annotated pins comes from the summary of OpenSTA
  utl::teeStringBegin
  report_activity_annotation
  set text [utl::teeStringEnd]
  if {![regexp -line {^saif\s+(\d+)$} $text -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
    fail "$window: no annotation summary"
    continue
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < $min_annotated} {
    fail [format "%s: %.1f%% of pins annotated from %s, below %.0f%%" $window $share $saif $min_annotated]
  }

  # design_power gives internal, switching, leakage and total for the whole
  # design, then for the sequential, combinational, clock, macro and pad groups
  set groups [sta::design_power [sta::cmd_scene]]
  set total  [lindex $groups 3]
  set macro  [lindex $groups 19]
  set pad    [lindex $groups 23]
  set cells  [expr {($total - $macro - $pad) * 1e3}]
  dict set power $window $cells
  puts [format "%-6s window %9.1f to %9.1f ns, %5.1f%% of pins annotated, macros %.3f mW" \
    $window $start_ns $end_ns $share [expr {$macro * 1e3}]]
  puts [format "FIGURE %s_power_mw%s %.4f" $window $suffix $cells]
}

# -----------------------------------------------------------------------------
# Ratios
# -----------------------------------------------------------------------------
if {[dict size $power] == [llength $windows]} {
  set solve  [dict get $power solve]
  set idle   [expr {100.0 * [dict get $power idle] / $solve}]
  set stream [expr {100.0 * [dict get $power stream] / $solve}]
  puts [format "FIGURE idle_to_solve_pct%s %.2f" $suffix $idle]
  puts [format "FIGURE stream_to_solve_pct%s %.2f" $suffix $stream]
  if {$judged && $idle > $idle_limit} {
    fail [format "idle power %.2f%% of solve, limit %.0f%%" $idle $idle_limit]
  }
  if {$judged && $stream > $stream_limit} {
    fail [format "streaming power %.2f%% of solve, limit %.0f%%" $stream $stream_limit]
  }
} else {
  fail "a window has no power figure"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
  puts "FAIL  $failures power checks failed at [string toupper $corner] on $::env(POWER_DB)"
  exit 1
}
if {$judged} {
  puts "PASS  power ratios at [string toupper $corner] on $::env(POWER_DB)"
} else {
  puts "DONE  power ratios at [string toupper $corner] on $::env(POWER_DB), reported only"
}
