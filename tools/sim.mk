# testbench runs in Poppy (four-state) and Verilator

# keep the including makefile's default goal
sim_default_goal := $(.DEFAULT_GOAL)

BENCH_DIR ?= $(or $(BUILD),build)/bench
BENCH_THREADS ?= 3
BENCH_PERIOD_NS ?= 1.25
BENCH_SEED ?= 1
BENCH_TOP := eca_tb

SIM_RTL_FILES := rtl/pkg/eca_pkg.sv \
	$(sort $(wildcard rtl/common/*.sv)) \
	$(sort $(wildcard rtl/slice/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) \
	sim/fakeregfile_128x64.sv \
	$(sort $(wildcard sim/cells/*.sv))
SIM_BENCH_FILES := model/eca_model.sv tb/eca_tb_pkg.sv tb/eca_tb.sv

# one entry per run: test name, then seed after a dot
BENCH_RUNS ?= workload.1 grant.1 credit.1 core_reset.1 reg_reset.1 errors.1 registers.1 stall.1 slots.1 random.1 random.2


# last line BENCH PASS (after the simulator's own trailer) and no BENCH FAIL
define bench_verdict
grep -q 'BENCH FAIL' $(1) && { echo "FAIL $(2)"; exit 1; }; \
last=$$(grep -v '^- ' $(1) | grep -v '^[[:space:]]*$$' | tail -n 1); \
[ "$$last" = "BENCH PASS" ] || { echo "FAIL $(2): last line '$$last'"; exit 1; }; \
echo "pass $(2)"
endef

VERILATOR_BENCH := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_DIR)/files.f: $(SIM_RTL_FILES) $(SIM_BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL_FILES) $(SIM_BENCH_FILES) > $@

$(VERILATOR_BENCH): $(BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
		--timescale 1ns/1ps --x-assign unique --x-initial unique \
		--top-module $(BENCH_TOP) -j $(BENCH_THREADS) \
		-Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) \
		-f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.build.log 2>&1 \
		|| { tail -n 40 $(BENCH_DIR)/verilator.build.log; exit 1; }

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

bench-verilator: $(VERILATOR_BENCH)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/verilator/$$run.log; \
		test=$${run%.*}; seed=$${run##*.}; \
		start=$$(date +%s.%N); \
		$(VERILATOR_BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed \
			+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		end=$$(date +%s.%N); \
		printf '%-16s %6.2f s  ' $$run $$(echo "$$end - $$start" | bc); \
		( $(call bench_verdict,$$log,$$run) ) || status=1; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$status

bench-poppy: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/poppy
	@status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/poppy/$$run.log; \
		test=$${run%.*}; seed=$${run##*.}; \
		start=$$(date +%s.%N); \
		poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $$seed \
			--timescale 1ns/1ps --threads 1 --build-threads $(BENCH_THREADS) \
			--cache $(BENCH_DIR)/poppy/cache \
			+test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		end=$$(date +%s.%N); \
		printf '%-16s %6.2f s  ' $$run $$(echo "$$end - $$start" | bc); \
		if [ $$code -ne 0 ]; then echo "FAIL $$run: exit $$code"; status=1; \
		else ( $(call bench_verdict,$$log,$$run) ) || status=1; fi; \
		grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(sim_default_goal)
