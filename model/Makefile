# Protocol model checks

SHELL := /bin/bash

ROOT := ..
BUILD := $(ROOT)/build/model
THREADS := 2
TIME_LIMIT := 300

MODELS := messages pipeline pipeline_burst

# Four tags let a burst of back-to-back responses overflow the queue
BURST_SETTINGS := TAG_COUNT=4 VIOLATION_COUNT=3 RESET_LATENCY=5 \
  STRAY_RESPONSES=false SILENT_READS=false ABORTS_AND_RESETS=false
BAD_CASES := $(sort $(notdir $(basename $(wildcard $(ROOT)/tests/cases/model_*.m))))

.PHONY: model model-bad rumur $(MODELS) $(BAD_CASES)

model: $(MODELS)

model-bad: $(BAD_CASES)

rumur:
	@command -v rumur > /dev/null || { echo "model: installing rumur"; apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }; }
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(BUILD)

# Generate, compile and run one verifier: name, source
define build_verifier
	@echo "model: generating $(1) from $(2)"
	@rumur --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(2)
	@echo "model: compiling $(1)"
	@cc -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@echo "model: checking $(1), at most $(TIME_LIMIT) s"
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	echo $$? > $(BUILD)/$(1).status; \
	echo "$$(date +%s.%N) $$start" | awk '{ printf "%.1f\n", $$1 - $$2 }' > $(BUILD)/$(1).seconds
endef

$(BUILD)/pipeline_burst.m: pipeline.m | rumur
	@echo "model: deriving the burst size of the pipeline model"
	@cp pipeline.m $@.tmp
	@for setting in $(BURST_SETTINGS); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "model: no constant $$name in pipeline.m"; exit 1; }; \
	done
	@mv $@.tmp $@

pipeline_burst: $(BUILD)/pipeline_burst.m

$(MODELS): rumur
	$(call build_verifier,$@,$(or $(filter %/$@.m,$^),$@.m))
	@status=$$(cat $(BUILD)/$@.status); \
	seconds=$$(cat $(BUILD)/$@.seconds); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$@.log | tr -s ' \t' ' '); \
	if [ "$$status" = 124 ]; then \
	  echo "model: $@ FAIL, no verdict within $(TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ "$$status" != 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log || [ -z "$$summary" ]; then \
	  grep -A2 'error trace for' $(BUILD)/$@.log | tail -n 1; \
	  echo "model: $@ FAIL, exit status $$status, see $(BUILD)/$@.log"; exit 1; \
	fi; \
	echo "model: $@ PASS,$$summary (wall clock $$seconds s)"

$(BAD_CASES): rumur
	$(call build_verifier,$@,$(ROOT)/tests/cases/$@.m)
	@status=$$(cat $(BUILD)/$@.status); \
	expect=$$(sed -n 's/^-- expect: //p' $(ROOT)/tests/cases/$@.m); \
	if [ -z "$$expect" ]; then \
	  echo "model: $@ has no expect line"; exit 1; \
	fi; \
	if [ "$$status" = 1 ] && grep -qF "$$expect" $(BUILD)/$@.log; then \
	  echo "model: $@ failed as expected: $$expect"; \
	else \
	  echo "model: $@ FAIL, exit status $$status without \"$$expect\", see $(BUILD)/$@.log"; exit 1; \
	fi
