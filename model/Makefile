RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off --colour off
CFLAGS = -O2 -mcx16

.PHONY: all ordering pipeline ordering-r11 clean

all: ordering pipeline

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# the r11 variant lets the peers hold back non-posted credits
$(BUILD)/ordering_r11.m: ordering.m | $(BUILD)
	sed 's/^  PEERS_WAIT_FOR_COMPLETIONS : false;/  PEERS_WAIT_FOR_COMPLETIONS : true;/' $< > $@
	grep -q '^  PEERS_WAIT_FOR_COMPLETIONS : true;' $@

$(BUILD)/ordering_r11.c: $(BUILD)/ordering_r11.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model passes only when its checker ends in time and reports no error
ordering pipeline: %: $(BUILD)/%
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$@.log

# the counterexample target passes only when the checker finds the deadlock
ordering-r11: $(BUILD)/ordering_r11
	timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	test $$status -eq 1 && grep -q 'liveness property "every header leaves" violated' $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
