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
  5_1_* {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  default {
    # The timer sees an extraction only through SPEF. ASAP7 has one set of
    # rules, so both corners read the same file.
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/timing_$::env(TIMING_STAGE).spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

set mode [file rootname [file tail $::env(MODE_SDC)]]
puts "mode $mode, stage $::env(TIMING_STAGE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
puts "hold buffers [llength [get_cells -quiet hold*]]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
