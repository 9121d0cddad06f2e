BUILD ?= build

# the top's routed DEF comes from the flow, which has no routed stage for it yet
TARGETS_PORT_DEF = $(or $(PORT_ROUTED_DEF),$(BUILD)/bwr_port/9_route.def)
TARGETS_PORT_PLACED_DEF = $(or $(PORT_PLACED_DEF),$(BUILD)/bwr_port/7_repair.def)
TARGETS_PORT_LEF = $(BUILD)/bwr_port/views_slow.lef
TARGETS_TOP_DEF = $(TOP_ROUTED_DEF)
TARGETS_PORT_REPORT = $(BUILD)/signoff/bwr_port/report.json
TARGETS_TOP_REPORT = $(BUILD)/signoff/bwr_top/report.json
TARGETS_TOP_IR = $(BUILD)/bwr_top/9_ir.txt
TARGETS_TOP_DB = $(or $(TOP_ROUTED_DB),$(BUILD)/bwr_top/8_eco.odb)

.PHONY: check-targets check-targets-bad check-abutment check-abutment-bad

check-targets:
	python3 -B scripts/check_targets.py --port-def '$(TARGETS_PORT_DEF)' --port-placed-def '$(TARGETS_PORT_PLACED_DEF)' \
	  --port-lef '$(TARGETS_PORT_LEF)' --top-def '$(TARGETS_TOP_DEF)' \
	  --port-report '$(TARGETS_PORT_REPORT)' --top-report '$(TARGETS_TOP_REPORT)' \
	  --top-ir '$(TARGETS_TOP_IR)' --top-db '$(TARGETS_TOP_DB)'

# small hand-written inputs: the good set passes, and each bad one must fail on its own target
TARGETS_CASES := tests/cases
TARGETS_LOGS := $(BUILD)/targets
TARGETS_GOOD := --port-lef $(TARGETS_CASES)/bwr_port_abstract.lef \
  --port-def $(TARGETS_CASES)/bwr_port_small.def --port-placed-def $(TARGETS_CASES)/bwr_port_small.def \
  --top-def $(TARGETS_CASES)/bwr_top_column.def \
  --port-report $(TARGETS_CASES)/bwr_port_ir_0p8.json --top-report $(TARGETS_CASES)/bwr_top_ir_1p9.json \
  --top-ir $(TARGETS_CASES)/bwr_top_own_ir_1p4.txt

# $(call bad_targets,LOG,TARGET,PATTERN,OPTIONS)
define bad_targets
	! python3 -B scripts/check_targets.py $(TARGETS_GOOD) $(4) > $(TARGETS_LOGS)/$(1).log 2>&1
	grep -Eq '^$(2) .*$(3).* FAIL$$' $(TARGETS_LOGS)/$(1).log || { cat $(TARGETS_LOGS)/$(1).log; exit 1; }
endef

check-targets-bad:
	mkdir -p $(TARGETS_LOGS)
	python3 -B scripts/check_targets.py $(TARGETS_GOOD) > $(TARGETS_LOGS)/good.log 2>&1 || { cat $(TARGETS_LOGS)/good.log; exit 1; }
	$(call bad_targets,square,outline,1\.000:1,--only outline --port-def $(TARGETS_CASES)/bwr_port_square.def)
	$(call bad_targets,sparse,utilization,0\.0%,--only utilization --port-placed-def $(TARGETS_CASES)/bwr_port_sparse.def)
	$(call bad_targets,channel,channels,14\.00 um,--only channels --top-def $(TARGETS_CASES)/bwr_top_channel_14um.def)
	$(call bad_targets,unmirrored,band_edges,u_port2 \(N\),--only band_edges --top-def $(TARGETS_CASES)/bwr_top_port2_unmirrored.def)
	$(call bad_targets,signal_m8,power_layers,ring_clk on M8,--only power_layers --top-def $(TARGETS_CASES)/bwr_top_signal_on_m8.def)
	$(call bad_targets,slvt,slvt_port,40\.0%,--only slvt --port-def $(TARGETS_CASES)/bwr_port_slvt_40.def)
	$(call bad_targets,ir_sum,ir_sum_VDD,3\.400%,--only ir --pending /dev/null --port-report $(TARGETS_CASES)/bwr_port_ir_1p4.json --top-report $(TARGETS_CASES)/bwr_top_ir_2p0.json)
	$(call bad_targets,ir_sum_open,ir_sum_VDD,3\.400%,--only ir --pending /dev/null --port-report $(TARGETS_CASES)/bwr_port_ir_1p4.json --top-report $(TARGETS_CASES)/bwr_top_ir_2p0_open.json)
	$(call bad_targets,ir_unparsed,ir_sum,unparsed ir item,--only ir --top-report $(TARGETS_CASES)/bwr_top_ir_unparsed.json)
	$(call bad_targets,ir_missing,ir_sum,cannot read,--only ir --top-report $(TARGETS_LOGS)/no_report.json)
	$(call bad_targets,own_ir_sum,ir_own_VSS,3\.120%,--only ir --top-ir $(TARGETS_CASES)/bwr_top_own_ir_2p5.txt)
	$(call bad_targets,own_ir_rail,ir_own_VSS,no sign-off load figure,--only ir --top-ir $(TARGETS_CASES)/bwr_top_own_ir_no_vss.txt)
	$(call bad_targets,own_ir_missing,ir_own,cannot read,--only ir --top-ir $(TARGETS_LOGS)/no_own_ir.txt)
	$(call bad_targets,own_ir_stale,ir_own,another layout,--only ir --top-db $(TARGETS_CASES)/bwr_top_column.def)
	$(call bad_targets,macros,macros_port,13 fakeregfile_64x64,--only macros --port-def $(TARGETS_CASES)/bwr_port_13_macros.def)
	@echo "every bad input failed on its own target"

# the top's port nets that have no wire: one top pin on the partition pin that it overlaps, with the
# partition's own port buffers passed at its sign-off
check-abutment:
	python3 -B scripts/check_abutment.py --top-def '$(TARGETS_TOP_DEF)' --port-lef '$(TARGETS_PORT_LEF)' \
	  --port-report '$(TARGETS_PORT_REPORT)'

check-abutment-bad:
	mkdir -p $(TARGETS_LOGS)
	python3 -B scripts/check_abutment.py --top-def $(TARGETS_CASES)/bwr_top_abutted.def \
	  --port-lef $(TARGETS_CASES)/bwr_port_abstract.lef --port-report $(TARGETS_CASES)/bwr_port_buffers_pass.json
	! python3 -B scripts/check_abutment.py --top-def $(TARGETS_CASES)/bwr_top_pin_off_partition.def \
	  --port-lef $(TARGETS_CASES)/bwr_port_abstract.lef --port-report $(TARGETS_CASES)/bwr_port_buffers_pass.json \
	  > $(TARGETS_LOGS)/abutment_bad.log 2>&1
	grep -q "does not meet u_port0/west_valid\[0\]" $(TARGETS_LOGS)/abutment_bad.log || { cat $(TARGETS_LOGS)/abutment_bad.log; exit 1; }
