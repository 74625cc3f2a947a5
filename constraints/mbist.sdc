# MBIST at speed: the sequencer drives every SRAM, with test_mode low

set mode mbist
set clk_period 1250
source constraints/clocks.sdc

# Test controls are low while MBIST runs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST mux select held high. It is the sequencer's run register, whose flop has only an inverted output.
set_case_analysis 0 [get_pins {u_mbist.run$*/QN}]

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
