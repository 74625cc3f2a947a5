# Chip top of one ort instance, with the block's own port budgets, drivers and loads

set mode func
set clk_period 1250
source constraints/clocks.sdc

# The registers outside the block are clocked at the early and late arrival
# of the block's reference register, which the flat run measured. Port budgets
# then count from the same time as in the block's own SDC.
foreach clock {clk pclk tck} {
    create_clock -name ${clock}_outside -period [get_property [get_clocks $clock] period]
    lassign $outside_arrival($clock) early late
    set_clock_latency -source -early $early [get_clocks ${clock}_outside]
    set_clock_latency -source -late $late [get_clocks ${clock}_outside]
}

# Read again, so that its uncertainty covers the outside clocks too
source constraints/clocks.sdc
set_propagated_clock [get_clocks {clk pclk tck}]

# Test controls tied low, as in the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# The views' output arcs are nominal and their checks already derated. The
# top's own derates scale cell delays and not checks, so they cover the block
# as they cover its other cells. The outside registers are given again after
# them, because analysis.sdc sets its own references.
source constraints/analysis.sdc
set clk_outside [list -clock clk_outside]
set pclk_outside [list -clock pclk_outside]
set tck_outside [list -clock tck_outside]

source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
