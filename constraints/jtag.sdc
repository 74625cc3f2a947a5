# Test floor: the TAP starts MBIST and reads its results with test_mode high

set mode jtag
set clk_period 1250
source constraints/clocks.sdc

# The tester holds test_mode high and scan_en low here
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossings.sdc
