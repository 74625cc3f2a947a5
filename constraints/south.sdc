# South edge: check port on clk, APB on pclk, TAP on tck, scan on clk

# Duplicate-atomic check port
set check_budget 500
if {$mode eq "shift"} { set check_budget [expr {$clk_period / 2}] }
set check_inputs [get_ports {chk_req_valid chk_req_data[*] chk_rsp_ready}]
set_input_delay {*}$clk_outside -max $check_budget $check_inputs
set_input_delay {*}$clk_outside -min 0 $check_inputs
set check_outputs [get_ports {chk_req_ready chk_rsp_valid chk_rsp_data[*]}]
set_output_delay {*}$clk_outside -max $check_budget $check_outputs
set_output_delay {*}$clk_outside -min 0 $check_outputs

# APB, half the pclk period each way
set apb_budget [expr {$pclk_period / 2}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# TAP: tms and tdi in half the tck period, tdo out in a quarter
set_input_delay {*}$tck_outside -max [expr {$tck_period / 2}] [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max [expr {$tck_period / 4}] [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Scan pins and test controls, half the clk period
set scan_budget [expr {$clk_period / 2}]
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
