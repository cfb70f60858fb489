# -----------------------------------------------------------------------------
# scan.tcl : swap flip-flops for scan flops and wire test enables
# -----------------------------------------------------------------------------
source flow/platform.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(SYNTH_DIR)/$::env(DESIGN_TOP).v
link_design $::env(DESIGN_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Synthesized area
# -----------------------------------------------------------------------------
# Kept in the database because the outline is sized on the netlist before scan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# scan_replace fails on ASAP7, so each flop is rebuilt on its scan twin. QN of
# SDFH is the inverted mux of D and SI, exactly as QN of DFFHQN is of D. SI
# loops back to QN until the chains are stitched after global placement.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $::env(SCAN_EXCLUDE) $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1 "no scan twin for $master_name ($name)"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# -----------------------------------------------------------------------------
# Clock gate test enables
# -----------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_en} {
    $test_enable disconnect
    $test_enable connect $scan_en
  }
  incr gates
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# -----------------------------------------------------------------------------
# Report and write
# -----------------------------------------------------------------------------
set report [open $::env(SCAN_DIR)/scan.rpt w]
puts $report [format "%-36s %10.1f" "synthesized cell area (um2)" $cell_area]
puts $report [format "%-36s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-36s %10d" "scan flops" $swapped]
puts $report [format "%-36s %10d" "clock gates on scan_en" $gates]
puts $report [format "%-36s %10d" "flops kept out of the chains" [llength $kept]]
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report

write_db $::env(SCAN_DIR)/$::env(DESIGN_TOP).odb
