# release_in_flight on a copy of the RTL whose release lane no longer marks its queues in flight
#   make release-lane-fault       builds the copy and expects the test to fail
#   make release-lane-fault-rtl   the copy and its design description only

RELEASE_FAULT_DIR ?= $(BUILD)/release_lane_fault
RELEASE_FAULT_DESIGN := $(RELEASE_FAULT_DIR)/bwr_top.json
RELEASE_FAULT_LANE := $(RELEASE_FAULT_DIR)/rtl/release_lane.sv
RELEASE_FAULT_SEED ?= 1

.PHONY: release-lane-fault release-lane-fault-rtl

# The mark is dropped by pattern, and the edit must change exactly that one line, so that a change of
# the release lane stops the target instead of leaving a copy that has no fault.
release-lane-fault-rtl:
	rm -rf $(RELEASE_FAULT_DIR)/rtl
	mkdir -p $(RELEASE_FAULT_DIR)/rtl
	cp rtl/*.sv $(RELEASE_FAULT_DIR)/rtl/
	sed -i 's/^\( *\)in_release\[stage\[index\]\.queue_index\] = 1.b1;$$/\1;/' $(RELEASE_FAULT_LANE)
	test "$$(diff rtl/release_lane.sv $(RELEASE_FAULT_LANE) | grep -c '^[<>]')" = 2
	python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); \
	  d['files'] = [f.replace('rtl/', '$(RELEASE_FAULT_DIR)/rtl/', 1) for f in d['files']]; \
	  json.dump(d, open('$(RELEASE_FAULT_DESIGN)', 'w'), indent=2)"

release-lane-fault: release-lane-fault-rtl
	$(MAKE) --no-print-directory sim-build SIM_DESIGN=$(RELEASE_FAULT_DESIGN) SIM_DIR=$(RELEASE_FAULT_DIR)/sim
	$(RELEASE_FAULT_DIR)/sim/obj/bench +test=release_in_flight +seed=$(RELEASE_FAULT_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(RELEASE_FAULT_DIR)/run.log 2>&1 || true
	! grep -q '^BENCH PASS' $(RELEASE_FAULT_DIR)/run.log
	grep -m 2 'passed east, but at its stage E2' $(RELEASE_FAULT_DIR)/run.log
	grep '^BENCH FAIL' $(RELEASE_FAULT_DIR)/run.log
	@echo "release_in_flight fails on the release lane without its in-flight mark"
