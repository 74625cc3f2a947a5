# Timing of a saved stage in one mode, with that mode's SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
# Port budgets count from the mean clock arrival once there is a tree
set ::clock_tree_built [expr {![string match {[123]_*} $::env(TIMING_STAGE)]}]
log_cmd read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob $::env(TIMING_STAGE) {
  3_* {
    estimate_parasitics -placement
  }
  4_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
  default {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
puts "mode $mode, stage $::env(TIMING_STAGE)"
# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
