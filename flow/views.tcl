# Timing view, parasitics and abstract of the final layout, for one corner
# per session: with two corners loaded, every view gets the slow corner's
# clock to output.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The mode SDC leaves out the ports' drivers and loads where timing_view is
# set. The chip top brings its own, and a driving cell here would be counted
# into every arc of the view.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_DIR)/${design}_$corner.spef
read_spef $::env(VIEW_DIR)/${design}_$corner.spef

# The view's arcs start at the clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
