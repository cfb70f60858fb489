# -----------------------------------------------------------------------------
# eco_rtl_diff.tcl : registers whose next state the RTL change moves
# -----------------------------------------------------------------------------
# Both RTL versions are elaborated as synthesis reads them, and each
# register's next state in the new one is proved equal to the old one's, or
# not, on register outputs and ports alone. Macros are cut, so that their
# outputs are free and their inputs are compared as they are driven.
yosys -import

proc elaborate {files name} {
  foreach lib $::env(LIB_MACROS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
  read_slang -D SYNTHESIS --top $::env(DESIGN_TOP) -G NUM_LANES=$::env(NUM_LANES) \
    $::env(FEC_GATE_MODEL) {*}$files
  hierarchy -check -top $::env(DESIGN_TOP)
  yosys proc
  flatten
  opt_clean
  memory_collect
  memory_map
  opt_clean

  # Macro outputs become inputs of the same name in both versions, and only
  # register outputs, ports and macro inputs keep their names, so that they
  # alone are paired
  expose -cut t:fakeram* %co1 w:* %i
  yosys rename -hide w:* t:\$*dff* %x:+\[Q\] w:* %i t:fakeram* %ci1 w:* %i %u %d i:* %d o:* %d
  cutpoint -blackbox
  yosys rename $::env(DESIGN_TOP) $name
  design -stash $name
}

elaborate $::env(FEC_OLD_FILES) gold
elaborate $::env(FEC_NEW_FILES) gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $::env(FEC_RTL_CHANGES) equiv_status
