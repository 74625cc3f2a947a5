# Test floor: the TAP starts MBIST and reads its results with test_mode high

set mode jtag
set clk_period 1250
source constraints/clocks.sdc

# The tester holds test_mode high and scan_en low here
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The session that writes the timing views sets timing_view and leaves these
# out, because the chip top brings its own drivers and loads
if {![info exists ::timing_view]} {
    source constraints/boundary.sdc
}
source constraints/analysis.sdc
source constraints/west.sdc
source constraints/east.sdc
source constraints/south.sdc
source constraints/crossings.sdc
