# Repair after the clock tree, with port budgets counted from the mean clock
# arrival at the registers. The SDC asks for that once the tree is built, so
# it is read again here.

set ::clock_tree_built 1
read_sdc $::env(ORT_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
