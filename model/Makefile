# Murphi models of the ordering rules, checked with rumur

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
THREADS ?= 4
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering

MODELS := message pipeline
MESSAGE_BROKEN := 1 2 3 4 5 6
PIPELINE_BROKEN := 1 2 3 4 5 6 7 8

.PHONY: all broken clean $(MODELS:%=run-%)

all: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error; the grep also catches a run that stopped early.
$(MODELS:%=run-%): run-%: $(BUILD)/%
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -n 60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	@echo "$*: $$(grep -E '^\s+[0-9]+ states' $(BUILD)/$*.log)"

# Each variant breaks one rule through the BROKEN constant and must produce an error trace.
broken: | $(BUILD)
	@set -e; \
	for model in message pipeline; do \
	  if [ $$model = message ]; then variants="$(MESSAGE_BROKEN)"; else variants="$(PIPELINE_BROKEN)"; fi; \
	  for variant in $$variants; do \
	    name=$(BUILD)/$${model}_broken$$variant; \
	    sed "s/^  BROKEN : 0;/  BROKEN : $$variant;/" $$model.m > $$name.m; \
	    grep -q "^  BROKEN : $$variant;" $$name.m; \
	    $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$name.c $$name.m; \
	    $(CC) -O2 -mcx16 -o $$name $$name.c -lpthread; \
	    if $$name > $$name.log 2>&1; then echo "$$model $$variant: no error found"; exit 1; fi; \
	    grep -q "error(s) found" $$name.log; \
	    echo "$$model $$variant: $$(grep -A2 'error trace for the error' $$name.log | tail -n 1 | sed 's/^\s*//')"; \
	  done; \
	done

clean:
	rm -rf $(BUILD)
