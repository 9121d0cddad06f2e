# quick runs of the top-level testbench, outside sign-off
#   make sim                  every run of designs/bwr_top.json
#   make sim-run TEST=meter   one run, SEED and WATCHDOG_US optional
#   make sim-poppy TEST=ring  one run in the four-state simulator

SIM_DESIGN ?= designs/bwr_top.json
SIM_DIR ?= build/sim
SIM_JOBS ?= 4
SIM_PERIOD_NS ?= 1.111
TEST ?= workload
SEED ?= 1
WATCHDOG_US ?= 400

sim_field = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print(' '.join($(1)))")
SIM_RTL = $(call sim_field,d['files'])
SIM_BENCH = $(call sim_field,d['bench']['files'])
SIM_TOP = $(call sim_field,[d['bench']['top']])
SIM_RUNS = $(call sim_field,['@'.join(a.split()) for a in d['bench']['plusargs']])

# the kit's sequential cells model the clock-gate cell; the macros have their own models
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS = macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv

SIM_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_DIR)/obj/bench: $(SIM_DESIGN) $(SIM_RTL) $(SIM_BENCH) $(SIM_MACROS)
	mkdir -p $(SIM_DIR)
	verilator $(SIM_VERILATOR_FLAGS) --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/obj -o bench \
		$(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| (grep -m 5 '%Error' $(SIM_DIR)/build.log; false)

.PHONY: sim sim-build sim-run sim-poppy
sim-build: $(SIM_DIR)/obj/bench

sim-run: $(SIM_DIR)/obj/bench
	$(SIM_DIR)/obj/bench +test=$(TEST) +seed=$(SEED) +watchdog_us=$(WATCHDOG_US) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_DIR)/run.$(TEST).log 2>&1; tail -n 3 $(SIM_DIR)/run.$(TEST).log; grep -q '^BENCH PASS' $(SIM_DIR)/run.$(TEST).log

sim: $(SIM_DIR)/obj/bench
	@failed=0; for run in $(SIM_RUNS); do \
		args=$$(echo $$run | tr '@' ' '); name=$$(echo $$run | tr -c 'a-z0-9=\n' '_'); \
		start=$$(date +%s.%N); \
		$(SIM_DIR)/obj/bench $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/run.$$name.log 2>&1; \
		verdict=$$(grep -m 1 -o '^BENCH [A-Z]*' $(SIM_DIR)/run.$$name.log || echo 'BENCH NONE'); \
		printf '%-28s %-11s %6.1f s\n' "$$args" "$$verdict" $$(echo "$$(date +%s.%N) - $$start" | bc); \
		grep -h '^FIGURE' $(SIM_DIR)/run.$$name.log | sed 's/^/    /'; \
		[ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

sim-poppy:
	mkdir -p $(SIM_DIR)/poppy
	printf '%s\n' $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH) > $(SIM_DIR)/poppy/files.f
	poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $(SEED) --timescale 1ns/1ps \
		+test=$(TEST) +seed=$(SEED) +watchdog_us=$(WATCHDOG_US) +period_ns=$(SIM_PERIOD_NS)
