# Worst paths, risk paths and clock trees of the final layout

# These targets read the final database as it stands and never rebuild it, so
# that a copied build can be measured without its stage keys.
FINAL_ODB = $(RESULTS)/6_final.odb
TIMING_REPORTS = $(BUILD)/reports
TIMING_WORK = $(TIMING_REPORTS)/timing
TIMING_SPEF = $(TIMING_WORK)/6_final.spef

# Macro instances, by name pattern
HOME_MACROS ?= u_home_bank*.u_sram.u_macro
OVERFLOW_MACROS ?= u_overflow_bank*.u_sram.u_macro
ALL_MACROS ?= $(HOME_MACROS) $(OVERFLOW_MACROS) u_dac.u_way*.u_macro
# Home banks, two overflow banks and two cache ways
MACRO_COUNT = $(shell expr $(NUM_BANKS) + 4)

# Setup at the slow corner, hold at the fast one
SETUP_MODES = func mbist
HOLD_MODES = func shift mbist jtag

.PHONY: paths clock-report paths-fault clock-report-fault

# One extraction serves both corners, since ASAP7 has one set of rules
$(TIMING_SPEF): $(FINAL_ODB) flow/final_spef.tcl
	mkdir -p $(TIMING_WORK)
	TIMING_SPEF=$(abspath $@).tmp $(ORFS) CORNERS=slow run RUN_SCRIPT=$(abspath flow/final_spef.tcl) \
		RUN_LOG_NAME_STEM=final_spef > $(TIMING_WORK)/final_spef.log 2>&1 \
		|| { tail -20 $(TIMING_WORK)/final_spef.log; exit 1; }
	mv $@.tmp $@

# One session for each mode and corner: mode, corner, check, risk paths (1 or 0), folder
path_command = MODE_SDC=$(abspath constraints/$(1).sdc) PATHS_CHECK=$(3) PATHS_RISKS=$(4) \
	PATHS_REPORT=$(abspath $(5))/paths_$(1)_$(2).txt TIMING_SPEF=$(abspath $(TIMING_SPEF)) \
	HOME_MACROS='$(HOME_MACROS)' OVERFLOW_MACROS='$(OVERFLOW_MACROS)' \
	$(ORFS) CORNERS=$(2) run RUN_SCRIPT=$(abspath flow/paths.tcl) RUN_LOG_NAME_STEM=paths_$(1)_$(2) \
	> $(5)/paths_$(1)_$(2).log 2>&1

define path_session
	$(call path_command,$(1),$(2),$(3),$(4),$(TIMING_WORK)) \
		|| { tail -20 $(TIMING_WORK)/paths_$(1)_$(2).log; exit 1; }

endef

paths: $(TIMING_SPEF)
	mkdir -p $(TIMING_WORK)
	rm -f $(TIMING_WORK)/paths_*.txt $(TIMING_REPORTS)/paths.txt
	$(call path_session,func,slow,setup,1)
	$(foreach mode,$(filter-out func,$(SETUP_MODES)),$(call path_session,$(mode),slow,setup,0))
	$(foreach mode,$(HOLD_MODES),$(call path_session,$(mode),fast,hold,0))
	cat $(foreach mode,$(SETUP_MODES),$(TIMING_WORK)/paths_$(mode)_slow.txt) \
		$(foreach mode,$(HOLD_MODES),$(TIMING_WORK)/paths_$(mode)_fast.txt) > $(TIMING_REPORTS)/paths.txt
	grep -h '^== ' $(TIMING_REPORTS)/paths.txt
	@echo "paths: $(TIMING_REPORTS)/paths.txt"

# Clock arrivals in the functional mode, at one corner: corner, folder
clock_command = MODE_SDC=$(abspath constraints/func.sdc) CLOCK_REPORT=$(abspath $(2))/clock_tree_$(1).txt \
	TIMING_SPEF=$(abspath $(TIMING_SPEF)) CLOCK_MACROS='$(ALL_MACROS)' CLOCK_MACRO_COUNT=$(MACRO_COUNT) \
	$(ORFS) CORNERS=$(1) run RUN_SCRIPT=$(abspath flow/clock_tree.tcl) RUN_LOG_NAME_STEM=clock_tree_$(1) \
	> $(2)/clock_tree_$(1).log 2>&1

define clock_session
	$(call clock_command,$(1),$(TIMING_WORK)) || { tail -20 $(TIMING_WORK)/clock_tree_$(1).log; exit 1; }

endef

clock-report: $(TIMING_SPEF)
	mkdir -p $(TIMING_WORK)
	rm -f $(TIMING_WORK)/clock_tree_*.txt $(TIMING_REPORTS)/clock_tree.txt
	$(call clock_session,slow)
	$(call clock_session,fast)
	cat $(TIMING_WORK)/clock_tree_slow.txt $(TIMING_WORK)/clock_tree_fast.txt > $(TIMING_REPORTS)/clock_tree.txt
	cat $(TIMING_REPORTS)/clock_tree.txt
	@echo "clock-report: $(TIMING_REPORTS)/clock_tree.txt"

# Each script must stop on a macro pattern that is wrong: one that matches
# nothing, and one that finds only the home banks
paths-fault: HOME_MACROS = u_home_bnk*.u_sram.u_macro
paths-fault: $(TIMING_SPEF)
	mkdir -p $(TIMING_WORK)/fault
	if $(call path_command,func,slow,setup,1,$(TIMING_WORK)/fault); then \
		echo "paths-fault: the script passed with home banks $(HOME_MACROS)"; exit 1; fi
	grep -h '^Error' $(TIMING_WORK)/fault/paths_func_slow.log
	@echo "paths-fault: the script stopped on home banks $(HOME_MACROS)"

clock-report-fault: ALL_MACROS = $(HOME_MACROS)
clock-report-fault: $(TIMING_SPEF)
	mkdir -p $(TIMING_WORK)/fault
	if $(call clock_command,slow,$(TIMING_WORK)/fault); then \
		echo "clock-report-fault: the script passed with macros $(ALL_MACROS)"; exit 1; fi
	grep -h '^Error' $(TIMING_WORK)/fault/clock_tree_slow.log
	@echo "clock-report-fault: the script stopped on macros $(ALL_MACROS)"
