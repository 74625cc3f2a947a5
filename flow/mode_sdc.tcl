# One mode's constraints written out flat from the final layout, with the
# port delays' reference pins resolved, for the chip top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_sdc -no_timestamp $::env(OUTPUT_SDC)
