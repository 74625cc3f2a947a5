# Global route of the placed design, to judge the macro channels by their congestion

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt -allow_congestion -verbose
