BENCH_DIR := build/tb
BENCH_SOURCES := tb/sfe_model.sv tb/sfe_tb.sv
BENCH_FILE_LISTS := -f rtl/files.f -f models/files.f
BENCH_DESIGN_FILES := $(filter-out -%,$(shell cat rtl/files.f models/files.f 2>/dev/null))
BENCH_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module sfe_tb -j 8

# each run is its plusargs, with commas between them
BENCH_RUNS := \
	test=workload,seed=1 \
	test=modes,seed=2 \
	test=mac_stall,seed=3 \
	test=malformed,seed=4 \
	test=gaps,seed=5 \
	test=symbols,seed=6 \
	test=llr,seed=7 \
	test=llr_rate,seed=8 \
	test=reset_core,seed=9 \
	test=reset_apb,seed=10 \
	test=reset_random,seed=11,verilator+rand+reset+2 \
	test=downgraded,seed=13 \
	test=clear,seed=13

BENCH_LANES3_RUNS := $(BENCH_RUNS)

# clk_core period and pclk phase of the runs; the testbench keeps its own pclk phase of 3.7 ns unless
# one is given
BENCH_PERIOD_NS ?= 1.0
BENCH_PCLK_PHASE_NS ?=
BENCH_WORDS = period_ns=$(BENCH_PERIOD_NS) $(if $(BENCH_PCLK_PHASE_NS),pclk_phase_ns=$(BENCH_PCLK_PHASE_NS))
BENCH_ARGS = $(addprefix +,$(BENCH_WORDS))
bench_comma := ,
bench_space := $(subst ,, )
BENCH_PERIOD = $(subst $(bench_space),$(bench_comma),$(strip $(BENCH_WORDS)))

.PHONY: bench bench-lanes3

$(BENCH_DIR)/lanes4/sfe_tb: $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_FILE_LISTS) $(BENCH_SOURCES) -Mdir $(BENCH_DIR)/lanes4 -o sfe_tb > $(BENCH_DIR)/lanes4.build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/lanes4.build.log; exit 1)

$(BENCH_DIR)/lanes3/sfe_tb: $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) +define+SFE_LANES=3 $(BENCH_FILE_LISTS) $(BENCH_SOURCES) -Mdir $(BENCH_DIR)/lanes3 -o sfe_tb > $(BENCH_DIR)/lanes3.build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/lanes3.build.log; exit 1)

# a run passes when its last line, before the simulator's own report, is BENCH PASS
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1)/log; \
	passed=0; failed=0; \
	for run in $(2); do \
		args="+$$(echo $$run,$(BENCH_PERIOD) | sed 's/,/ +/g')"; \
		log=$(BENCH_DIR)/$(1)/log/$$(echo $$run | sed 's/,verilator.*//; s/[=,]/_/g').log; \
		start=$$(date +%s%N); \
		timeout 300 $(BENCH_DIR)/$(1)/sfe_tb $$args > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
			passed=$$((passed + 1)); printf "PASS  %-45s %6.1f s\n" "$$run" $$seconds; \
		else \
			failed=$$((failed + 1)); printf "FAIL  %-45s %6.1f s  %s\n" "$$run" $$seconds "$$log"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/lanes4/sfe_tb
	$(call bench_runs,lanes4,$(BENCH_RUNS))

bench-lanes3: $(BENCH_DIR)/lanes3/sfe_tb
	$(call bench_runs,lanes3,$(BENCH_LANES3_RUNS))
