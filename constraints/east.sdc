# East edge: response in, completion out, on clk

set response_budget 810
set completion_budget 625
if {$mode eq "shift"} {
    set response_budget [expr {$clk_period / 2}]
    set completion_budget [expr {$clk_period / 2}]
}

# Response port
set response_inputs [get_ports {rsp_valid rsp_data[*]}]
set_input_delay {*}$clk_outside -max $response_budget $response_inputs
set_input_delay {*}$clk_outside -min 0 $response_inputs
set_output_delay {*}$clk_outside -max $response_budget [get_ports rsp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports rsp_ready]

# Completion port
set_input_delay {*}$clk_outside -max $completion_budget [get_ports cpl_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports cpl_ready]
set completion_outputs [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_outside -max $completion_budget $completion_outputs
set_output_delay {*}$clk_outside -min 0 $completion_outputs
