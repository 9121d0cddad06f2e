# four-state reset runs of both levels
FOUR_STATE_DIR ?= $(BUILD)/four_state
FOUR_STATE_RTL ?= rtl
FOUR_STATE_SEED ?= 1
FOUR_STATE_LEVELS := port top
FOUR_STATE_BENCH := tb/reset_tb.sv
FOUR_STATE_MACROS := macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv

# the kit's sequential cells model the clock-gate cell
FOUR_STATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

FOUR_STATE_OPTIONS := --timescale 1ns/1ps --seed $(FOUR_STATE_SEED) --threads $(THREADS) --build-threads $(THREADS)

# bad input: the partition's west_ready register without its reset
FOUR_STATE_BAD_FILE := ingress.sv
FOUR_STATE_BAD_LINE := ready_pin <= 2'b00;
FOUR_STATE_BAD_OUTPUT := west_ready

# $(call four_state_run,LEVEL,FOLDER,RTL_FOLDER): leaves the simulator's exit code in FOLDER/exit
define four_state_run
@mkdir -p $(2)
@python3 -c "import json; print('\n'.join(json.load(open('designs/bwr_$(1).json'))['files']))" \
	| sed 's|^rtl/|$(3)/|' > $(2)/files.f
@printf '%s\n' $(FOUR_STATE_MACROS) $(FOUR_STATE_CELLS) $(FOUR_STATE_BENCH) >> $(2)/files.f
@start=$$(date +%s.%N); \
	$(SIM) sim -f $(2)/files.f --top reset_$(1)_tb $(FOUR_STATE_OPTIONS) > $(2)/run.log 2>&1; \
	echo $$? > $(2)/exit; \
	awk -v start=$$start -v end=$$(date +%s.%N) -v code=$$(cat $(2)/exit) \
		'BEGIN { printf "bwr_$(1): exit %d after %.1f s\n", code, end - start }' | tee $(2)/time.txt
endef

.PHONY: four-state four-state-bad four-state-bad-copy $(addprefix four-state-,$(FOUR_STATE_LEVELS)) $(addprefix four-state-bad-,$(FOUR_STATE_LEVELS))

four-state: $(addprefix four-state-,$(FOUR_STATE_LEVELS))

four-state-bad: $(addprefix four-state-bad-,$(FOUR_STATE_LEVELS))

$(addprefix four-state-,$(FOUR_STATE_LEVELS)): four-state-%:
	$(call four_state_run,$*,$(FOUR_STATE_DIR)/$*,$(FOUR_STATE_RTL))
	@sed -n '/^edges count/,$$p' $(FOUR_STATE_DIR)/$*/run.log
	@test "$$(cat $(FOUR_STATE_DIR)/$*/exit)" = 0 && grep -q '^FOUR-STATE PASS bwr_$*:' $(FOUR_STATE_DIR)/$*/run.log \
		|| { echo "bwr_$*: four-state run failed, see $(FOUR_STATE_DIR)/$*/run.log"; tail -n 5 $(FOUR_STATE_DIR)/$*/run.log; exit 1; }

# passes only if the run fails and names the output of the register that lost its reset
four-state-bad-copy:
	rm -rf $(FOUR_STATE_DIR)/bad/rtl
	mkdir -p $(FOUR_STATE_DIR)/bad/rtl
	cp $(FOUR_STATE_RTL)/*.sv $(FOUR_STATE_DIR)/bad/rtl/
	test "$$(grep -c -F "$(FOUR_STATE_BAD_LINE)" $(FOUR_STATE_RTL)/$(FOUR_STATE_BAD_FILE))" = 1
	sed -i "\|$(FOUR_STATE_BAD_LINE)|d" $(FOUR_STATE_DIR)/bad/rtl/$(FOUR_STATE_BAD_FILE)
	! grep -q -F "$(FOUR_STATE_BAD_LINE)" $(FOUR_STATE_DIR)/bad/rtl/$(FOUR_STATE_BAD_FILE)

$(addprefix four-state-bad-,$(FOUR_STATE_LEVELS)): four-state-bad-%: four-state-bad-copy
	$(call four_state_run,$*,$(FOUR_STATE_DIR)/bad/$*,$(FOUR_STATE_DIR)/bad/rtl)
	@grep -m 1 '^UNKNOWN' $(FOUR_STATE_DIR)/bad/$*/run.log || true
	@grep '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/bad/$*/run.log || true
	@test "$$(cat $(FOUR_STATE_DIR)/bad/$*/exit)" != 0 \
		&& grep -q '^FOUR-STATE FAIL bwr_$*: $(FOUR_STATE_BAD_OUTPUT) unknown' $(FOUR_STATE_DIR)/bad/$*/run.log \
		&& echo "bwr_$*: the bad input failed on $(FOUR_STATE_BAD_OUTPUT), as it must" \
		|| { echo "bwr_$*: the bad input was not caught on $(FOUR_STATE_BAD_OUTPUT), see $(FOUR_STATE_DIR)/bad/$*/run.log"; exit 1; }
