# -----------------------------------------------------------------------------
# corners.tcl : slow and fast timing corners for the back end
# -----------------------------------------------------------------------------
# platform.tcl reads the SS views without a corner, which OpenSTA refuses once
# corners are defined. Its library lists are set aside while it is sourced,
# and each corner then reads its own views. The SRAMs have a typical view
# only, which serves both corners. A caller can set corner_names to load one
# corner alone.
if {![info exists corner_names]} {
  set corner_names {ss ff}
}
define_corners {*}$corner_names

set slow_lists {LIB_LOGIC LIB_SEQ LIB_CLOCK LIB_RTL_CELLS LIB_GATES LIB_RECOVER LIB_MACROS}
foreach list $slow_lists {
  set slow_libs($list) $::env($list)
  set ::env($list) {}
}
source flow/platform.tcl
foreach list $slow_lists {
  set ::env($list) $slow_libs($list)
}

set corner_libs(ss) [concat $::env(LIB_LOGIC) $::env(LIB_SEQ) $::env(LIB_CLOCK) \
                       $::env(LIB_RTL_CELLS) $::env(LIB_GATES) $::env(LIB_RECOVER) $::env(LIB_MACROS)]
set corner_libs(ff) [concat $::env(LIB_FAST) $::env(LIB_MACROS)]
foreach corner $corner_names {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# Setup and hold slack of each corner, in ps
proc report_corners {title} {
  global corner_names
  puts $title
  puts [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $corner_names {
    puts [format "%-6s %10.1f %12.1f %10.1f %12.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}
