# Model checks of the queue manager's list protocol

MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(MODEL_DIR)../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := queue_messages queue_pipeline

.PHONY: model clean
model: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR)/%.c: $(MODEL_DIR)%.m
	mkdir -p $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error, or is cut at the time limit, fails the target.
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	rm -f $@
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; echo "$*: model check failed or ran past $(TIME_LIMIT) s"; exit 1; }
	grep -q "No error found" $@.part || { tail -40 $@.part; echo "$*: no result"; exit 1; }
	mv $@.part $@
	grep -A2 "State Space Explored" $@

clean:
	rm -rf $(BUILD_DIR)
