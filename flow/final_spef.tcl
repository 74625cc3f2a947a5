# Parasitics of the final layout, for the timing reports

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TIMING_SPEF)
