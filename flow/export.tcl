# DEF and netlist of a saved stage, for the checks and sign-off

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
if {[info exists ::env(VERILOG_FILE)]} {
  # Tap and filler cells have no function
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
}
