# top from scan stitching to a routed layout, after 4_place of flow.mk
TOP_INPUTS := $(TOP_SDC_FILES) $(TOP_BLOCK)
$(eval $(call layout_stage,bwr_top,5_stitch,4_place,top_stitch,flow/scan_chains.tcl flow/top_chains.tcl $(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,6_repair,5_stitch,top_repair,$(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,7_report,6_repair,report,$(TOP_INPUTS),$(TOP_ENV),txt))
$(eval $(call layout_stage,bwr_top,7_cts,6_repair,top_cts,flow/corners.tcl flow/top_clocks.tcl flow/scan_chains.tcl $(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,8_route,7_cts,top_route,flow/corners.tcl $(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,8_eco,8_route,top_eco,flow/corners.tcl flow/top_clocks.tcl $(TOP_INPUTS),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,9_report,8_eco,top_route_report,flow/corners.tcl flow/top_clocks.tcl $(TOP_INPUTS),$(TOP_ENV) ROUTE=$(TOP_DIR)/8_route,txt))

TOP_ROUTED_DB := $(TOP_DIR)/8_eco.odb
TOP_ROUTED_DEF := $(TOP_DIR)/8_eco.def
TOP_ROUTED_NETLIST := $(TOP_DIR)/8_eco.v
$(TOP_ROUTED_NETLIST): $(TOP_ROUTED_DB) ;

# bump pitch from the placed top's power, with the routed partition at its own, and the drop at the bumps
$(eval $(call layout_stage,bwr_top,7_power,6_repair,top_power,$(TOP_INPUTS),$(TOP_ENV),txt))
$(eval $(call layout_stage,bwr_port,power,9_route,top_power,$(PORT_SDC_FILES),$(PORT_ENV),txt))
# the bump file is committed, so it is written again only when asked for
bumps: $(TOP_DIR)/7_power.txt $(PORT_DIR)/power.txt
	python3 scripts/bumps.py --top $(TOP_DIR)/7_power.txt --partition $(PORT_DIR)/power.txt \
	  --output signoff/bwr_top.bumps.toml

# the drop at the partitions' supply pins under sign-off's loads, from the sign-off reports of both levels
TOP_IR_REPORTS := $(BUILD)/signoff/bwr_port/report.json $(BUILD)/signoff/bwr_top/report.json
TOP_IR_ENV := $(TOP_ENV) BUMPS=signoff/bwr_top.bumps.toml PARTITION_POWER=$(PORT_DIR)/power.txt \
  PORT_REPORT=$(word 1,$(TOP_IR_REPORTS)) TOP_REPORT=$(word 2,$(TOP_IR_REPORTS)) TOP_LIMITS=signoff/bwr_top.limits.toml
$(eval $(call layout_stage,bwr_top,9_ir,8_eco,top_ir,signoff/bwr_top.bumps.toml signoff/bwr_top.limits.toml $(PORT_DIR)/power.txt $(wildcard $(TOP_IR_REPORTS)) $(TOP_INPUTS),$(TOP_IR_ENV),txt))

.PHONY: top-stitch top-repair top-report top-cts top-route top-eco top-route-report bumps top-ir
top-stitch: $(TOP_DIR)/5_stitch.odb
top-repair: $(TOP_DIR)/6_repair.odb
top-report: $(TOP_DIR)/7_report.txt
top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/8_route.odb
top-eco: $(TOP_ROUTED_DB)
top-route-report: $(TOP_DIR)/9_report.txt
top-ir: $(TOP_DIR)/9_ir.txt

# the kit's deck on every window of the top, for the layers from V3 to V9, with the rules that the
# command found at the top in run top-9 held to no marker; and the same run seen failing on two close cuts
TOP_DRC_RULES := M7.W.2 V6.S.1-2-3 V4.S.1-2-3 V5.S.1-2-3 V7.S.1-2-3 V8.S.1-2
TOP_DRC_THREADS ?= 4
# top-drc-upper-run takes the GDS as it stands, for a run beside other make runs on a built tree
.PHONY: top-drc-upper top-drc-upper-run top-drc-upper-bad
top-drc-upper: $(TOP_DIR)/final.gds
	$(MAKE) top-drc-upper-run

top-drc-upper-run:
	python3 scripts/drc_deck.py --gds $(TOP_DIR)/final.gds --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --out $(TOP_DIR)/drc_upper --threads $(TOP_DRC_THREADS) $(TOP_DRC_RULES:%=--zero %)

# The kit's whole deck but its latch-up rule, on every window: the partition in its own GDS, and the top
# without its partitions (its own cells and wires, and its grid over the partitions). Each run lists
# every rule's markers and fails only when the deck cannot finish or its report cannot be read.
# ACTIVE.LUP.1 is left out: its 30 um sizing of the active layer was still running after 30 minutes on
# the partition's GDS and 40 on the top's without its partitions, and on the whole top the kernel stopped
# it for memory after 48 minutes in that rule.
DRC_ALL_ARGS = --layers all --leave-out ACTIVE.LUP.1 --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
  --threads $(TOP_DRC_THREADS)
.PHONY: port-drc-all top-drc-band drc-all-bad
port-drc-all: $(PORT_DIR)/final.gds
	python3 scripts/drc_deck.py $(DRC_ALL_ARGS) --gds $(PORT_DIR)/final.gds --out $(PORT_DIR)/drc_all

top-drc-band: $(TOP_DIR)/final.gds
	mkdir -p $(TOP_DIR)/drc_band
	$(PYTHON_EXE) scripts/gds_without_cell.py --gds $(TOP_DIR)/final.gds --cell bwr_port --out $(TOP_DIR)/drc_band/band.gds
	python3 scripts/drc_deck.py $(DRC_ALL_ARGS) --gds $(TOP_DIR)/drc_band/band.gds --out $(TOP_DIR)/drc_band

# the whole deck on the two close cuts, held to no V4 marker, must fail
drc-all-bad:
	mkdir -p $(BUILD)/drc_all_bad
	$(PYTHON_EXE) scripts/drc_bad_case.py $(BUILD)/drc_all_bad/bad_case.gds
	! python3 scripts/drc_deck.py $(DRC_ALL_ARGS) --gds $(BUILD)/drc_all_bad/bad_case.gds \
	  --out $(BUILD)/drc_all_bad --zero V4.S.1-2-3 > $(BUILD)/drc_all_bad/run.log 2>&1
	grep -q "FAIL V4.S.1-2-3" $(BUILD)/drc_all_bad/run.log

top-drc-upper-bad:
	mkdir -p $(BUILD)/drc_upper_bad
	$(PYTHON_EXE) scripts/drc_bad_case.py $(BUILD)/drc_upper_bad/bad_case.gds
	! python3 scripts/drc_deck.py --gds $(BUILD)/drc_upper_bad/bad_case.gds \
	  --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --out $(BUILD)/drc_upper_bad --threads 1 \
	  $(TOP_DRC_RULES:%=--zero %) > $(BUILD)/drc_upper_bad/run.log 2>&1
	grep -q "FAIL V4.S.1-2-3" $(BUILD)/drc_upper_bad/run.log
