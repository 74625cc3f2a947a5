# Functional ECO on the routed base: the patch from the base's netlist to the
# new synthesized one, then the layout script on the base's routed database.
# It writes the database that the final stage reads.
BASE_BUILD ?= $(BUILD)/base
BASE_RESULTS = $(BASE_BUILD)/flow/results/asap7/$(DESIGN)/base
FNECO = $(BUILD)/fneco
FNECO_ROUNDS = 5

# The old and the new RTL are synthesized once more with the nets named in
# eco/rectify_nets.txt kept, so that the patch can find them: the old in
# the base's netlist, the new as the place to rewire to. The new netlist is
# also what the patch is proved against; the RTL is that of rtl/.
RECTIFY_NETS = eco/rectify_nets.txt
FNECO_OLD = $(BUILD)/fneco_old
FNECO_NEW = $(BUILD)/fneco_new

.PHONY: fneco-synth
fneco-synth: base-rtl
	python3 scripts/keep_nets.py $(BASE_RTL) $(FNECO_OLD)/rtl $(RECTIFY_NETS) old
	python3 scripts/keep_nets.py $(RTL_DIR) $(FNECO_NEW)/rtl $(RECTIFY_NETS) new
	$(MAKE) --no-print-directory synth BUILD=$(FNECO_OLD) RTL_DIR=$(FNECO_OLD)/rtl
	$(MAKE) --no-print-directory synth BUILD=$(FNECO_NEW) RTL_DIR=$(FNECO_NEW)/rtl

ECO_PATCH_ARGS = --layout $(BASE_BUILD)/final/$(DESIGN).v --target $(FNECO_NEW)/synth/$(DESIGN).v \
	--reference $(FNECO_OLD)/synth/$(DESIGN).v --rectify-nets $(RECTIFY_NETS) --liberty $(SLOW_LIBS) \
	--counterexamples $(FNECO)/counterexamples.txt --models $(FNECO)/models

# The plain synthesis of rtl/ is what sign-off's equiv check compares with.
$(KEYS)/fneco.key: base $(SYNTH_DIR)/$(DESIGN).v FORCE
	@$(MAKE) --no-print-directory fneco-synth
	@scripts/stage_key.sh $@ $(BASE_RESULTS)/5_route.odb $(BASE_RESULTS)/5_route.sdc $(BASE_BUILD)/final/$(DESIGN).v \
		$(BASE_BUILD)/final/$(DESIGN).def $(BASE_BUILD)/final/scan_chains.def $(FNECO_NEW)/synth/$(DESIGN).v \
		$(FNECO_OLD)/synth/$(DESIGN).v $(RECTIFY_NETS) \
		scripts/eco_patch.py flow/functional_eco.tcl flow/scan_util.tcl -- "$(SLOW_LIBS)"

# The patch is proven with its registers cut before the layout is touched.
# A counterexample of the proof joins the patterns, and the patch is built
# again.
$(FNECO)/done: $(KEYS)/fneco.key
	rm -rf $(FNECO)
	mkdir -p $(FNECO)/models $(RESULTS)
	for round in $$(seq $(FNECO_ROUNDS)); do \
		python3 scripts/eco_patch.py $(ECO_PATCH_ARGS) --def $(BASE_BUILD)/final/$(DESIGN).def \
			--patch $(FNECO)/patch.tcl > $(FNECO)/patch.log 2>&1 || { tail -30 $(FNECO)/patch.log; exit 1; }; \
		yosys-abc -c "cec $(FNECO)/models/target.aig $(FNECO)/models/patched.aig" > $(FNECO)/proof.log 2>&1; \
		grep -q 'Networks are equivalent' $(FNECO)/proof.log && break; \
		grep -q 'NOT EQUIVALENT' $(FNECO)/proof.log || { tail -5 $(FNECO)/proof.log; exit 1; }; \
		python3 scripts/eco_patch.py --add-counterexample $(FNECO)/proof.log --models $(FNECO)/models \
			--counterexamples $(FNECO)/counterexamples.txt; \
	done
	grep -v '^MISMATCH' $(FNECO)/patch.log
	grep 'Networks are equivalent' $(FNECO)/proof.log
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	ECO_BASE_ODB=$(abspath $(BASE_RESULTS)/5_route.odb) ECO_PATCH=$(abspath $(FNECO)/patch.tcl) \
		ECO_CHAINS=$(abspath $(BASE_BUILD)/final/scan_chains.def) ECO_REPORT=$(abspath $(FNECO)/functional_eco.rpt) \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/functional_eco.tcl) RUN_LOG_NAME_STEM=5_5_functional_eco \
		> $(FNECO)/functional_eco.log 2>&1 || { tail -30 $(FNECO)/functional_eco.log; exit 1; }
	grep '^Functional ECO' $(FNECO)/functional_eco.log
	cp $(RESULTS)/scan_chains.def $(FNECO)/scan_chains.def
	touch $@

