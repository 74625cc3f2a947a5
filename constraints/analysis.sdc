# On-chip variation, typical-only SRAM views and mean clock arrival

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and checks take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Mean clock arrival at the registers, after drivers, loads and derates
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set tck_outside [at_mean_arrival tck]
