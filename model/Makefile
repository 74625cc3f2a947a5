# Model checks of the table and the duplicate-atomic cache

BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16

MESSAGES_OPTIONS = --deadlock-detection stuck
PIPELINE_OPTIONS = --deadlock-detection off --pack-state off

# second size of the pipeline model: three home entries, requests on two of them, one slot
CROSS_SED = -e 's/^  KEYS: 3;/  KEYS: 4;/' \
            -e 's/^  REQUEST_KEYS: 2;/  REQUEST_KEYS: 3;/' \
            -e 's/^  HOME_ENTRIES: 2;/  HOME_ENTRIES: 3;/' \
            -e 's/^  OVERFLOW_SLOTS: 2;/  OVERFLOW_SLOTS: 1;/'

# third size: the second one with two requests in flight, each retried once
RETRY_SED = $(CROSS_SED) \
            -e 's/^  CONTEXTS: 3;/  CONTEXTS: 2;/' \
            -e 's/^  MAX_RETRY: 0;/  MAX_RETRY: 1;/'

# fourth size: requests on both home entries, one slot and four requests, so the table fills
FULL_SED = -e 's/^  REQUEST_KEYS: 2;/  REQUEST_KEYS: 3;/' \
           -e 's/^  OVERFLOW_SLOTS: 2;/  OVERFLOW_SLOTS: 1;/' \
           -e 's/^  CONTEXTS: 3;/  CONTEXTS: 4;/'

# fifth size: requests on both home entries, so two chains share the overflow bank, no aging
CHAINS_SED = -e 's/^  REQUEST_KEYS: 2;/  REQUEST_KEYS: 3;/' \
             -e 's/^  AGING: true;/  AGING: false;/'

.PHONY: all model messages pipeline pipeline-cross pipeline-retry pipeline-full pipeline-chains \
        faults clean

all model: messages pipeline pipeline-cross pipeline-retry pipeline-full pipeline-chains

# Generate, compile and run a verifier. A run passes only with exit status 0, the
# verifier's own "No error found" and at least one state, within LIMIT seconds.
# $(1) model, $(2) run name, $(3) generator options, $(4) threads
define generate
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(4) $(3) --output $(BUILD)/$(2).c $(1)
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
endef

define verify
	$(call generate,$(1),$(2),$(3),$(THREADS))
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$(2): FAIL, still running after $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(2).log \
	   || grep -q '^[[:space:]]*0 states' $(BUILD)/$(2).log; then \
	  grep -v 'states explored in' $(BUILD)/$(2).log | tail -60; \
	  echo "$(2): FAIL, exit status $$status, log in $(BUILD)/$(2).log"; exit 1; \
	fi; \
	echo "$(2): pass, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$(2).log), $$seconds s"
endef

# Plant a fault with sed and expect the verifier to report it.
# $(1) model, $(2) run name, $(3) generator options, $(4) sed expressions, $(5) expected text
define expect_failure
	@mkdir -p $(BUILD)
	sed $(4) $(1) > $(BUILD)/$(2).m
	@if cmp -s $(1) $(BUILD)/$(2).m; then echo "$(2): FAIL, fault not planted"; exit 1; fi
	$(call generate,$(BUILD)/$(2).m,$(2),$(3),1)
	@timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(5)' $(BUILD)/$(2).log; then \
	  echo "$(2): caught as expected, $(5)"; \
	else \
	  echo "$(2): FAIL, expected '$(5)', exit status $$status, log in $(BUILD)/$(2).log"; exit 1; \
	fi
endef

plant = -e 's/^  $(1): false;/  $(1): true;/'

messages:
	$(call verify,messages.m,messages,$(MESSAGES_OPTIONS))

pipeline:
	$(call verify,pipeline.m,pipeline,$(PIPELINE_OPTIONS))

$(BUILD)/pipeline_cross.m: pipeline.m
	@mkdir -p $(BUILD)
	sed $(CROSS_SED) pipeline.m > $@
	@test $$(grep -c -e '^  KEYS: 4;' -e '^  REQUEST_KEYS: 3;' -e '^  HOME_ENTRIES: 3;' \
	                 -e '^  OVERFLOW_SLOTS: 1;' $@) -eq 4 || { echo "pipeline_cross: sizes not set"; rm -f $@; exit 1; }

pipeline-cross: $(BUILD)/pipeline_cross.m
	$(call verify,$(BUILD)/pipeline_cross.m,pipeline_cross,$(PIPELINE_OPTIONS))

$(BUILD)/pipeline_retry.m: pipeline.m
	@mkdir -p $(BUILD)
	sed $(RETRY_SED) pipeline.m > $@
	@test $$(grep -c -e '^  KEYS: 4;' -e '^  REQUEST_KEYS: 3;' -e '^  HOME_ENTRIES: 3;' \
	                 -e '^  OVERFLOW_SLOTS: 1;' -e '^  CONTEXTS: 2;' -e '^  MAX_RETRY: 1;' $@) -eq 6 \
	  || { echo "pipeline_retry: sizes not set"; rm -f $@; exit 1; }

pipeline-retry: $(BUILD)/pipeline_retry.m
	$(call verify,$(BUILD)/pipeline_retry.m,pipeline_retry,$(PIPELINE_OPTIONS))

