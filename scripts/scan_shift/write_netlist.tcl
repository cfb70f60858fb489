# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a layout database
# -----------------------------------------------------------------------------
# openroad -exit scripts/scan_shift/write_netlist.tcl, with CHECK_DB and
# CHECK_NETLIST set
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
