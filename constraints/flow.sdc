# Synthesis and layout: functional budgets with every test control free

# test_mode, scan_en and the MBIST mux select are left free, so that synthesis and layout time the paths of all
# four modes at once. The scan_en tree and the shift paths are then timed, and get hold repair, along with the
# functional paths, and so does the MBIST side of each SRAM mux. Sign-off holds each control by mode.
set mode func
set clk_period 1250
source constraints/clocks.sdc
source constraints/boundary.sdc
source constraints/analysis.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossings.sdc
