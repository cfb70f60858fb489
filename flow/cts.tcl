# -----------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock pins and repair at two corners
# -----------------------------------------------------------------------------
source flow/corners.tcl
source flow/mirror.tcl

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
# Planned clock trees
# -----------------------------------------------------------------------------
# Trunk, top levels, balance and leaf buffers as planned (clock_tree.tcl).
# The SRAM clock pins get leaf buffers of their own below the balance levels
# of the ungated registers.
source flow/clock_tree.tcl
foreach entry $sram_pins {
  lassign $entry iterm old_net
  if {[$old_net getName] ne "core_clk"} {
    utl::error FLW 51 "[[$iterm getInst] getName] is clocked by [$old_net getName], not by core_clk"
  }
}
set macro_pins [lmap entry $sram_pins {lindex $entry 0}]
if {$::env(CTS_REGION_SPAN) ne ""} {
  set depth(core_clk) [ptree::build_regional core_clk core_clk $macro_pins]
} else {
  set depth(core_clk) [ptree::build core_clk core_clk $macro_pins]
}
set depth(apb_clk)  [ptree::build apb_clk apb_clk {}]
ptree::test_enable_tree scan_en $::env(CTS_SE_BUFFER) $::env(CTS_SE_COUNT) $::env(CTS_SE_SPAN)
utl::info FLW 53 "core_clk has $depth(core_clk) upper gate levels, apb_clk $depth(apb_clk)"

# Trunk and top nets: double spacing on the clock layers. Double width is
# refused by the kit's deck (M4.W.3 and M5.W.3: no even multiple of the
# minimum width) and broke the M5 rectangle rule at vias (run R1).
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set spacing {}
foreach name $::env(CTS_NDR_LAYERS) {
  set layer [$tech findLayer $name]
  lappend spacing $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name CLOCK_2S -spacing $spacing
set ndr_nets 0
foreach net [$block getNets] {
  if {[regexp {^ctree_[a-z_]+_(trunk|top|tap)_[0-9]+_net$} [$net getName]]} {
    assign_ndr -ndr CLOCK_2S -net [$net getName]
    incr ndr_nets
  }
}
utl::info FLW 54 "$ndr_nets trunk, top and tap nets on CLOCK_2S"

# Clock gates: the RTL and synthesis give ICGx1 RVT gates, which are slow at
# SS. Each upper gate drives one buffer now and takes CTS_GATE_CELL; leaf
# gates and their clones drive registers and take CTS_CLONE_CELL.
set gate_master  [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set clone_master [[ord::get_db] findMaster $::env(CTS_CLONE_CELL)]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [expr {[ptree::is_leaf_gate $inst] ? $clone_master : $gate_master}]
  incr gates
}
utl::info FLW 52 "$gates clock gates resized"

# Propagated clocks. The new buffers are legalized first, since a buffer
# at the centre of its sinks can sit on a crowded row; leaf gates whose
# registers arrive early then take CTS_SLOW_CLONE_CELL, and pad buffers then
# even out the leaves in CTS_PAD_ROUNDS rounds, legalized after each. A last
# round only takes pads off the chains that the rounds before left late.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
detailed_placement
if {$::env(CTS_SLOW_CLONE_CELL) ne ""} {
  ptree::slow_leaf_gates core_clk $::env(CTS_SLOW_CLONE_CELL)
}
for {set round 0} {$round <= $::env(CTS_PAD_ROUNDS)} {incr round} {
  foreach clock {core_clk apb_clk} {
    ptree::pad $clock -placement [expr {$round == $::env(CTS_PAD_ROUNDS)}]
  }
  detailed_placement
}
ptree::write_report $out_dir/clock_tree.rpt
write_db $out_dir/tree.odb

# Scan chains in order of clock arrival, with their record
source flow/restitch.tcl
restitch::run $::env(SCAN_CHAINS) $::env(SCAN_APB_CHAIN) $::env(RESTITCH_BIN) \
  $out_dir/scan_chains.rpt

# -----------------------------------------------------------------------------
# Propagated clocks and repair
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
read_sdc $::env(SDC_FUNC)
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(PLACE_DONT_USE)]

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_last_gasp -max_passes $::env(CTS_REPAIR_PASSES) \
  -setup_margin $::env(CTS_SETUP_MARGIN)

# Repair runs in functional mode, in which Liberty keeps the hold checks of
# the SI pins. The chains follow the clock arrival, but the hold buffer
# limit stays raised for the SRAM inputs and the chain ends.
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent $::env(CTS_HOLD_BUFFERS)

detailed_placement
mirror::run $out_dir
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
