# flat timing of the top, each partition timed on its own routed netlist and parasitics
FLAT_DIR := $(BUILD)/flat_timing
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

# The route stages extract before their last hold repair, so the report stages' extractions are the ones
# that match the routed netlists.
TOP_ROUTED_NETLIST ?= $(BUILD)/bwr_top/8_eco.v
TOP_SPEF ?= $(BUILD)/bwr_top/9_report/bwr_top.spef
PORT_ROUTED_NETLIST ?= $(BUILD)/bwr_port/9_route.v
PORT_SPEF ?= $(BUILD)/bwr_port/10_report/bwr_port.spef

# $(call flat_session,MODE,CORNER,FOLDER,PORT_SPEF)
# The estimate of the top's own nets is for development runs by hand, so make clears its switch.
flat_session = env -u FLAT_TOP_ESTIMATE_DB MODE=$(1) CORNER=$(2) OUT=$(3) \
  TOP_ROUTED_NETLIST=$(TOP_ROUTED_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  PORT_ROUTED_NETLIST=$(PORT_ROUTED_NETLIST) PORT_SPEF=$(4) \
  $(PNR_RUN) scripts/flat_timing.tcl > $(3).log 2>&1

.PHONY: flat-timing flat-timing-bad

# every session runs, and the summary fails on any line without a pass
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_DIR)/%/summary.txt)
	cat $^ | tee $(FLAT_DIR)/summary.txt
	@! grep -v ' PASS$$' $(FLAT_DIR)/summary.txt > /dev/null

$(FLAT_DIR)/%/summary.txt: FORCE
	rm -rf $(FLAT_DIR)/$* && mkdir -p $(FLAT_DIR)
	-$(call flat_session,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(FLAT_DIR)/$*,$(PORT_SPEF))
	@test -s $@ || { mkdir -p $(dir $@) && echo "$(subst -, ,$*) FAIL no verdict, see $(FLAT_DIR)/$*.log" > $@; }

# a missing partition SPEF, and one cut after its first net, must each fail and name the reason
flat-timing-bad:
	rm -rf $(FLAT_DIR)/bad && mkdir -p $(FLAT_DIR)/bad
	! $(call flat_session,func,slow,$(FLAT_DIR)/bad/missing,$(FLAT_DIR)/bad/none.spef)
	grep "FAIL missing input PORT_SPEF" $(FLAT_DIR)/bad/missing/summary.txt
	awk '/^\*D_NET/ && nets++ { exit } { print }' $(PORT_SPEF) > $(FLAT_DIR)/bad/one_net.spef
	! $(call flat_session,func,slow,$(FLAT_DIR)/bad/one_net,$(FLAT_DIR)/bad/one_net.spef)
	grep -E "FAIL drivers without parasitics:.* u_port[0-9]" $(FLAT_DIR)/bad/one_net/summary.txt
