# Clock-domain crossings and resets, each bounded by one core period

set core_period 1250
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set tck_registers [all_registers -clock tck]

# Resets get a zero delay on their own clock, so that their paths are timed and the bounds below count from the pin
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0 [get_ports presetn]
set_input_delay {*}$tck_outside 0 [get_ports trst_n]

# Core and APB resets are sampled as data by two-flop synchronizers with no bypass, so any arrival is safe
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# TAP reset clears the TAP's flops asynchronously, as IEEE 1149.1 asks. TMS is high while it is released, so the
# TAP stays in Test-Logic-Reset whichever edge comes first.
set_max_delay $core_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# APB request into clk. Its level passes a synchronizer, and write, address and data are held while it is high
# and read only after the synchronized level is seen.
set apb_request [get_cells {u_apb.request_q* u_apb.write_q* u_apb.address_q* u_apb.wdata_q*}]
set_max_delay $core_period -ignore_clock_latency -from $apb_request -to $clk_registers
set_false_path -hold -from $apb_request -to $clk_registers

# APB answer into pclk. Acknowledge and in-reset pass a synchronizer, and read data and error are held with the
# acknowledge and read only after the synchronized level is seen.
set apb_answer [get_cells {u_regs.acknowledge_q* u_regs.in_reset_q* u_regs.rdata_q* u_regs.error_q*}]
set_max_delay $core_period -ignore_clock_latency -from $apb_answer -to $pclk_registers
set_false_path -hold -from $apb_answer -to $pclk_registers

# MBIST start from the TAP into clk. The start level passes a synchronizer in the sequencer.
set mbist_start [get_cells {u_tap.start_request*}]
set_max_delay $core_period -ignore_clock_latency -from $mbist_start -to $clk_registers
set_false_path -hold -from $mbist_start -to $clk_registers

# MBIST status into tck. Done and running pass a synchronizer, and the fail bits, which stay fixed while done is
# high, are captured only when the synchronized done is seen.
set mbist_status [get_cells {u_mbist.done_q* u_mbist.run* u_mbist.fail_q*}]
set_max_delay $core_period -ignore_clock_latency -from $mbist_status -to $tck_registers
set_false_path -hold -from $mbist_status -to $tck_registers
