BUILD := build
SIGNOFF := signoff
export SIGNOFF_SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))../sdc.tcl)

include tools/tools.mk
-include tools/sim.mk
include tools/four_state.mk
include scripts/targets.mk
include scripts/flat.mk
include scripts/scan.mk
include scripts/release_lane_fault.mk

RTL_FILES := rtl/bwr_pkg.sv $(filter-out rtl/bwr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PORT_SDC := constraints/bwr_port.func.sdc
TOP_SDC := constraints/bwr_top.func.sdc

# an empty depth keeps the RTL's default
HOLD_DEPTH ?=
HOLD_PARAMETER := $(if $(HOLD_DEPTH),HOLD_DEPTH=$(HOLD_DEPTH))

PORT_SYNTH ?= $(BUILD)/bwr_port/synth
TOP_SYNTH ?= $(BUILD)/bwr_top/synth
PORT_NETLIST := $(PORT_SYNTH)/bwr_port.v
TOP_NETLIST := $(TOP_SYNTH)/bwr_top.v
PORT_EQUIV := $(BUILD)/bwr_port/equiv

# the layout flow names its own stages; without it the partition is judged on its synthesized netlist
-include flow/flow.mk
include scripts/handoff.mk
PORT_PLACE_TARGET ?=
PORT_PLACED_DEF ?=
PORT_PLACED_DB ?=
PORT_PLACED_NETLIST ?=
PORT_EARLY_INPUT := $(or $(PORT_PLACED_DEF),$(PORT_NETLIST))
EQUIV_NETLIST := $(or $(PORT_PLACED_NETLIST),$(PORT_NETLIST))

.DEFAULT_GOAL := ci-flow
.PHONY: synth-port synth-top model equiv-port early-port early-top placed-checks ci-flow FORCE
.DELETE_ON_ERROR:

# a stamp is rewritten only when the content of the stage's inputs changes, so stages don't follow dates
define refresh_stamp
@mkdir -p $(dir $(1))
@{ printf '%s\n' '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# synthesis
synth-port: $(PORT_NETLIST)
synth-top: $(TOP_NETLIST)

$(PORT_SYNTH)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/bwr_port.*.sdc) $(SIGNOFF_SDC_HELPER),$(SYNTH_VERSION) $(HOLD_PARAMETER))

$(PORT_NETLIST): $(PORT_SYNTH)/inputs.sha256
	$(call synthesize,bwr_port,$(PORT_SYNTH),$(PORT_SDC),$(HOLD_PARAMETER)) > $(PORT_SYNTH)/synth.log 2>&1 || { tail -20 $(PORT_SYNTH)/synth.log; exit 1; }
	@cat $(PORT_SYNTH)/counts.txt

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/bwr_top.*.sdc) $(SIGNOFF_SDC_HELPER),$(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,bwr_top,$(TOP_SYNTH),$(TOP_SDC)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@cat $(TOP_SYNTH)/counts.txt

model:
	$(MAKE) -C model

# equivalence of the partition's last netlist with its RTL, scan held off and its outputs left out
equiv-port: $(PORT_EQUIV)/passed

$(PORT_EQUIV)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,$(RTL_FILES) $(EQUIV_NETLIST) $(PORT_SYNTH)/inputs.sha256 tools/equiv/bwr_port.yaml scripts/remove_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(PORT_EQUIV)/passed: $(PORT_EQUIV)/inputs.sha256 $(EQUIV_NETLIST)
	rm -rf $(PORT_EQUIV)/in $@
	mkdir -p $(PORT_EQUIV)/in
	$(call reference,bwr_port,$(PORT_EQUIV)/in/ref.v,scan_out,$(HOLD_PARAMETER)) > $(PORT_EQUIV)/reference.log 2>&1 || { tail -20 $(PORT_EQUIV)/reference.log; exit 1; }
	python3 scripts/remove_outputs.py scan_out < $(EQUIV_NETLIST) > $(PORT_EQUIV)/in/net.v
	cp -r $(PORT_SYNTH)/stages $(PORT_EQUIV)/in/stages
	$(call equivalence_job,bwr_port,$(PORT_EQUIV)/job.yaml)
	$(call equivalence,"$$(realpath $(PORT_EQUIV))") > $(PORT_EQUIV)/run.log 2>&1 || { tail -20 $(PORT_EQUIV)/run.log; exit 1; }
	@grep -m1 Verdict $(PORT_EQUIV)/run.log
	touch $@

# constraints at every landing: the partition as placed, the top as synthesized
early-port: $(PORT_EARLY_INPUT)
	$(SIGNOFF) run signoff/bwr_port.toml --early $(PORT_EARLY_INPUT)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/bwr_top.toml --early $(TOP_NETLIST)

# the placed partition: every endpoint constrained, every constraint used, macros legal, supplies joined
placed-checks:
	@test -n "$(PORT_PLACED_DB)" || { echo "no placed partition: flow/flow.mk gives no PORT_PLACED_DB"; exit 1; }
	LEVEL=bwr_port BUILD=$(BUILD) DB=$(PORT_PLACED_DB) SDC=$(PORT_SDC) $(PNR_RUN) scripts/check_placed.tcl

ci-flow:
	@test -n "$(PORT_PLACE_TARGET)" || { echo "no layout flow: flow/flow.mk gives no PORT_PLACE_TARGET"; exit 1; }
	$(MAKE) synth-port
	$(MAKE) $(PORT_PLACE_TARGET)
	$(MAKE) placed-checks
	$(MAKE) equiv-port
	$(MAKE) early-port
	$(MAKE) early-top

# functional sign-off checks of each level, each in a folder of its own
FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES ?= 4
COVERAGE_CORES ?= 2

.PHONY: function-port function-top
function-port:
	$(SIGNOFF) run signoff/bwr_port.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bwr_port.function

function-top:
	$(SIGNOFF) run signoff/bwr_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bwr_top.function

# line, branch and toggle coverage of the benches, beside the other function checks
.PHONY: coverage-port coverage-top
coverage-port:
	$(SIGNOFF) run signoff/bwr_port.toml --only coverage -j $(COVERAGE_CORES) --out $(BUILD)/signoff/bwr_port.coverage

coverage-top:
	$(SIGNOFF) run signoff/bwr_top.toml --only coverage -j $(COVERAGE_CORES) --out $(BUILD)/signoff/bwr_top.coverage

# every level rebuilt to GDS, the sign-off command on each, and the project's own checks (outside CI)
.PHONY: signoff
signoff:
	SIGNOFF=$(SIGNOFF) BUILD=$(BUILD) bash scripts/signoff.sh
include eco/eco.mk