$(BUILD)/pipeline_full.m: pipeline.m
	@mkdir -p $(BUILD)
	sed $(FULL_SED) pipeline.m > $@
	@test $$(grep -c -e '^  REQUEST_KEYS: 3;' -e '^  OVERFLOW_SLOTS: 1;' -e '^  CONTEXTS: 4;' $@) -eq 3 \
	  || { echo "pipeline_full: sizes not set"; rm -f $@; exit 1; }

pipeline-full: $(BUILD)/pipeline_full.m
	$(call verify,$(BUILD)/pipeline_full.m,pipeline_full,$(PIPELINE_OPTIONS))

$(BUILD)/pipeline_chains.m: pipeline.m
	@mkdir -p $(BUILD)
	sed $(CHAINS_SED) pipeline.m > $@
	@test $$(grep -c -e '^  REQUEST_KEYS: 3;' -e '^  AGING: false;' $@) -eq 2 \
	  || { echo "pipeline_chains: sizes not set"; rm -f $@; exit 1; }

pipeline-chains: $(BUILD)/pipeline_chains.m
	$(call verify,$(BUILD)/pipeline_chains.m,pipeline_chains,$(PIPELINE_OPTIONS))

# planted faults, each expected to fail
MESSAGE_FAULTS = fault-evict-young fault-responder-holds-replies fault-message-due-recheck \
                 fault-early-key-reuse
PIPELINE_FAULTS = fault-insert-insert-lock fault-due-recheck fault-single-match-lock \
                  fault-lock-before-reserve fault-hop-stall fault-unlocked-single-write \
                  fault-issue-before-write fault-home-yield fault-hop-yield \
                  fault-aged-checks-line fault-aged-keeps-hold fault-aged-urgency \
                  fault-aged-scan-yield fault-aged-passes-earlier

.PHONY: $(MESSAGE_FAULTS) $(PIPELINE_FAULTS)

faults: $(MESSAGE_FAULTS) $(PIPELINE_FAULTS)

fault-evict-young:
	$(call expect_failure,messages.m,$@,$(MESSAGES_OPTIONS),$(call plant,EVICT_YOUNG_WAYS),atomic executed twice)

fault-responder-holds-replies:
	$(call expect_failure,messages.m,$@,$(MESSAGES_OPTIONS),$(call plant,RESPONDER_HOLDS_REPLIES),deadlock)

fault-message-due-recheck:
	$(call expect_failure,messages.m,$@,$(MESSAGES_OPTIONS),$(call plant,SKIP_DUE_RECHECK),before the entry)

fault-early-key-reuse:
	$(call expect_failure,messages.m,$@,$(MESSAGES_OPTIONS),$(call plant,EARLY_KEY_REUSE),another operation)

fault-insert-insert-lock:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_INSERT_INSERT_LOCK),stale write-back)

# an entry refreshed by a retry between the scanner's read and the action
fault-due-recheck: $(BUILD)/pipeline_retry.m
	$(call expect_failure,$(BUILD)/pipeline_retry.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_DUE_RECHECK),before the entry)

fault-single-match-lock:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,SINGLE_MATCH_LOCK),stale write-back)

# a full overflow table needs a fourth request
fault-lock-before-reserve:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,LOCK_BEFORE_RESERVE) -e 's/^  CONTEXTS: 3;/  CONTEXTS: 4;/',no progress without new traffic)

fault-hop-stall: $(BUILD)/pipeline_cross.m
	$(call expect_failure,$(BUILD)/pipeline_cross.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_HOP_STALL),hold register is full)

fault-unlocked-single-write: $(BUILD)/pipeline_cross.m
	$(call expect_failure,$(BUILD)/pipeline_cross.m,$@,$(PIPELINE_OPTIONS),$(call plant,UNLOCKED_SINGLE_WRITE),copy is dead)

fault-issue-before-write: $(BUILD)/pipeline_retry.m
	$(call expect_failure,$(BUILD)/pipeline_retry.m,$@,$(PIPELINE_OPTIONS),$(call plant,ISSUE_BEFORE_WRITE),write stage overrun)

# three home reads or writes in a row need two home entries besides the insert's
fault-home-yield: $(BUILD)/pipeline_cross.m
	$(call expect_failure,$(BUILD)/pipeline_cross.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_HOME_YIELD),started insert starved of its bank)

fault-hop-yield:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_HOP_YIELD),scanner read lost to a hop twice)

fault-aged-checks-line:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,AGED_CHECKS_LINE),no progress without new traffic)

fault-aged-keeps-hold: $(BUILD)/pipeline_full.m
	$(call expect_failure,$(BUILD)/pipeline_full.m,$@,$(PIPELINE_OPTIONS),$(call plant,AGED_KEEPS_HOLD),no progress without new traffic)

# responses alternating between two other home entries keep the home bank busy
fault-aged-urgency: $(BUILD)/pipeline_retry.m
	$(call expect_failure,$(BUILD)/pipeline_retry.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_AGED_URGENCY),aged insert not written)

fault-aged-scan-yield: $(BUILD)/pipeline_cross.m
	$(call expect_failure,$(BUILD)/pipeline_cross.m,$@,$(PIPELINE_OPTIONS),$(call plant,NO_AGED_SCAN_YIELD),aged scanner read not served)

# the aged insert holds back and passes a response accepted before its request
fault-aged-passes-earlier:
	$(call expect_failure,pipeline.m,$@,$(PIPELINE_OPTIONS),$(call plant,AGED_PASSES_EARLIER),request started ahead of an earlier response)

clean:
	rm -rf $(BUILD)
