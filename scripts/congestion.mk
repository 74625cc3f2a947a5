# Global-route usage by layer and region, and the congestion picture (doc/congestion.png)

# The targets below call make on this file again, which the Makefile may
# already include
ifndef CONGESTION_MK
CONGESTION_MK = 1

CONGESTION_DIR = $(BUILD)/congestion
CONGESTION_INPUTS = $(LOGS)/5_1_grt.log $(REPORTS)/congestion.rpt $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb
CONGESTION_IMAGE ?= doc/congestion.png

.PHONY: congestion congestion-fault

# The first route is routed again from the clock-tree database, with the
# flow's own settings, because the flow saves only the map after repair. The
# heat map needs the viewer's window, whose exit status is always 0, so the
# image and the last line of its log are checked instead, and the time limit
# ends a session that an error in the script left open.
congestion:
	@for file in $(CONGESTION_INPUTS); do \
		test -s $$file || { echo "congestion: missing input $$file"; exit 2; }; \
	done
	rm -rf $(CONGESTION_DIR)
	mkdir -p $(CONGESTION_DIR)
	for stage in first final; do \
		CONGESTION_STAGE=$$stage CONGESTION_DIR=$(abspath $(CONGESTION_DIR))/$$stage \
			$(ORFS) run RUN_SCRIPT=$(abspath flow/congestion_map.tcl) RUN_LOG_NAME_STEM=congestion_$$stage \
			> $(CONGESTION_DIR)/map_$$stage.log 2>&1 || { tail -20 $(CONGESTION_DIR)/map_$$stage.log; exit 1; }; \
		test -s $(CONGESTION_DIR)/$$stage/reserved.txt || { tail -20 $(CONGESTION_DIR)/map_$$stage.log; exit 1; }; \
	done
	python3 scripts/congestion_report.py --log $(LOGS)/5_1_grt.log --markers $(REPORTS)/congestion.rpt \
		--first $(CONGESTION_DIR)/first --final $(CONGESTION_DIR)/final --config flow/config.mk \
		--heatmap $(CONGESTION_DIR)/heatmap.txt > $(CONGESTION_DIR)/report.txt; \
		status=$$?; cat $(CONGESTION_DIR)/report.txt; exit $$status
	rm -f $(CONGESTION_IMAGE)
	-QT_QPA_PLATFORM=offscreen DEF_FILE=$(CONGESTION_DIR)/final/layout.def \
		HEATMAP_FILE=$(CONGESTION_DIR)/heatmap.txt IMAGE_FILE=$(CONGESTION_IMAGE) PLATFORM_DIR=$(PLATFORM_DIR) \
		timeout 300 openroad -gui -no_init -threads $(THREADS) flow/congestion_picture.tcl \
		> $(CONGESTION_DIR)/picture.log 2>&1
	grep '^picture:' $(CONGESTION_DIR)/picture.log || { tail -20 $(CONGESTION_DIR)/picture.log; exit 1; }
	test -s $(CONGESTION_IMAGE)
	@echo "congestion: $(CONGESTION_IMAGE), report in $(CONGESTION_DIR)/report.txt"

# The report must refuse a log whose congestion table lost a row, and the
# target must stop on a missing database and on a truncated one
CONGESTION_FAULT_BUILD = $(CONGESTION_DIR)/fault/build
CONGESTION_FAULT_RESULTS = $(CONGESTION_FAULT_BUILD)/flow/results/asap7/$(DESIGN)/base

congestion-fault:
	rm -rf $(CONGESTION_DIR)/fault
	mkdir -p $(CONGESTION_DIR)/fault
	sed '/Final congestion report/,/^Total/{/^M4 /d}' $(LOGS)/5_1_grt.log > $(CONGESTION_DIR)/fault/5_1_grt.log
	status=0; python3 scripts/congestion_report.py --log $(CONGESTION_DIR)/fault/5_1_grt.log \
		--markers $(REPORTS)/congestion.rpt --first $(CONGESTION_DIR)/first --final $(CONGESTION_DIR)/final \
		--config flow/config.mk --heatmap $(CONGESTION_DIR)/fault/heatmap.txt || status=$$?; \
		test $$status -ne 0
	mkdir -p $(CONGESTION_FAULT_RESULTS) $(CONGESTION_FAULT_BUILD)/flow/logs/asap7/$(DESIGN) \
		$(CONGESTION_FAULT_BUILD)/flow/reports/asap7/$(DESIGN)
	cp -a $(LOGS) $(CONGESTION_FAULT_BUILD)/flow/logs/asap7/$(DESIGN)/
	cp -a $(REPORTS) $(CONGESTION_FAULT_BUILD)/flow/reports/asap7/$(DESIGN)/
	for file in $(RESULTS)/*; do ln -s $$file $(CONGESTION_FAULT_RESULTS)/; done
	rm $(CONGESTION_FAULT_RESULTS)/4_cts.odb $(CONGESTION_FAULT_RESULTS)/5_1_grt.odb
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/congestion.mk congestion \
		BUILD=$(CONGESTION_FAULT_BUILD) CONGESTION_IMAGE=$(CONGESTION_DIR)/fault/missing.png || status=$$?; \
		test $$status -ne 0
	ln -s $(RESULTS)/4_cts.odb $(CONGESTION_FAULT_RESULTS)/
	head -c 1000000 $(RESULTS)/5_1_grt.odb > $(CONGESTION_FAULT_RESULTS)/5_1_grt.odb
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f scripts/congestion.mk congestion \
		BUILD=$(CONGESTION_FAULT_BUILD) CONGESTION_IMAGE=$(CONGESTION_DIR)/fault/truncated.png || status=$$?; \
		test $$status -ne 0
	test ! -e $(CONGESTION_DIR)/fault/truncated.png
	@echo "congestion-fault: the short table, the missing and the truncated database were refused"

endif
