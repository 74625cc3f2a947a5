# Clocks of ort, in ps (the mode sets clk_period)

set pclk_period 10000
set tck_period 40000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