# The proof must fail on the patch with one endpoint's rewiring left out
.PHONY: fneco-proof-fault
fneco-proof-fault: $(FNECO)/done
	mkdir -p $(FNECO)/fault
	awk '/^set ::eco_pins/ { pins = 1 } pins && !done && / \{D\} / && !/^  \{\{eco11_/ { done = 1; next } { print }' \
		$(FNECO)/patch.tcl > $(FNECO)/fault/patch.tcl
	python3 scripts/eco_patch.py --check $(ECO_PATCH_ARGS:$(FNECO)/models=$(FNECO)/fault) \
		--patch $(FNECO)/fault/patch.tcl > $(FNECO)/fault/patch.log 2>&1 || true
	yosys-abc -c "cec $(FNECO)/fault/target.aig $(FNECO)/fault/patched.aig" > $(FNECO)/fault/proof.log 2>&1 || true
	grep 'NOT EQUIVALENT' $(FNECO)/fault/proof.log
	@echo "fneco-proof-fault: the proof failed on the patch without one endpoint's rewiring"

# Sign-off's [frozen] table, from the patch's list of removed cells. The
# generated file is committed (signoff/ort_frozen.toml) and included by
# signoff/ort.toml.
.PHONY: frozen-table frozen-table-fault
frozen-table: $(FNECO)/done
	python3 scripts/frozen_table.py $(FNECO)/patch.tcl $(FNECO)/functional_eco.rpt signoff/ort_frozen.toml

# The generator must fail on a patch whose removed-cell list it cannot read
frozen-table-fault:
	mkdir -p $(BUILD)/fault
	printf 'set ::eco_removed {\n  {u_a} u_b\n}\n' > $(BUILD)/fault/patch.tcl
	printf 'cells moved: 0\n' > $(BUILD)/fault/functional_eco.rpt
	! python3 scripts/frozen_table.py $(BUILD)/fault/patch.tcl $(BUILD)/fault/functional_eco.rpt $(BUILD)/fault/frozen.toml
	@echo "frozen-table-fault: the generator refused an unparsed removed-cell list"

# Where the ECO's cells stand (doc/eco_cells.svg), from the final layout as
# it stands
.PHONY: eco-picture
eco-picture:
	python3 scripts/eco_picture.py $(BASE_BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).def doc/eco_cells.svg \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Release 1.1's LEF pins against release 1.0's, both hand-offs built first
# (1.0's as the README says). The fault target changes one pin shape.
.PHONY: handoff-pins handoff-pins-fault
handoff-pins:
	python3 scripts/lef_pins.py $(BASE_BUILD)/handoff/$(DESIGN).lef $(BUILD)/handoff/$(DESIGN).lef

handoff-pins-fault:
	mkdir -p $(BUILD)/fault
	awk '/^ *RECT/ && !done { sub(/RECT/, "RECT 9 9 9 9 ; #"); done = 1 } { print }' \
		$(BUILD)/handoff/$(DESIGN).lef > $(BUILD)/fault/altered.lef
	! python3 scripts/lef_pins.py $(BASE_BUILD)/handoff/$(DESIGN).lef $(BUILD)/fault/altered.lef
	@echo "handoff-pins-fault: the comparison failed on a changed pin shape"
