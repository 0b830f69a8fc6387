MODEL_DIR := $(CURDIR)/build/model
MODEL_THREADS ?= 4
MODEL_NAMES := l3_messages l3_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: $(CURDIR)/formal/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and the grep catches a run cut short
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 $< > $@.partial 2>&1
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep "states, " $@
