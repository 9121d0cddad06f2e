SYNTH := gatesyn
PNR := laypnr
SIM ?= poppy
EQUIV := eqcheck
THREADS ?= 8

# versions, hashed into the stamps of the stages that they run
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# slow-corner libraries that synthesis and the reference read, macros last
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeregfile_64x64.lib $(LIBERTY_DIR)/fakeregfile_128x64.lib

# synthesis: $(call synthesize,TOP,OUTPUT_DIR,SDC,PARAMETERS)
synthesize = $(SYNTH) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) THREADS=$(THREADS) $(4)

# equivalence reference of the RTL: $(call reference,TOP,FILE,OUTPUTS_TO_REMOVE)
reference = $(SYNTH) ref --top $(1) --threads $(THREADS) $(addprefix --lib ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) \
  --findings $(2).findings $(addprefix --remove-port ,$(3)) $(addprefix -G ,$(4)) -o $(2) $(RTL_FILES)

# equivalence job from tools/equiv/TOP.yaml: $(call equivalence_job,TOP,FILE)
equivalence_job = sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBERTY) $(MACRO_LIBERTY),'$(lib)'))|" \
  -e 's|@THREADS@|$(THREADS)|' tools/equiv/$(1).yaml > $(2)

# equivalence check, from the job's own folder: $(call equivalence,FOLDER)
equivalence = (cd $(1) && $(EQUIV) --config job.yaml)

# place and route runs an OpenROAD Tcl script
PNR_RUN := $(PNR) -exit -no_splash -threads $(THREADS)

empty :=
space := $(empty) $(empty)
comma := ,

# scan shift through the routed netlists with the kit's flop models, in four states
SCAN_FOUR_STATE_COMMAND = $(SIM) sim -f {files} --top {top} --seed {seed} --timescale 1ns/1ps -nospecify --threads $(THREADS)
