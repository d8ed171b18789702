SHELL := /bin/bash
BUILD ?= ../../build/murphi
THREADS ?= 4
RUMUR ?= rumur
CC := gcc
CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --colour off

MODELS := messages pipeline
FAULTS_messages := 1 2 3 4 5
FAULTS_pipeline := 2 4 5 6 7 8 9

.PHONY: all faults clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run passes only on its exit status and the checker's own summary
$(MODELS): %: $(BUILD)/%
	@start=$$(date +%s); \
	$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'cover "' $(BUILD)/$*.log || true; \
	grep -h 'states, ' $(BUILD)/$*.log | tail -1; \
	echo "$*: exit $$status after $$seconds s, log in $(BUILD)/$*.log"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -h -A2 'error trace for' $(BUILD)/$*.log; \
	  echo "$*: FAIL"; exit 1; \
	fi; \
	echo "$*: PASS"

# every seeded fault must be found
faults: | $(BUILD)
	@failed=0; \
	for pair in $(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(m):$(f))); do \
	  model=$${pair%%:*}; fault=$${pair##*:}; name=$${model}_fault$${fault}; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $$model.m > $(BUILD)/$$name.m; \
	  grep -q "FAULT: $$fault;" $(BUILD)/$$name.m || { echo "$$name: fault not seeded"; failed=1; continue; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --counterexample-trace off --output $(BUILD)/$$name.c $(BUILD)/$$name.m \
	    && $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread \
	    || { echo "$$name: does not build"; failed=1; continue; }; \
	  timeout 600 $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  reason=$$(grep -h -A2 'following is the error' $(BUILD)/$$name.log | sed -n '3p'; grep -h 'violated' $(BUILD)/$$name.log | head -1); \
	  if [ $$status -ne 0 ] && ! grep -q 'No error found' $(BUILD)/$$name.log; then \
	    echo "$$name: found ($$reason)"; \
	  else \
	    echo "$$name: MISSED"; failed=1; \
	  fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
