# West edge: request in, retry out, on clk

set west_budget 560
if {$mode eq "shift"} { set west_budget [expr {$clk_period / 2}] }

set west_inputs [get_ports {req_valid req_data[*] rty_ready}]
set_input_delay {*}$clk_outside -max $west_budget $west_inputs
set_input_delay {*}$clk_outside -min 0 $west_inputs

set west_outputs [get_ports {req_ready rty_valid rty_data[*]}]
set_output_delay {*}$clk_outside -max $west_budget $west_outputs
set_output_delay {*}$clk_outside -min 0 $west_outputs
