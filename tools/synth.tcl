# Synthesis of ort with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment (tools/tools.mk sets them).

set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, every Vt, macros last
read_liberty {*}$::env(SYNTH_LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, with their polarity, so that sign-off's rtl
# check and the equivalence check pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(DESIGN_NAME) -parameter NUM_BANKS=$::env(NUM_BANKS) {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat
write_netlist $out_dir/$::env(DESIGN_NAME).v
