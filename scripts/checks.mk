# Project checks of the netlist, included by the Makefile

BUILD ?= build/ort
DESIGN ?= ort
NUM_BANKS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Netlist and scan-chain definition under check: final (the default), place or synth
CHECK_STAGE ?= final
CHECK_NETLIST = $(BUILD)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_CHAINS = $(BUILD)/$(CHECK_STAGE)/scan_chains.def
CHECKS_DIR = $(BUILD)/checks/$(CHECK_STAGE)
FAULT_DIR = $(CHECKS_DIR)/fault

# Limits of the specification
SLVT_LIMIT_PCT = 25
HOLD_BUFFER_LIMIT_PCT = 8
CHAIN_SPREAD_LIMIT_PCT = 1
CHAIN_COUNT = 16

CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

OWN_CHECKS = check-vt check-hold-buffers check-chains check-scan-shift check-mbist-netlist check-reset-x

.PHONY: check-own check-own-fault $(OWN_CHECKS) $(addsuffix -fault,$(OWN_CHECKS)) check-mbist-tap-fault

check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own: FAIL:$$failed"; exit 1; fi; \
	echo "check-own: all passed on $(CHECK_NETLIST)"

check-own-fault:
	@failed=""; \
	for check in $(addsuffix -fault,$(OWN_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-own-fault: not shown:$$failed"; exit 1; fi; \
	echo "check-own-fault: every check failed on its bad input"

# Vt mix, hold buffers and chain lengths

check-vt:
	tclsh scripts/vt_mix.tcl $(CHECK_NETLIST) $(SLVT_LIMIT_PCT)

check-hold-buffers:
	tclsh scripts/hold_buffers.tcl $(CHECK_NETLIST) $(HOLD_BUFFER_LIMIT_PCT) $(CELL_LEFS)

check-chains:
	tclsh scripts/chain_lengths.tcl $(CHECK_CHAINS) $(CHAIN_COUNT) $(CHAIN_SPREAD_LIMIT_PCT)

# A bad input must give exit 1, a miss, and not 2, a check that couldn't run
check-vt-fault:
	mkdir -p $(FAULT_DIR)
	tclsh tests/cases/fault_copy.tcl slvt $(CHECK_NETLIST) $(FAULT_DIR)/slvt.v
	tclsh scripts/vt_mix.tcl $(FAULT_DIR)/slvt.v $(SLVT_LIMIT_PCT); test $$? -eq 1
	@echo "check-vt-fault: the check failed on a copy with one cell in three made SLVT"

check-hold-buffers-fault:
	mkdir -p $(FAULT_DIR)
	tclsh tests/cases/fault_copy.tcl hold-buffers $(CHECK_NETLIST) $(FAULT_DIR)/hold_buffers.v
	tclsh scripts/hold_buffers.tcl $(FAULT_DIR)/hold_buffers.v $(HOLD_BUFFER_LIMIT_PCT) $(CELL_LEFS); test $$? -eq 1
	@echo "check-hold-buffers-fault: the check failed on a copy with hold buffers added"

check-chains-fault:
	mkdir -p $(FAULT_DIR)
	tclsh tests/cases/fault_copy.tcl short-chain $(CHECK_CHAINS) $(FAULT_DIR)/scan_chains.def 0 10
	tclsh scripts/chain_lengths.tcl $(FAULT_DIR)/scan_chains.def $(CHAIN_COUNT) $(CHAIN_SPREAD_LIMIT_PCT); test $$? -eq 1
	@echo "check-chains-fault: the check failed on a definition with 10 flops taken off chain 0"

# Simulations of the netlist, four-state and without timing

# Run-time copies of the kit's cell models. Its files hold RVT cells only, so
# the LVT and SLVT copies differ in the cell names alone. Our own model of the
# clock gate takes the place of the kit's.
KIT_CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
CELL_MODEL_DIR = $(BUILD)/checks/cells
CELL_MODEL_STAMP = $(CELL_MODEL_DIR)/models.done
CELL_MODELS = $(foreach vt,R L SL,$(CELL_MODEL_DIR)/cells_$(vt).v $(CELL_MODEL_DIR)/clock_gate_$(vt).v)
MACRO_MODELS = models/fakeram_256x64.v models/fakeram_256x128.v

$(CELL_MODEL_STAMP): $(KIT_CELL_MODELS) models/ICGx1_ASAP7_75t_R.v scripts/checks.mk
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(CELL_MODEL_DIR)
	mkdir -p $(CELL_MODEL_DIR)
	awk '/^module ICGx1_ASAP7_75t_R[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
		$(KIT_CELL_MODELS) > $(CELL_MODEL_DIR)/cells_R.v
	test $$(cat $(KIT_CELL_MODELS) | grep -c '^module ') -eq $$(( $$(grep -c '^module ' $(CELL_MODEL_DIR)/cells_R.v) + 1 ))
	cp models/ICGx1_ASAP7_75t_R.v $(CELL_MODEL_DIR)/clock_gate_R.v
	for vt in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODEL_DIR)/cells_R.v > $(CELL_MODEL_DIR)/cells_$$vt.v && \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" models/ICGx1_ASAP7_75t_R.v > $(CELL_MODEL_DIR)/clock_gate_$$vt.v || exit 1; \
	done
	touch $@

SIM_TIME_LIMIT = 600
SIM_RUN = SIM_TIME_LIMIT=$(SIM_TIME_LIMIT) SIM_THREADS=1 tools/sim_netlist.sh

# $(call run_bench,LOG,TOP,VERDICT,FILES AND PLUSARGS): the run must exit 0
# and print VERDICT PASS
run_bench = $(SIM_RUN) $(1) $(2) $(4) || { tail -30 $(1) 2>/dev/null; exit 1; }; \
	grep -q '^$(3) PASS' $(1) || { tail -30 $(1); echo "no '$(3) PASS' in $(1)"; exit 1; }; \
	grep '^FIGURE\|^$(3)' $(1)

# $(call fail_bench,LOG,TOP,VERDICT,FILES AND PLUSARGS): the run must fail
# with its own verdict, not by a crash
fail_bench = ! $(SIM_RUN) $(1) $(2) $(4) || { echo "$(2) passed on a bad input"; exit 1; }; \
	grep -q '^$(3) FAIL' $(1) || { tail -30 $(1); echo "no '$(3) FAIL' in $(1)"; exit 1; }; \
	grep '^FIGURE\|^$(3)\|MISS ' $(1)

SCAN_BENCH = tests/cases/scan_shift_tb.sv
MBIST_BENCH = tests/cases/mbist_netlist_tb.sv
RESET_BENCH = tests/cases/reset_x_tb.sv

check-scan-shift: $(CELL_MODEL_STAMP)
	mkdir -p $(CHECKS_DIR)
	tclsh scripts/chain_lengths.tcl $(CHECK_CHAINS) $(CHAIN_COUNT) -lengths $(CHECKS_DIR)/chain_lengths.hex
	$(call run_bench,$(CHECKS_DIR)/scan_shift.log,scan_shift_tb,SCAN SHIFT,$(SCAN_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) +lengths=$(CHECKS_DIR)/chain_lengths.hex)

# The MBIST bench takes its TAP codes from the instruction list, as the chip
# top will. The hand-off check gives it the hand-off's own list.
TAP_LIST ?= $(CHECKS_DIR)/tap_instructions.txt

$(CHECKS_DIR)/tap_instructions.txt: scripts/tap_instructions.py doc/interface.rst
	mkdir -p $(dir $@)
	python3 scripts/tap_instructions.py doc/interface.rst > $@

check-mbist-netlist: $(CELL_MODEL_STAMP) $(TAP_LIST)
	mkdir -p $(CHECKS_DIR)
	$(call run_bench,$(CHECKS_DIR)/mbist_netlist.log,mbist_netlist_tb,MBIST NETLIST,$(MBIST_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) +num_banks=$(NUM_BANKS) +tap_instructions=$(TAP_LIST))

check-reset-x: $(CELL_MODEL_STAMP)
	mkdir -p $(CHECKS_DIR)
	$(call run_bench,$(CHECKS_DIR)/reset_x.log,reset_x_tb,RESET X,$(RESET_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST))

# Chain 5 opened at its 300th flop
check-scan-shift-fault: $(CELL_MODEL_STAMP)
	mkdir -p $(FAULT_DIR)
	tclsh scripts/chain_lengths.tcl $(CHECK_CHAINS) $(CHAIN_COUNT) -lengths $(FAULT_DIR)/chain_lengths.hex
	tclsh tests/cases/fault_copy.tcl cut-chain $(CHECK_NETLIST) $(FAULT_DIR)/cut_chain.v $(CHECK_CHAINS) 5 300
	$(call fail_bench,$(FAULT_DIR)/scan_shift.log,scan_shift_tb,SCAN SHIFT,$(SCAN_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(FAULT_DIR)/cut_chain.v +lengths=$(FAULT_DIR)/chain_lengths.hex)
	grep -q '^FIGURE scan_failing_chains 1$$' $(FAULT_DIR)/scan_shift.log
	grep -q 'MISS chain 5:' $(FAULT_DIR)/scan_shift.log
	@echo "check-scan-shift-fault: the bench failed on chain 5 alone, which was cut"

# Read data bit 77 of the 256x128 model stuck at 1: the cache ways D0 and D1 must fail
check-mbist-netlist-fault: $(CELL_MODEL_STAMP) $(TAP_LIST)
	mkdir -p $(FAULT_DIR)
	tclsh tests/cases/fault_copy.tcl stuck-bit models/fakeram_256x128.v $(FAULT_DIR)/fakeram_256x128.v 77
	$(call fail_bench,$(FAULT_DIR)/mbist_netlist.log,mbist_netlist_tb,MBIST NETLIST,$(MBIST_BENCH) \
		$(CELL_MODELS) models/fakeram_256x64.v $(FAULT_DIR)/fakeram_256x128.v $(CHECK_NETLIST) +num_banks=$(NUM_BANKS) \
		+tap_instructions=$(TAP_LIST))
	grep -q '^FIGURE mbist_failing_macros 2$$' $(FAULT_DIR)/mbist_netlist.log
	grep -q 'MISS macro $(shell expr $(NUM_BANKS) + 2) (D0) failed' $(FAULT_DIR)/mbist_netlist.log
	grep -q 'MISS macro $(shell expr $(NUM_BANKS) + 3) (D1) failed' $(FAULT_DIR)/mbist_netlist.log
	@echo "check-mbist-netlist-fault: the bench failed on D0 and D1 alone, whose model had a stuck bit"

# A TAP list with a wrong MBIST_START code (TAP_FAULT_LIST): MBIST never starts
check-mbist-tap-fault: $(CELL_MODEL_STAMP)
	test -f "$(TAP_FAULT_LIST)"
	mkdir -p $(FAULT_DIR)
	$(call fail_bench,$(FAULT_DIR)/mbist_tap.log,mbist_netlist_tb,MBIST NETLIST,$(MBIST_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) +num_banks=$(NUM_BANKS) +tap_instructions=$(TAP_FAULT_LIST))
	grep -q 'MISS MBIST never ran' $(FAULT_DIR)/mbist_tap.log
	@echo "check-mbist-tap-fault: the bench failed with the list's wrong MBIST_START code"

# The flop behind cpl_valid keeps its power-up value, as one without its reset would
check-reset-x-fault: $(CELL_MODEL_STAMP)
	mkdir -p $(FAULT_DIR)
	tclsh tests/cases/fault_copy.tcl hold-flop $(CHECK_NETLIST) $(FAULT_DIR)/no_reset.v cpl_valid
	$(call fail_bench,$(FAULT_DIR)/reset_x.log,reset_x_tb,RESET X,$(RESET_BENCH) \
		$(CELL_MODELS) $(MACRO_MODELS) $(FAULT_DIR)/no_reset.v)
	grep -q '^FIGURE reset_unknown_outputs 1$$' $(FAULT_DIR)/reset_x.log
	grep -q 'MISS cpl_valid unknown' $(FAULT_DIR)/reset_x.log
	@echo "check-reset-x-fault: the bench failed on cpl_valid alone, whose flop lost its reset"
