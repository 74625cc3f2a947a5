# Scan shift at 100 MHz. The tester drives clk and pclk in phase, and both clocks rise at 0.

set mode shift
set clk_period 10000
source constraints/clocks.sdc

# The tester holds test_mode and scan_en high while it shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
