BUILD ?= build
SCAN_DIR ?= $(BUILD)/scan
SCAN_PORT_NETLIST ?= $(or $(PORT_ROUTED_NETLIST),$(BUILD)/bwr_port/9_route.v)
SCAN_TOP_NETLIST ?= $(or $(TOP_ROUTED_NETLIST),$(BUILD)/bwr_top/9_route.v)
SCAN_BROKEN_CHAIN ?= 3
SCAN_THREADS ?= 4
SCAN_FOUR_STATE_COMMAND ?=

# The four-state simulator keeps the kit's own flop models and shows unknowns. Without its command the
# shift runs in Verilator, on flop models of the same function, since the kit's race there.
SCAN_SIMULATOR := $(if $(SCAN_FOUR_STATE_COMMAND),--kit-flops --simulator-command '$(SCAN_FOUR_STATE_COMMAND)')
SCAN_SHIFT = python3 scripts/scan_shift.py --threads $(SCAN_THREADS) $(SCAN_SIMULATOR)

.PHONY: scan-port scan-port-bad scan-top scan-top-bad

# $(call scan_pass,NAME,NETLISTS,TOP,OPTIONS)
define scan_pass
	mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) $(2) --top $(3) --work $(SCAN_DIR)/$(1) $(4) > $(SCAN_DIR)/$(1).log 2>&1; \
	  status=$$?; cat $(SCAN_DIR)/$(1).log; exit $$status
endef

# $(call scan_fail,NAME,NETLISTS,TOP)
define scan_fail
	mkdir -p $(SCAN_DIR)
	if $(SCAN_SHIFT) $(2) --top $(3) --work $(SCAN_DIR)/$(1) --break $(SCAN_BROKEN_CHAIN) > $(SCAN_DIR)/$(1).log 2>&1; then \
	  cat $(SCAN_DIR)/$(1).log; echo "chain $(SCAN_BROKEN_CHAIN) was cut but the simulation passed"; exit 1; fi
	cat $(SCAN_DIR)/$(1).log
	grep -Eq '^chain $(SCAN_BROKEN_CHAIN): .* mismatches [1-9][0-9]*, .*FAIL' $(SCAN_DIR)/$(1).log
	grep -qx 'SCAN SHIFT FAIL on chain $(SCAN_BROKEN_CHAIN)' $(SCAN_DIR)/$(1).log
endef

scan-port: $(SCAN_PORT_NETLIST)
	$(call scan_pass,port,$(SCAN_PORT_NETLIST),bwr_port)

scan-port-bad: $(SCAN_PORT_NETLIST)
	$(call scan_fail,port-bad,$(SCAN_PORT_NETLIST),bwr_port)

# the top's netlist comes first, the partition's module second
scan-top: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)
	$(call scan_pass,top,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST),bwr_top)

scan-top-bad: $(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST)
	$(call scan_fail,top-bad,$(SCAN_TOP_NETLIST) $(SCAN_PORT_NETLIST),bwr_top)
