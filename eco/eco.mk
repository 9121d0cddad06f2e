# the relaxed-ordering ECO is built from a patched copy of the frozen base sources

ifndef RTL_FILES
$(error eco/eco.mk must be included after RTL_FILES is set)
endif

ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_PATCH := patch -p1 -s -N -F 0 -r - --no-backup-if-mismatch -d $(ECO_SOURCES)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_SOURCES)/tb/%,$(sort $(wildcard tb/*.sv)))
ECO_SYNTH ?= $(BUILD)/bwr_port_eco/synth
ECO_NETLIST := $(ECO_SYNTH)/bwr_port.v
ECO_EQUIV ?= $(BUILD)/bwr_port_eco/equiv
ECO_EQUIV_NETLIST ?= $(BUILD)/bwr_port_eco/9_route.v
ECO_DESIGNS := designs/bwr_port_eco.json designs/bwr_top_eco.json

.PHONY: eco-sources eco-designs synth-port-eco equiv-port-eco

# patched sources
eco-sources: $(ECO_RTL_FILES) $(ECO_TB_FILES)

$(ECO_SOURCES)/inputs.sha256: FORCE
	$(call refresh_stamp,$@,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_RTL_FILES) $(ECO_TB_FILES) &: $(ECO_SOURCES)/inputs.sha256
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp rtl/*.sv $(ECO_SOURCES)/rtl/
	cp tb/*.sv $(ECO_SOURCES)/tb/
	$(ECO_PATCH) < eco/rtl.patch
	$(if $(wildcard eco/tb.patch),$(ECO_PATCH) < eco/tb.patch)

# the descriptions of both levels on the patched copy, generated from the base ones
eco-designs: $(ECO_DESIGNS)

$(ECO_DESIGNS) &: designs/bwr_port.json designs/bwr_top.json eco/designs.py
	python3 -B eco/designs.py --sources $(ECO_SOURCES)

# synthesis of the partition
synth-port-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha256: $(ECO_RTL_FILES) FORCE
	$(call refresh_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl $(wildcard constraints/bwr_port.*.sdc) $(SIGNOFF_SDC_HELPER),$(SYNTH_VERSION) $(HOLD_PARAMETER))

# the synthesis script reads rtl/*.sv from its working folder, so it runs in the patched copy, with a
# copy of the script beside it
$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256
	mkdir -p $(ECO_SOURCES)/tools $(ECO_SYNTH)
	cp tools/synth.tcl $(ECO_SOURCES)/tools/synth.tcl
	cd $(ECO_SOURCES) && $(call synthesize,bwr_port,$(abspath $(ECO_SYNTH)),$(abspath $(PORT_SDC)),$(HOLD_PARAMETER)) \
	  > $(abspath $(ECO_SYNTH))/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/counts.txt

# equivalence of the ECO layout's netlist with the patched RTL, scan held off and its outputs left out
# ECO_EQUIV_NETLIST=$(ECO_NETLIST) proves the synthesized netlist instead. Fill and decap cells have no
# pins and are left out of the copy.
equiv-port-eco: $(ECO_EQUIV)/passed

$(ECO_EQUIV)/inputs.sha256: $(ECO_EQUIV_NETLIST) FORCE
	$(call refresh_stamp,$@,$(ECO_RTL_FILES) $(ECO_EQUIV_NETLIST) $(ECO_SYNTH)/inputs.sha256 tools/equiv/bwr_port.yaml scripts/remove_outputs.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

# private: a target-specific value is otherwise inherited by every prerequisite, and the base synthesis
# stamp would then be computed over the patched sources
$(ECO_EQUIV)/passed: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_EQUIV)/passed: $(ECO_EQUIV)/inputs.sha256 $(ECO_EQUIV_NETLIST) $(ECO_NETLIST)
	rm -rf $(ECO_EQUIV)/in $@
	mkdir -p $(ECO_EQUIV)/in
	$(call reference,bwr_port,$(ECO_EQUIV)/in/ref.v,scan_out,$(HOLD_PARAMETER)) > $(ECO_EQUIV)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV)/reference.log; exit 1; }
	grep -v -E '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$' $(ECO_EQUIV_NETLIST) | python3 scripts/remove_outputs.py scan_out > $(ECO_EQUIV)/in/net.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV)/in/stages
	$(call equivalence_job,bwr_port,$(ECO_EQUIV)/job.yaml)
	$(call equivalence,"$$(realpath $(ECO_EQUIV))") > $(ECO_EQUIV)/run.log 2>&1 || { tail -20 $(ECO_EQUIV)/run.log; exit 1; }
	@grep -m1 Verdict $(ECO_EQUIV)/run.log
	touch $@

# layout of the partition: the changed cones of the resynthesized netlist edited into the routed base,
# which the stage reads by content, so that a rebuilt base runs it again
ECO_PORT_DIR := $(BUILD)/bwr_port_eco
ECO_TOP_DIR := $(BUILD)/bwr_top_eco
ECO_PORT_DB := $(ECO_PORT_DIR)/9_route.odb
ECO_PORT_DEF := $(ECO_PORT_DIR)/9_route.def
ECO_PORT_ROUTED_NETLIST := $(ECO_PORT_DIR)/9_route.v
ECO_STAGE_INPUTS := $(PORT_ROUTED_DB) $(ECO_NETLIST) flow/setup.tcl flow/port_eco.tcl flow/eco_cones.tcl \
  flow/corners.tcl flow/scan_chains.tcl $(PORT_SDC_FILES)

.PHONY: port-eco port-eco-report port-eco-views port-eco-gds top-eco-gds top-eco-report

$(ECO_PORT_DIR)/9_route.sha256: $(PORT_ROUTED_DB) $(ECO_NETLIST) FORCE
	$(call layout_stamp,$@,$(ECO_STAGE_INPUTS),$(PNR_VERSION))

$(ECO_PORT_DB): $(ECO_PORT_DIR)/9_route.sha256
	LEVEL=bwr_port OUT=$(ECO_PORT_DIR)/9_route IN_DB=$(PORT_ROUTED_DB) ECO_NETLIST=$(ECO_NETLIST) $(PORT_ENV) \
	  $(PNR_RUN) flow/port_eco.tcl > $(ECO_PORT_DIR)/9_route.log 2>&1 || { tail -20 $(ECO_PORT_DIR)/9_route.log; exit 1; }
	@grep -h "eco summary" $(ECO_PORT_DIR)/9_route.log
$(ECO_PORT_ROUTED_NETLIST): $(ECO_PORT_DB) ;
port-eco: $(ECO_PORT_DB)

# report, views and GDS as for the base partition
$(eval $(call layout_stage,bwr_port_eco,10_report,9_route,route_report,flow/corners.tcl $(PORT_SDC_FILES),$(PORT_ENV),txt))
ECO_PORT_SPEF := $(ECO_PORT_DIR)/10_report/bwr_port.spef
$(ECO_PORT_SPEF): $(ECO_PORT_DIR)/10_report.txt ;
$(eval $(call layout_stage,bwr_port_eco,views_slow,9_route,port_views,$(ECO_PORT_SPEF) tools/abstract.tcl scripts/abstract_pins.py $(PORT_SDC_FILES),$(PORT_ENV) CORNER=SS SPEF=$(ECO_PORT_SPEF),lib))
$(eval $(call layout_stage,bwr_port_eco,views_fast,9_route,port_views,$(ECO_PORT_SPEF) $(PORT_SDC_FILES),$(PORT_ENV) CORNER=FF SPEF=$(ECO_PORT_SPEF),lib))
$(eval $(call layout_stage,bwr_port_eco,views_typical,9_route,port_views,$(ECO_PORT_SPEF) $(PORT_SDC_FILES),$(PORT_ENV) CORNER=TT SPEF=$(ECO_PORT_SPEF),lib))
$(ECO_PORT_DIR)/views_slow.lef: $(ECO_PORT_DIR)/views_slow.lib ;
ECO_PORT_VIEWS := $(ECO_PORT_DIR)/views_slow.lef $(ECO_PORT_DIR)/views_slow.lib $(ECO_PORT_DIR)/views_fast.lib \
  $(ECO_PORT_DIR)/views_typical.lib
$(eval $(call stream,$(ECO_PORT_DEF),$(ECO_PORT_DIR)/final.gds))
port-eco-report: $(ECO_PORT_DIR)/10_report.txt
port-eco-views: $(ECO_PORT_VIEWS)
port-eco-gds: $(ECO_PORT_DIR)/final.gds

# the top: the base top's database as it is, around the ECO partition's views and GDS
ECO_TOP_FILES := 8_eco.odb 8_eco.def 8_eco.v 8_eco_drc.rpt
$(foreach file,$(ECO_TOP_FILES),$(eval $(ECO_TOP_DIR)/$(file): $(TOP_DIR)/$(file) ; @mkdir -p $$(@D) && cp $$< $$@))
$(TOP_DIR)/8_eco_drc.rpt: $(TOP_ROUTED_DB) ;
$(eval $(call stream,$(ECO_TOP_DIR)/8_eco.def,$(ECO_TOP_DIR)/final.gds,$(ECO_PORT_DIR)/views_slow.lef,$(ECO_PORT_DIR)/final.gds))
ECO_TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) BLOCK_LEF=$(ECO_PORT_DIR)/views_slow.lef \
  BLOCK_LIBERTY=$(ECO_PORT_DIR)/views_slow.lib BLOCK_LIBERTY_FAST=$(ECO_PORT_DIR)/views_fast.lib
$(eval $(call layout_stage,bwr_top_eco,9_report,8_eco,top_route_report,$(ECO_TOP_DIR)/8_eco_drc.rpt flow/corners.tcl flow/top_clocks.tcl $(TOP_SDC_FILES) $(ECO_PORT_VIEWS),$(ECO_TOP_ENV) ROUTE=$(TOP_DIR)/8_route,txt))
top-eco-gds: $(ECO_TOP_DIR)/final.gds
top-eco-report: $(ECO_TOP_DIR)/9_report.txt

# the own drop at the partitions' pins, from the ECO runs' sign-off reports and the ECO partition's power
ECO_PORT_REPORT ?= $(BUILD)/signoff/bwr_port_eco/report.json
ECO_TOP_REPORT ?= $(BUILD)/signoff/bwr_top_eco/report.json
$(eval $(call layout_stage,bwr_port_eco,power,9_route,top_power,$(PORT_SDC_FILES),$(PORT_ENV),txt))
ECO_TOP_IR_ENV := $(ECO_TOP_ENV) BUMPS=signoff/bwr_top.bumps.toml PARTITION_POWER=$(ECO_PORT_DIR)/power.txt \
  PORT_REPORT=$(ECO_PORT_REPORT) TOP_REPORT=$(ECO_TOP_REPORT) TOP_LIMITS=signoff/bwr_top.limits.toml
$(eval $(call layout_stage,bwr_top_eco,9_ir,8_eco,top_ir,signoff/bwr_top.bumps.toml signoff/bwr_top.limits.toml $(ECO_PORT_DIR)/power.txt $(wildcard $(ECO_PORT_REPORT) $(ECO_TOP_REPORT)) $(TOP_SDC_FILES) $(ECO_PORT_VIEWS),$(ECO_TOP_IR_ENV),txt))
.PHONY: top-eco-ir
top-eco-ir: $(ECO_TOP_DIR)/9_ir.txt

# the project's own checks on the ECO revision: each base target, run again on the ECO's files
ECO_CHECKS_DIR := $(BUILD)/eco_checks
ECO_CHECKS_THREADS ?= 4
ECO_CHECK = $(MAKE) --no-print-directory THREADS=$(ECO_CHECKS_THREADS)
ECO_TOP_ROUTED_NETLIST := $(ECO_TOP_DIR)/8_eco.v
ECO_TOP_SPEF := $(ECO_TOP_DIR)/9_report/bwr_top.spef
$(ECO_TOP_SPEF): $(ECO_TOP_DIR)/9_report.txt ;
ECO_TOP_IR ?= $(ECO_TOP_DIR)/9_ir.txt

# $(call eco_logged,NAME,COMMAND): keeps the output of a check that writes none of its own
define eco_logged
	@mkdir -p $(ECO_CHECKS_DIR)
	$(2) > $(ECO_CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(ECO_CHECKS_DIR)/$(1).log; exit $$status
endef

.PHONY: eco-checks eco-scan-port eco-scan-top eco-four-state eco-flat-timing eco-targets eco-abutment
eco-checks: eco-scan-port eco-scan-top eco-four-state eco-flat-timing eco-abutment eco-targets eco-top-frozen

# scan shift through every chain
eco-scan-port: $(ECO_PORT_ROUTED_NETLIST)
	$(ECO_CHECK) scan-port SCAN_DIR=$(ECO_CHECKS_DIR)/scan SCAN_PORT_NETLIST=$(ECO_PORT_ROUTED_NETLIST)

eco-scan-top: $(ECO_TOP_ROUTED_NETLIST) $(ECO_PORT_ROUTED_NETLIST)
	$(ECO_CHECK) scan-top SCAN_DIR=$(ECO_CHECKS_DIR)/scan SCAN_TOP_NETLIST=$(ECO_TOP_ROUTED_NETLIST) \
	  SCAN_PORT_NETLIST=$(ECO_PORT_ROUTED_NETLIST)

# four-state reset runs on the patched copy
eco-four-state: $(ECO_RTL_FILES)
	$(ECO_CHECK) four-state FOUR_STATE_DIR=$(ECO_CHECKS_DIR)/four_state FOUR_STATE_RTL=$(ECO_SOURCES)/rtl

# flat timing of both modes at SS and FF, the base top around the ECO partition
# The flat timing target takes its inputs from the command line alone, where they replace the flow's own
# names of the base files, so no other target is given to that make.
eco-flat-timing: $(ECO_TOP_ROUTED_NETLIST) $(ECO_TOP_SPEF) $(ECO_PORT_ROUTED_NETLIST) $(ECO_PORT_SPEF)
	$(ECO_CHECK) flat-timing FLAT_DIR=$(ECO_CHECKS_DIR)/flat_timing \
	  TOP_ROUTED_NETLIST=$(ECO_TOP_ROUTED_NETLIST) TOP_SPEF=$(ECO_TOP_SPEF) \
	  PORT_ROUTED_NETLIST=$(ECO_PORT_ROUTED_NETLIST) PORT_SPEF=$(ECO_PORT_SPEF)

# abutment, and the targets that sign-off does not measure
# The ECO has no placed stage of its own, so the utilization is read off its routed DEF, clock tree and
# hold buffers included.
ECO_TARGETS_FILES := TARGETS_PORT_DEF=$(ECO_PORT_DEF) TARGETS_PORT_PLACED_DEF=$(ECO_PORT_DEF) \
  TARGETS_PORT_LEF=$(ECO_PORT_DIR)/views_slow.lef TARGETS_TOP_DEF=$(ECO_TOP_DIR)/8_eco.def \
  TARGETS_PORT_REPORT=$(ECO_PORT_REPORT) TARGETS_TOP_REPORT=$(ECO_TOP_REPORT) \
  TARGETS_TOP_IR=$(ECO_TOP_IR) TARGETS_TOP_DB=$(ECO_TOP_DIR)/8_eco.odb

eco-abutment: $(ECO_TOP_DIR)/8_eco.def $(ECO_PORT_DIR)/views_slow.lef
	$(call eco_logged,abutment,$(ECO_CHECK) check-abutment $(ECO_TARGETS_FILES))

eco-targets: $(ECO_PORT_DEF) $(ECO_PORT_DIR)/views_slow.lef $(ECO_TOP_DIR)/8_eco.def $(ECO_TOP_DIR)/8_eco.odb
	$(call eco_logged,targets,$(ECO_CHECK) check-targets $(ECO_TARGETS_FILES))

# The ECO top's database is the base top's; the command refuses a [frozen] start equal to the final
# layout, so this compares the ECO top's DEF and its GDS outside the partition with the base top's.
.PHONY: eco-top-frozen eco-top-frozen-bad
TOP_FROZEN_ARGS = --base-def $(TOP_DIR)/8_eco.def --base-gds $(TOP_DIR)/final.gds
eco-top-frozen: $(ECO_TOP_DIR)/8_eco.def $(ECO_TOP_DIR)/final.gds $(TOP_DIR)/final.gds
	$(call eco_logged,top_frozen,$(PYTHON_EXE) -B scripts/check_top_frozen.py $(TOP_FROZEN_ARGS) \
	  --eco-def $(ECO_TOP_DIR)/8_eco.def --eco-gds $(ECO_TOP_DIR)/final.gds)

# fails once on a moved component and once on a removed shape of the top cell
eco-top-frozen-bad: $(ECO_TOP_DIR)/8_eco.def $(ECO_TOP_DIR)/final.gds $(TOP_DIR)/final.gds
	@mkdir -p $(ECO_CHECKS_DIR)/top_frozen_bad
	$(PYTHON_EXE) -B scripts/top_frozen_bad_case.py --def-in $(ECO_TOP_DIR)/8_eco.def \
	  --def-out $(ECO_CHECKS_DIR)/top_frozen_bad/moved.def \
	  --gds-in $(ECO_TOP_DIR)/final.gds --gds-out $(ECO_CHECKS_DIR)/top_frozen_bad/removed.gds
	! $(PYTHON_EXE) -B scripts/check_top_frozen.py $(TOP_FROZEN_ARGS) \
	  --eco-def $(ECO_CHECKS_DIR)/top_frozen_bad/moved.def --eco-gds $(ECO_TOP_DIR)/final.gds \
	  > $(ECO_CHECKS_DIR)/top_frozen_bad/moved.log 2>&1
	grep -q "FAIL: DEF section COMPONENTS differs" $(ECO_CHECKS_DIR)/top_frozen_bad/moved.log
	! $(PYTHON_EXE) -B scripts/check_top_frozen.py $(TOP_FROZEN_ARGS) \
	  --eco-def $(ECO_TOP_DIR)/8_eco.def --eco-gds $(ECO_CHECKS_DIR)/top_frozen_bad/removed.gds \
	  > $(ECO_CHECKS_DIR)/top_frozen_bad/removed.log 2>&1
	grep -q "FAIL: GDS cell bwr_top differs" $(ECO_CHECKS_DIR)/top_frozen_bad/removed.log
	@echo "the frozen check fails on a moved component and on a removed shape"
