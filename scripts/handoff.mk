BUILD ?= build

# views for chip integration, a folder for each level and revision
# The base revision reads build/bwr_port and build/bwr_top, another one (REVISION=eco) the folders that
# carry its name (build/bwr_port_eco), with the same stage names unless they are given here.
REVISION ?= base
HANDOFF_SUFFIX := $(if $(filter-out base,$(REVISION)),_$(REVISION))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_PORT_SOURCE := $(BUILD)/bwr_port$(HANDOFF_SUFFIX)
HANDOFF_TOP_SOURCE := $(BUILD)/bwr_top$(HANDOFF_SUFFIX)
HANDOFF_PORT_STAGE ?= 9_route
HANDOFF_PORT_REPORT ?= 10_report
HANDOFF_TOP_STAGE ?= 8_eco
HANDOFF_TOP_REPORT ?= 9_report
HANDOFF_PORT := $(HANDOFF_DIR)/bwr_port$(HANDOFF_SUFFIX)
HANDOFF_TOP := $(HANDOFF_DIR)/bwr_top$(HANDOFF_SUFFIX)
HANDOFF_STAGES := $(HANDOFF_DIR)/stages/bwr_top$(HANDOFF_SUFFIX)

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_names = $(addprefix $(1).,gds lef v $(HANDOFF_CORNERS:=.lib) $(HANDOFF_CORNERS:=.spef) $(HANDOFF_MODES:=.sdc) common.sdc)
HANDOFF_PORT_FILES := $(addprefix $(HANDOFF_PORT)/,$(call handoff_names,bwr_port))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,$(call handoff_names,bwr_top))

.PHONY: handoff handoff-check handoff-check-bad

handoff: $(HANDOFF_PORT)/SHA256SUMS $(HANDOFF_TOP)/SHA256SUMS
	@$(call handoff_check,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES))

handoff-check:
	@$(call handoff_check,$(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES))

# every file is there and holds something
handoff_check = (status=0; for file in $(1); do \
	  if [ ! -e $$file ]; then echo "missing: $$file"; status=1; \
	  elif [ ! -s $$file ]; then echo "empty: $$file"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "HANDOFF FAIL"; exit 1; fi; \
	echo "HANDOFF PASS: $(words $(1)) files")

# a folder without its GDS and with an empty netlist must fail and name both
HANDOFF_BAD := $(HANDOFF_DIR)/bad/bwr_port
handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	for name in $(call handoff_names,bwr_port); do echo view > $(HANDOFF_BAD)/$$name; done
	rm $(HANDOFF_BAD)/bwr_port.gds
	: > $(HANDOFF_BAD)/bwr_port.v
	! $(call handoff_check,$(addprefix $(HANDOFF_BAD)/,$(call handoff_names,bwr_port))) > $(HANDOFF_DIR)/bad/check.log
	cat $(HANDOFF_DIR)/bad/check.log
	grep -qx 'missing: $(HANDOFF_BAD)/bwr_port.gds' $(HANDOFF_DIR)/bad/check.log
	grep -qx 'empty: $(HANDOFF_BAD)/bwr_port.v' $(HANDOFF_DIR)/bad/check.log
	grep -qx 'HANDOFF FAIL' $(HANDOFF_DIR)/bad/check.log

# $(call handoff_copy,TARGET,SOURCE,PREREQUISITE)
# A file that a stage writes beside its product takes the product as its prerequisite.
define handoff_copy
$(1): $(or $(3),$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# views of each corner as the flow names them
view_name = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
corner_name = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))

# $(call handoff_level,NAME,FOLDER,SOURCE,STAGE,REPORT,VIEWS)
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the report stage's one extraction.
define handoff_level
$(call handoff_copy,$(2)/$(1).gds,$(3)/final.gds)
$(call handoff_copy,$(2)/$(1).v,$(3)/$(4).v)
$(call handoff_copy,$(2)/$(1).lef,$(6)/views_slow.lef)
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(2)/$(1).$(corner).lib,$(6)/views_$(call view_name,$(corner)).lib))
$(foreach corner,$(HANDOFF_CORNERS),
$(call handoff_copy,$(2)/$(1).$(corner).spef,$(3)/$(5)/$(1).spef,$(3)/$(5).txt))
$(foreach mode,$(HANDOFF_MODES) common,
$(call handoff_copy,$(2)/$(1).$(mode).sdc,constraints/$(1).$(mode).sdc))

$(2)/SHA256SUMS: $(addprefix $(2)/,$(call handoff_names,$(1)))
	cd $(2) && sha256sum $(call handoff_names,$(1)) > SHA256SUMS
endef

$(eval $(call handoff_level,bwr_port,$(HANDOFF_PORT),$(HANDOFF_PORT_SOURCE),$(HANDOFF_PORT_STAGE),$(HANDOFF_PORT_REPORT),\
  $(HANDOFF_PORT_SOURCE)))
$(eval $(call handoff_level,bwr_top,$(HANDOFF_TOP),$(HANDOFF_TOP_SOURCE),$(HANDOFF_TOP_STAGE),$(HANDOFF_TOP_REPORT),\
  $(HANDOFF_STAGES)))

# Liberty and LEF of the top, which the flow doesn't write
# Each corner is a session of its own with the partition's view of that corner, as for the partition's views.
HANDOFF_TOP_SDC_FILES := $(wildcard constraints/bwr_top.*.sdc) $(SIGNOFF_SDC_HELPER)
HANDOFF_TOP_SPEF := $(HANDOFF_TOP_SOURCE)/$(HANDOFF_TOP_REPORT)/bwr_top.spef

# $(call handoff_top_view,VIEW,CORNER)
define handoff_top_view
$(HANDOFF_STAGES)/views_$(1).sha256: $(HANDOFF_TOP_SOURCE)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SOURCE)/$(HANDOFF_TOP_REPORT).txt \
  $(HANDOFF_PORT_SOURCE)/views_$(1).lib FORCE
	$$(call layout_stamp,$$@,$(HANDOFF_TOP_SOURCE)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SPEF) \
	  $(HANDOFF_PORT_SOURCE)/views_$(1).lib scripts/handoff_views.tcl $(if $(filter slow,$(1)),tools/abstract.tcl) \
	  $(HANDOFF_TOP_SDC_FILES),$$(PNR_VERSION) $(1))

$(HANDOFF_STAGES)/views_$(1).lib: $(HANDOFF_STAGES)/views_$(1).sha256
	DESIGN=bwr_top CORNER=$(2) OUT=$(HANDOFF_STAGES)/views_$(1) \
	  IN_DB=$(HANDOFF_TOP_SOURCE)/$(HANDOFF_TOP_STAGE).odb SPEF=$(HANDOFF_TOP_SPEF) SDC=constraints/bwr_top.func.sdc \
	  BLOCK_LIBERTY=$(HANDOFF_PORT_SOURCE)/views_$(1).lib $(if $(filter slow,$(1)),LEF=$(HANDOFF_STAGES)/views_$(1).lef) \
	  $$(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF_STAGES)/views_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_STAGES)/views_$(1).log; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(call view_name,$(corner)),$(call corner_name,$(corner)))))
$(HANDOFF_STAGES)/views_slow.lef: $(HANDOFF_STAGES)/views_slow.lib ;
