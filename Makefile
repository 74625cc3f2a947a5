# ort: synthesis, layout and checks
#
# Stages are redone when the content of their inputs or settings changes:
# each stage has a key file (scripts/stage_key.sh) that is rewritten only
# then, and the stage's result depends on that key alone.

include tools/tools.mk

DESIGN = ort
NUM_BANKS ?= 9
THREADS ?= 4
BANKS ?= 6 8 10

BUILD ?= build/ort
KEYS = $(BUILD)/keys
SYNTH_DIR = $(BUILD)/synth
FLOW_WORK = $(BUILD)/flow
RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)/base

RTL_DIR ?= rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
FLOW_SDC ?= constraints/flow.sdc
SDC_FILES = $(FLOW_SDC) $(sort $(wildcard constraints/*.sdc))
SIGNOFF_SDC_DIR = /opt/signoff

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_KINDS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(LIB_KINDS)))) $(MACRO_LIBS)

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, and SDFL (falling edge) is no twin of SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_*
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_FILES = flow/config.mk flow/die_size.tcl flow/floorplan.tcl flow/scan_util.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pin_plan.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) SDC_FILE=$(FLOW_SDC) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_FLOW_ARGS)

.PHONY: all synth floorplan place place-timing place-congestion cts grt grt-timing route route-timing eco \
	eco-timing final final-timing picture handoff signoff ci-flow trial-synth \
	check-floorplan check-floorplan-fault flow-checks flow-checks-fault equivalence equivalence-fault \
	clean-flow signoff-mbist FORCE

all: place

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v

$(KEYS)/synth.key: FORCE
	@scripts/stage_key.sh $@ $(RTL_FILES) $(SDC_FILES) $(SYNTH_KEY_FILES) -- \
		NUM_BANKS=$(NUM_BANKS) "$(SLOW_LIBS)"

# The RTL is copied first, so that the equivalence check later reads the
# same text that synthesis read.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH_DIR)/$(DESIGN).v: $(KEYS)/synth.key
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -A6 '^registers' $(SYNTH_DIR)/synth.log
	python3 scripts/cell_count.py $@ | tee $(SYNTH_DIR)/cell_count.txt

# Trial synthesis at several bank counts: make trial-synth BANKS="6 8 10"
trial-synth:
	@for banks in $(BANKS); do \
		$(MAKE) --no-print-directory synth NUM_BANKS=$$banks SYNTH_DIR=$(BUILD)/trial/banks_$$banks \
			KEYS=$(BUILD)/trial/keys_$$banks > /dev/null || exit 1; \
		printf 'NUM_BANKS %s: ' $$banks; tr '\n' ' ' < $(BUILD)/trial/banks_$$banks/cell_count.txt; echo; \
	done

# Floorplan, macros, pins, scan flops and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).def

$(KEYS)/floorplan.key: $(SYNTH_DIR)/$(DESIGN).v FORCE
	@scripts/stage_key.sh $@ $(SYNTH_DIR)/$(DESIGN).v $(SDC_FILES) $(FLOW_FILES) tools/tools.mk -- \
		"$(FLOW_DONT_USE)"

$(BUILD)/floorplan/$(DESIGN).def: $(KEYS)/floorplan.key
	rm -rf $(FLOW_WORK) $(BUILD)/floorplan $(BUILD)/place
	mkdir -p $(RESULTS) $(BUILD)/floorplan
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_0_floorplan_start.def $@

# Global placement, scan stitching, detailed placement
place: $(BUILD)/place/$(DESIGN).def

$(KEYS)/place.key: $(BUILD)/floorplan/$(DESIGN).def FORCE
	@scripts/stage_key.sh $@ $(KEYS)/floorplan.key flow/scan_stitch.tcl flow/scan_enable.tcl flow/port_buffers.tcl --

$(BUILD)/place/$(DESIGN).def: $(KEYS)/place.key
	rm -rf $(BUILD)/place
	mkdir -p $(BUILD)/place
	$(ORFS) do-place
	cp $(RESULTS)/scan_chains.def $(BUILD)/place/scan_chains.def
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@.tmp VERILOG_FILE=$(BUILD)/place/$(DESIGN).v \
		$(LAYOUT_RUN) flow/export.tcl > $(BUILD)/place/export.log
	mv $@.tmp $@

# Timing in each mode at both corners
MODES = func shift mbist jtag
define mode_timing
	@for mode in $(MODES); do \
		TIMING_STAGE=$(1) MODE_SDC=$(abspath constraints/$$mode.sdc) \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) RUN_LOG_NAME_STEM=timing_$(1)_$$mode \
			> $(2)/timing_$$mode.rpt 2>&1; \
		printf '%-6s ' $$mode; grep -h '^worst slack\|^tns\|^hold buffers' $(2)/timing_$$mode.rpt | tr '\n' ' '; echo; \
	done
endef

place-timing: $(BUILD)/place/$(DESIGN).def
	$(call mode_timing,3_place,$(BUILD)/place)

# Global route of the placed design, for the congestion in the macro channels
place-congestion: $(BUILD)/place/$(DESIGN).def
	$(ORFS) run RUN_SCRIPT=$(abspath flow/congestion.tcl) RUN_LOG_NAME_STEM=congestion > $(BUILD)/place/congestion.log 2>&1
	sed -n '/Final congestion report/,/$(ROUTE_SUMMARY_END)/p' $(BUILD)/place/congestion.log
	cp $(REPORTS)/place_congestion.rpt $(BUILD)/place/congestion.rpt

# Clock tree, with the SRAM clocks moved ahead of the registers
cts: $(BUILD)/cts/done

$(KEYS)/cts.key: $(BUILD)/place/$(DESIGN).def FORCE
	@scripts/stage_key.sh $@ $(KEYS)/place.key flow/post_cts.tcl flow/macro_clock.tcl --

$(BUILD)/cts/done: $(KEYS)/cts.key
	rm -rf $(BUILD)/cts
	mkdir -p $(BUILD)/cts
	$(ORFS) do-cts
	grep '^Macro clock' $(LOGS)/4_1_cts.log | tee $(BUILD)/cts/macro_clock.txt
	touch $@

# Global route and its repair: ideas are judged here, before detailed routing
grt: $(BUILD)/grt/done

$(KEYS)/grt.key: $(BUILD)/cts/done FORCE
	@scripts/stage_key.sh $@ $(KEYS)/cts.key --

$(BUILD)/grt/done: $(KEYS)/grt.key
	rm -rf $(BUILD)/grt
	mkdir -p $(BUILD)/grt
	$(ORFS) do-5_1_grt
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/5_1_grt.log | tail -16 > $(BUILD)/grt/congestion.txt
	touch $@

grt-timing: $(BUILD)/grt/done
	$(call mode_timing,5_1_grt,$(BUILD)/grt)

# Detailed routing and fill
route: $(BUILD)/route/done

$(KEYS)/route.key: $(BUILD)/grt/done FORCE
	@scripts/stage_key.sh $@ $(KEYS)/grt.key --

$(BUILD)/route/done: $(KEYS)/route.key
	rm -rf $(BUILD)/route
	mkdir -p $(BUILD)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route-timing: $(BUILD)/route/done
	$(call mode_timing,5_3_fillcell,$(BUILD)/route)

# ECO on the routed database: repair on extracted parasitics and route the
# changed nets again. It reads the routed stage before fill and writes the
# database that the final stage reads.
eco: $(BUILD)/eco/done

$(KEYS)/eco.key: $(BUILD)/route/done FORCE
	@scripts/stage_key.sh $@ $(KEYS)/route.key flow/eco.tcl --

$(BUILD)/eco/done: $(KEYS)/eco.key
	rm -rf $(BUILD)/eco
	mkdir -p $(BUILD)/eco
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > $(BUILD)/eco/eco.log 2>&1 \
		|| { tail -30 $(BUILD)/eco/eco.log; exit 1; }
	grep '^ECO' $(BUILD)/eco/eco.log
	touch $@

eco-timing: $(BUILD)/eco/done
	$(call mode_timing,5_route,$(BUILD)/eco)

# Pin plan from a released layout's DEF (generated, committed): make
# pin-plan PIN_PLAN_DEF=FINAL.def PIN_PLAN_RELEASE="release N"
.PHONY: pin-plan pin-plan-fault
pin-plan:
	python3 scripts/pin_plan.py $(PIN_PLAN_DEF) "$(PIN_PLAN_RELEASE)" flow/pin_plan.tcl

# The generator must refuse a pin it cannot read
pin-plan-fault:
	mkdir -p $(BUILD)/fault
	printf 'UNITS DISTANCE MICRONS 1000 ;\nPINS 1 ;\n    - a + NET a + DIRECTION INPUT + USE SIGNAL\n      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( 42 100 ) S ;\nEND PINS\n' > $(BUILD)/fault/pins.def
	! python3 scripts/pin_plan.py $(BUILD)/fault/pins.def fault $(BUILD)/fault/pin_plan.tcl
	@echo "pin-plan-fault: the generator refused a pin in an orientation it does not read"

# Final database, DEF, netlist and GDS, after the timing ECO
FINAL_INPUT ?= eco
final: $(BUILD)/final/$(DESIGN).def

$(KEYS)/final.key: $(BUILD)/$(FINAL_INPUT)/done FORCE
	@scripts/stage_key.sh $@ $(KEYS)/$(FINAL_INPUT).key flow/pre_final.tcl flow/export.tcl --

$(BUILD)/final/$(DESIGN).def: $(KEYS)/final.key
	rm -rf $(BUILD)/final
	mkdir -p $(BUILD)/final
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/final/$(DESIGN).gds
	cp $(RESULTS)/scan_chains.def $(BUILD)/final/scan_chains.def
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$@.tmp VERILOG_FILE=$(BUILD)/final/$(DESIGN).v \
		$(LAYOUT_RUN) flow/export.tcl > $(BUILD)/final/export.log
	mv $@.tmp $@

final-timing: $(BUILD)/final/$(DESIGN).def
	$(call mode_timing,6_final,$(BUILD)/final)

# Picture of the final layout for the README (generated, committed)
picture: $(BUILD)/final/$(DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/final/$(DESIGN).def IMAGE_FILE=doc/layout.png \
		PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/final/picture.log; exit 1; }
	@echo "picture: doc/layout.png"

# Hand-off views: GDS, abstract LEF, Liberty and SPEF per corner, netlist,
# SDC per mode, scan chains and the TAP instructions, then their checks
HANDOFF = $(BUILD)/handoff
CORNER_NAMES = slow fast

handoff: handoff-check

$(HANDOFF)/done: $(BUILD)/final/$(DESIGN).def $(SDC_FILES) flow/views.tcl flow/mode_sdc.tcl \
		scripts/tap_instructions.py doc/interface.rst
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	for corner in $(CORNER_NAMES); do \
		VIEW_CORNER=$$corner VIEW_SDC=$(abspath constraints/func.sdc) VIEW_DIR=$(abspath $(HANDOFF)) \
			$(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner \
			> $(HANDOFF)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(HANDOFF)/
	cp $(BUILD)/final/scan_chains.def $(HANDOFF)/$(DESIGN)_scan_chains.def
	for mode in $(MODES); do \
		MODE_SDC=$(abspath constraints/$$mode.sdc) OUTPUT_SDC=$(abspath $(HANDOFF))/sdc/$(DESIGN)_$$mode.sdc \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/mode_sdc.tcl) RUN_LOG_NAME_STEM=sdc_$$mode \
			> $(HANDOFF)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/sdc_$$mode.log; exit 1; }; \
	done
	python3 scripts/tap_instructions.py doc/interface.rst > $(HANDOFF)/$(DESIGN)_tap_instructions.txt
	cd $(HANDOFF) && ls -l $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_*.lib $(DESIGN)_*.spef \
		$(DESIGN)_scan_chains.def $(DESIGN)_tap_instructions.txt sdc/*.sdc
	touch $@

HANDOFF_CHECKS = check-view-timing check-view-pins check-tap-list check-handoff-scan check-handoff-mbist

.PHONY: handoff-check handoff-check-fault $(HANDOFF_CHECKS) $(addsuffix -fault,$(HANDOFF_CHECKS))

handoff-check: $(HANDOFF)/done
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-check: all passed on $(HANDOFF)"

handoff-check-fault: $(HANDOFF)/done
	@failed=""; \
	for check in $(addsuffix -fault,$(HANDOFF_CHECKS)); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check-fault: not shown:$$failed"; exit 1; fi; \
	echo "handoff-check-fault: every check failed on its bad input"

# Timing views against the flat block. Each corner's view is read into a top
# of one instance with the block's port budgets, drivers and loads. Every
# port's setup and hold slack must then lie within VIEW_TOLERANCE_PS of the
# block's own at that corner, less the block's reconvergence credit. An
# input's wire up to its first cell reaches the view as a pin capacitance
# only, so the flow keeps each input's buffer at its pin
# (flow/port_buffers.tcl). The tolerance is under a third of the smallest
# port hold slack at the fast corner (17.7 ps on the final layout, run r27).
VIEW_TOLERANCE_PS = 5
VIEW_CHECK_DIR = $(HANDOFF)/checks/views

# $(call port_slack,SOURCE,CORNER,LIB,OUTPUT): one session, block or view
port_slack = PORT_SLACK_SOURCE=$(1) PORT_SLACK_OUT=$(abspath $(4)) \
	ARRIVAL_FILE=$(abspath $(VIEW_CHECK_DIR))/arrival_$(2).tcl MODE_SDC=$(abspath constraints/func.sdc) \
	SPEF_FILE=$(abspath $(HANDOFF))/$(DESIGN)_$(2).spef VIEW_LIB=$(abspath $(3)) \
	VIEW_LEF=$(abspath $(HANDOFF))/$(DESIGN).lef NETLIST_FILE=$(abspath $(HANDOFF))/$(DESIGN).v \
	TOP_SDC=$(abspath tests/cases/view_top.sdc) \
	$(ORFS) CORNERS=$(2) run RUN_SCRIPT=$(abspath flow/port_slack.tcl) RUN_LOG_NAME_STEM=port_slack_$(1)_$(2) \
	> $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; exit 1; }

check-view-timing: $(HANDOFF)/done
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	for corner in $(CORNER_NAMES); do \
		$(call port_slack,block,$$corner,,$(VIEW_CHECK_DIR)/block_$$corner.txt); \
		$(call port_slack,view,$$corner,$(HANDOFF)/$(DESIGN)_$$corner.lib,$(VIEW_CHECK_DIR)/view_$$corner.txt); \
	done
	tclsh scripts/compare_port_slack.tcl $(VIEW_TOLERANCE_PS) \
		$(foreach corner,$(CORNER_NAMES),$(corner) $(VIEW_CHECK_DIR)/block_$(corner).txt $(VIEW_CHECK_DIR)/view_$(corner).txt)

# The slow view with every cpl_valid delay 50 ps longer. cpl_valid is not the
# worst port of its group, so only the comparison by port finds it.
check-view-timing-fault: $(HANDOFF)/done
	test -f $(VIEW_CHECK_DIR)/block_slow.txt || $(MAKE) --no-print-directory check-view-timing
	mkdir -p $(VIEW_CHECK_DIR)/fault
	tclsh tests/cases/view_fault.tcl slow-arc $(HANDOFF)/$(DESIGN)_slow.lib $(VIEW_CHECK_DIR)/fault/$(DESIGN)_slow.lib \
		cpl_valid 50
	$(call port_slack,view,slow,$(VIEW_CHECK_DIR)/fault/$(DESIGN)_slow.lib,$(VIEW_CHECK_DIR)/fault/view_slow.txt)
	status=0; tclsh scripts/compare_port_slack.tcl $(VIEW_TOLERANCE_PS) slow $(VIEW_CHECK_DIR)/block_slow.txt \
		$(VIEW_CHECK_DIR)/fault/view_slow.txt > $(VIEW_CHECK_DIR)/fault/compare.log || status=$$?; \
		cat $(VIEW_CHECK_DIR)/fault/compare.log; test $$status -eq 1
	grep -q '^MISS cpl_valid slow: setup' $(VIEW_CHECK_DIR)/fault/compare.log
	@echo "check-view-timing-fault: the check failed on a slow view with cpl_valid 50 ps late"

# Pins of the abstract against the DEF's and the GDS's
CHECK_PINS = $(PYTHON_EXE) scripts/check_pins.py --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

check-view-pins: $(HANDOFF)/done
	$(CHECK_PINS) $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds

# rsp_valid moved 0.5 um up the east edge in a copy of the LEF
check-view-pins-fault: $(HANDOFF)/done
	mkdir -p $(HANDOFF)/checks/fault
	tclsh tests/cases/view_fault.tcl moved-pin $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/checks/fault/$(DESIGN).lef rsp_valid 0.5
	status=0; $(CHECK_PINS) $(HANDOFF)/checks/fault/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).gds \
		> $(HANDOFF)/checks/fault/pins.log || status=$$?; cat $(HANDOFF)/checks/fault/pins.log; test $$status -eq 1
	grep -q '^MISS rsp_valid' $(HANDOFF)/checks/fault/pins.log
	@echo "check-view-pins-fault: the check failed on a LEF with rsp_valid moved"

# TAP instructions against the RTL's codes
check-tap-list: $(HANDOFF)/done
	python3 scripts/check_tap_list.py $(HANDOFF)/$(DESIGN)_tap_instructions.txt rtl/ort_tap.v

# MBIST_START given as 1010 in a copy of the list
TAP_FAULT_LIST = $(HANDOFF)/checks/fault/$(DESIGN)_tap_instructions.txt

$(TAP_FAULT_LIST): $(HANDOFF)/done tests/cases/view_fault.tcl
	mkdir -p $(dir $@)
	tclsh tests/cases/view_fault.tcl tap-code $(HANDOFF)/$(DESIGN)_tap_instructions.txt $@ MBIST_START 1010

check-tap-list-fault: $(TAP_FAULT_LIST)
	status=0; python3 scripts/check_tap_list.py $(TAP_FAULT_LIST) rtl/ort_tap.v || status=$$?; test $$status -eq 1
	@echo "check-tap-list-fault: the check failed on a list with MBIST_START as 1010"

# Scan shift and MBIST of the hand-off's netlist, with its chain definition
# and its TAP list
HANDOFF_SIM = CHECK_NETLIST=$(HANDOFF)/$(DESIGN).v CHECK_CHAINS=$(HANDOFF)/$(DESIGN)_scan_chains.def \
	CHECKS_DIR=$(HANDOFF)/checks TAP_LIST=$(HANDOFF)/$(DESIGN)_tap_instructions.txt

check-handoff-scan: $(HANDOFF)/done
	$(MAKE) --no-print-directory check-chains check-scan-shift $(HANDOFF_SIM)

check-handoff-mbist: $(HANDOFF)/done
	$(MAKE) --no-print-directory check-mbist-netlist $(HANDOFF_SIM)

check-handoff-scan-fault: $(HANDOFF)/done
	$(MAKE) --no-print-directory check-chains-fault check-scan-shift-fault $(HANDOFF_SIM)

check-handoff-mbist-fault: $(TAP_FAULT_LIST)
	$(MAKE) --no-print-directory check-mbist-tap-fault $(HANDOFF_SIM) TAP_FAULT_LIST=$(TAP_FAULT_LIST)

# The whole sign-off: every result rebuilt from the sources, the sign-off
# command, and the project's own checks of the final netlist. The MBIST
# variant differs from the main run only in the workload and window that
# give power, so it runs the power and IR checks alone.
SIGNOFF_OUT = $(BUILD)/signoff
# A release gives SIGNOFF_ARGS=--release, which holds the main run to the
# release bars
SIGNOFF_ARGS ?=

signoff:
	rm -rf $(BUILD)
	$(MAKE) --no-print-directory final BUILD=$(BUILD)
	status=0; \
	signoff run signoff/ort.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/main \
		|| status=1; \
	signoff run signoff/ort.toml -D build=$(BUILD) -D workload=mbist -D window=mbist_march -j $(THREADS) --only power,ir \
		--out $(SIGNOFF_OUT)/mbist || status=1; \
	$(MAKE) --no-print-directory check-own CHECK_STAGE=final BUILD=$(BUILD) || status=1; \
	exit $$status

# The MBIST variant run whole on the layout that make signoff built
signoff-mbist:
	signoff run signoff/ort.toml -D build=$(BUILD) -D workload=mbist -D window=mbist_march -j $(THREADS) $(SIGNOFF_ARGS) \
		--out $(SIGNOFF_OUT)/mbist-whole

# CI: synthesis and placement, then the checks of the placed design
ci-flow: place flow-checks check-floorplan equivalence
	@echo "ci-flow: placed DEF for the early sign-off run: $(BUILD)/place/$(DESIGN).def"

flow-checks: $(BUILD)/place/$(DESIGN).def
	rm -f $(REPORTS)/ci_checks.rpt
	-$(ORFS) run RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks > $(BUILD)/place/ci_checks.log 2>&1
	grep -h '^fail' $(REPORTS)/ci_checks.rpt || true
	grep -q '^result: pass' $(REPORTS)/ci_checks.rpt

CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --start $(RESULTS)/2_0_floorplan_start.def
check-floorplan: $(BUILD)/place/$(DESIGN).def
	$(CHECK_FLOORPLAN) --placed $< --chains $(BUILD)/place/scan_chains.def --config flow/config.mk \
		> $(BUILD)/place/check_floorplan.log 2>&1 || { grep -v '^\[INFO' $(BUILD)/place/check_floorplan.log; exit 1; }
	grep -v '^\[INFO\|^     macro' $(BUILD)/place/check_floorplan.log | tail -12

# The check must fail on a macro turned R180 and on signals allowed onto M8
check-floorplan-fault: $(BUILD)/place/$(DESIGN).def
	mkdir -p $(BUILD)/fault
	sed '0,/fakeram_256x64 + FIXED ( [0-9]* [0-9]* ) [NF]*/s//&_TURNED/;s/ ) [NF]*_TURNED/ ) S/' $< > $(BUILD)/fault/turned.def
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/fault/config.mk
	! $(CHECK_FLOORPLAN) --placed $(BUILD)/fault/turned.def --chains $(BUILD)/place/scan_chains.def \
		--config flow/config.mk > $(BUILD)/fault/turned.log 2>&1
	grep -q 'FLOORPLAN CHECK FAIL' $(BUILD)/fault/turned.log
	grep '^MISS' $(BUILD)/fault/turned.log
	! $(CHECK_FLOORPLAN) --placed $< --chains $(BUILD)/place/scan_chains.def \
		--config $(BUILD)/fault/config.mk > $(BUILD)/fault/config.log 2>&1
	grep -q 'FLOORPLAN CHECK FAIL' $(BUILD)/fault/config.log
	grep '^MISS' $(BUILD)/fault/config.log
	@echo "check-floorplan-fault: both faults were found"

# The CI checks must fail on an SDC that names a missing port and leaves the
# west ports without budgets
flow-checks-fault: $(BUILD)/place/$(DESIGN).def
	mkdir -p $(BUILD)/fault/reports
	sed 's#^source constraints/west.sdc#set_output_delay 100 -clock clk [get_ports no_such_port]#' \
		$(FLOW_SDC) > $(BUILD)/fault/flow.sdc
	-$(ORFS) ORT_SDC_FILE=$(abspath $(BUILD)/fault/flow.sdc) REPORTS_DIR=$(BUILD)/fault/reports run \
		RUN_SCRIPT=$(abspath flow/ci_checks.tcl) RUN_LOG_NAME_STEM=ci_checks_fault > $(BUILD)/fault/ci_checks.log 2>&1
	grep '^fail' $(BUILD)/fault/reports/ci_checks.rpt
	grep -q '^result: fail' $(BUILD)/fault/reports/ci_checks.rpt
	@echo "flow-checks-fault: the faults were found"

# The equivalence check must fail on the placed netlist with one AND turned OR
equivalence-fault: $(BUILD)/place/$(DESIGN).def
	mkdir -p $(BUILD)/fault
	sed '0,/ AND2x2_ASAP7_75t_R \(_[0-9]*_\) /s// OR2x2_ASAP7_75t_R \1 /' $(BUILD)/place/$(DESIGN).v \
		> $(BUILD)/fault/altered.v
	status=0; $(EQUIV_CMD) $(BUILD)/fault/equivalence $(BUILD)/fault/altered.v $(SYNTH_DIR)/stages \
		$(NUM_BANKS) "$(SLOW_LIBS)" $(SYNTH_RTL) || status=$$?; test $$status -eq 1
	@echo "equivalence-fault: the altered netlist was found different"

equivalence: $(BUILD)/place/$(DESIGN).def
	$(EQUIV_CMD) $(BUILD)/equivalence $(BUILD)/place/$(DESIGN).v $(SYNTH_DIR)/stages $(NUM_BANKS) \
		"$(SLOW_LIBS)" $(SYNTH_RTL)

clean-flow:
	rm -rf $(BUILD)

include scripts/checks.mk
include scripts/timing_report.mk
include scripts/congestion.mk

# Murphi models of the protocol and the table pipeline, outside CI
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model

FORCE:
