ifeq ($(origin PNR_RUN),undefined)
include tools/tools.mk
endif
BUILD ?= build
OPENROAD ?= openroad
PORT_SDC ?= constraints/bwr_port.func.sdc
TOP_SDC ?= constraints/bwr_top.func.sdc
PORT_NETLIST ?= $(BUILD)/bwr_port/synth/bwr_port.v
TOP_NETLIST ?= $(BUILD)/bwr_top/synth/bwr_top.v

PORT_DIR := $(BUILD)/bwr_port
TOP_DIR := $(BUILD)/bwr_top

# what the rest of the build reads: CI takes the partition through repair and legal placement
PORT_PLACE_TARGET := $(PORT_DIR)/7_repair.odb
PORT_PLACED_DB := $(PORT_DIR)/7_repair.odb
PORT_PLACED_DEF := $(PORT_DIR)/7_repair.def
PORT_PLACED_NETLIST := $(PORT_DIR)/7_repair.v

.PHONY: port-layout port-report port-views top-layout top-report pictures check-floorplan check-floorplan-bad FORCE

# a stage's stamp changes only when the content of its inputs does, so stages don't follow dates
define layout_stamp
@mkdir -p $(dir $(1))
@{ printf '%s\n' '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# $(call layout_stage,LEVEL,STAGE,PREVIOUS,SCRIPT,OTHER_INPUTS,ENVIRONMENT,PRODUCT)
# Each stage reads the previous stage's database and writes its own, with a DEF beside it.
define layout_stage
$(BUILD)/$(1)/$(2).sha256: $(if $(3),$(BUILD)/$(1)/$(3).odb) $(5) FORCE
	$$(call layout_stamp,$$@,$(if $(3),$(BUILD)/$(1)/$(3).odb) flow/setup.tcl flow/$(4).tcl $(5),$$(PNR_VERSION) $(6))

$(BUILD)/$(1)/$(2).$(or $(7),odb): $(BUILD)/$(1)/$(2).sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1)/$(2) $(if $(3),IN_DB=$(BUILD)/$(1)/$(3).odb) $(6) \
	  $$(PNR_RUN) flow/$(4).tcl > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# partition
PORT_ENV := NETLIST=$(PORT_NETLIST) SDC=$(PORT_SDC)
PORT_SDC_FILES := $(wildcard constraints/bwr_port.*.sdc) $(SIGNOFF_SDC_HELPER)
$(eval $(call layout_stage,bwr_port,1_floorplan,,port_floorplan,$(PORT_NETLIST) $(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,2_pins,1_floorplan,port_pins,$(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,3_grid,2_pins,port_grid,$(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,4_scan,3_grid,scan_swap,$(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,5_place,4_scan,place,$(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,6_stitch,5_place,scan_stitch,flow/scan_chains.tcl $(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,7_repair,6_stitch,repair,$(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,8_report,7_repair,report,$(PORT_SDC_FILES),$(PORT_ENV),txt))

$(BUILD)/%.def: $(BUILD)/%.odb ;
$(PORT_PLACED_NETLIST): $(PORT_PLACED_DB) ;
port-layout: $(PORT_PLACED_DB)
port-report: $(PORT_DIR)/8_report.txt

# top, with the placed partition as a block
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) BLOCK_LEF=$(PORT_DIR)/views_slow.lef BLOCK_LIBERTY=$(PORT_DIR)/views_slow.lib \
  BLOCK_LIBERTY_FAST=$(PORT_DIR)/views_fast.lib
TOP_SDC_FILES := $(wildcard constraints/bwr_top.*.sdc) $(SIGNOFF_SDC_HELPER)
TOP_BLOCK := $(PORT_DIR)/views_slow.lef $(PORT_DIR)/views_slow.lib $(PORT_DIR)/views_fast.lib
$(eval $(call layout_stage,bwr_top,1_floorplan,,top_floorplan,$(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_BLOCK),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,2_grid,1_floorplan,top_grid,$(TOP_SDC_FILES) $(TOP_BLOCK),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,3_scan,2_grid,scan_swap,$(TOP_SDC_FILES) $(TOP_BLOCK),$(TOP_ENV)))
$(eval $(call layout_stage,bwr_top,4_place,3_scan,place,$(TOP_SDC_FILES) $(TOP_BLOCK),$(TOP_ENV)))
top-layout: $(TOP_DIR)/4_place.odb

# pictures for runs/, from the DEF
$(BUILD)/%.png: $(BUILD)/%.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=$(if $(findstring bwr_top,$@),0.6,0.25) \
	  $(if $(findstring bwr_top,$@),BLOCK_LEF=$(PORT_DIR)/views_slow.lef) $(OPENROAD) -exit flow/image.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }


# floorplan and scan targets of the placed partition, and the check seen failing on a flipped macro
check-floorplan: $(PORT_PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PORT_PLACED_DEF) --flow flow

check-floorplan-bad:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/bwr_port_flipped_macro.def --flow flow --only macros,pins \
	  > $(BUILD)/check_floorplan_bad.log 2>&1
	grep -q "orientation" $(BUILD)/check_floorplan_bad.log
	python3 scripts/check_floorplan.py --def tests/cases/bwr_port_macros.def --flow flow --only macros,pins

# the committed pictures under runs/, drawn from the routed databases and reduced to a small palette
pictures: runs/bwr_port_routed.png runs/bwr_top_routed.png

runs/bwr_port_routed.png: $(PORT_DIR)/9_route.png
	convert $< -resize 60% -colors 64 $@

runs/bwr_top_routed.png: $(TOP_DIR)/8_eco.png
	convert $< -resize 60% -colors 64 $@

# clock tree, routing and the routed report of the partition, after repair and legal placement
$(eval $(call layout_stage,bwr_port,8_cts,7_repair,cts,flow/corners.tcl $(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,9_route,8_cts,route,flow/corners.tcl $(PORT_SDC_FILES),$(PORT_ENV)))
$(eval $(call layout_stage,bwr_port,10_report,9_route,route_report,flow/corners.tcl $(PORT_SDC_FILES),$(PORT_ENV),txt))
PORT_ROUTED_DB := $(PORT_DIR)/9_route.odb
PORT_ROUTED_DEF := $(PORT_DIR)/9_route.def
PORT_ROUTED_NETLIST := $(PORT_DIR)/9_route.v
$(PORT_ROUTED_NETLIST): $(PORT_ROUTED_DB) ;
.PHONY: port-cts port-route port-route-report
port-cts: $(PORT_DIR)/8_cts.odb
port-route: $(PORT_ROUTED_DB)
port-route-report: $(PORT_DIR)/10_report.txt

# views of the routed partition for the top, each corner in a session of its own, from the report's extraction
PORT_SPEF := $(PORT_DIR)/10_report/bwr_port.spef
$(PORT_SPEF): $(PORT_DIR)/10_report.txt ;
$(eval $(call layout_stage,bwr_port,views_slow,9_route,port_views,$(PORT_SPEF) tools/abstract.tcl scripts/abstract_pins.py $(PORT_SDC_FILES),$(PORT_ENV) CORNER=SS SPEF=$(PORT_SPEF),lib))
$(eval $(call layout_stage,bwr_port,views_fast,9_route,port_views,$(PORT_SPEF) $(PORT_SDC_FILES),$(PORT_ENV) CORNER=FF SPEF=$(PORT_SPEF),lib))
$(eval $(call layout_stage,bwr_port,views_typical,9_route,port_views,$(PORT_SPEF) $(PORT_SDC_FILES),$(PORT_ENV) CORNER=TT SPEF=$(PORT_SPEF),lib))
$(PORT_DIR)/views_slow.lef: $(PORT_DIR)/views_slow.lib ;
.PHONY: port-views port-gds
port-views: $(PORT_DIR)/views_slow.lef $(PORT_DIR)/views_fast.lib $(PORT_DIR)/views_typical.lib

# GDS of a routed level: the cells' and blocks' own layouts under the DEF's wires
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call stream,DEF,GDS,BLOCK_LEF,BLOCK_GDS)
define stream
$(2).sha256: $(1) $(4) scripts/stream_gds.py FORCE
	$$(call layout_stamp,$$@,$(1) $(4) scripts/stream_gds.py,)

$(2): $(2).sha256
	$(PYTHON_EXE) scripts/stream_gds.py --def $(1) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(CELL_LEF) $(3)) $(addprefix --gds ,$(CELL_GDS) $(4)) --allow-empty 'fakeregfile_*' \
	  --out $$@ > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef
$(eval $(call stream,$(PORT_ROUTED_DEF),$(PORT_DIR)/final.gds))
port-gds: $(PORT_DIR)/final.gds

# the top, from scan stitching to routing, with its GDS around the partitions' own
include flow/top.mk
$(eval $(call stream,$(TOP_ROUTED_DEF),$(TOP_DIR)/final.gds,$(PORT_DIR)/views_slow.lef,$(PORT_DIR)/final.gds))
.PHONY: top-gds
top-gds: $(TOP_DIR)/final.gds
