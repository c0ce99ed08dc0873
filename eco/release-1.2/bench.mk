.PHONY: bench-eco bench-eco-lanes3 check-wrap check-wrap-bad check-downgraded check-downgraded-bad eco-window eco-window-bad

ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

# release 1.1's runs and the directed run of DOWNGRADED; eco/design.json lists the same runs for sign-off,
# at most twelve
ECO_BENCH_RUNS := $(BENCH_RUNS) test=downgraded,seed=13
ECO_BENCH_LANES3_RUNS := $(BENCH_LANES3_RUNS) test=downgraded,seed=13
ECO_BENCH_FLAGS := $(subst -j 8,-j 4,$(BENCH_FLAGS))

# the patched testbench on the RTL folder $(1), built into the folder of the target; files.f names
# rtl/, so the list is rewritten to the copy
define eco_bench_build
	@mkdir -p $(@D)
	sed 's|^rtl/|$(1)/|' $(ECO_SRC)/rtl/files.f > $(@D)/rtl.f
	verilator $(ECO_BENCH_FLAGS) $(2) -f $(@D)/rtl.f -f models/files.f $(ECO_BENCH_SOURCES) \
	    -Mdir $(@D)/obj -o ../sfe_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
endef

$(BENCH_DIR)/eco_lanes4/sfe_tb: $(ECO_SRC)/applied models/files.f
	$(call eco_bench_build,$(ECO_SRC)/rtl,)

$(BENCH_DIR)/eco_lanes3/sfe_tb: $(ECO_SRC)/applied models/files.f
	$(call eco_bench_build,$(ECO_SRC)/rtl,+define+SFE_LANES=3)

bench-eco: $(BENCH_DIR)/eco_lanes4/sfe_tb
	$(call bench_runs,eco_lanes4,$(ECO_BENCH_RUNS))

bench-eco-lanes3: $(BENCH_DIR)/eco_lanes3/sfe_tb
	$(call bench_runs,eco_lanes3,$(ECO_BENCH_LANES3_RUNS))

# wrap run of DOWNGRADED: more than 65,536 downgrades, one APB grant each, so about 5 ms of simulated
# time and minutes of simulation, far beyond the 40 seconds that sign-off allows all its runs together
ECO_WRAP_RUN := +test=wrap +seed=12 +period_ns=1.0
ECO_WRAP_SECONDS ?= 900
ECO_WRAP_DIR ?= $(BENCH_DIR)/eco_lanes4

check-wrap: $(ECO_WRAP_DIR)/sfe_tb
	@start=$$(date +%s); \
	timeout $(ECO_WRAP_SECONDS) $(ECO_WRAP_DIR)/sfe_tb $(ECO_WRAP_RUN) > $(ECO_WRAP_DIR)/wrap.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$(grep -v '^- ' $(ECO_WRAP_DIR)/wrap.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(ECO_WRAP_DIR)/wrap.log; then \
	    echo "wrap: PASS in $$seconds s, $$(grep -h '^counters' $(ECO_WRAP_DIR)/wrap.log)"; \
	else \
	    echo "wrap: FAIL in $$seconds s, $$(grep -m 1 '^ERROR' $(ECO_WRAP_DIR)/wrap.log || tail -n 1 $(ECO_WRAP_DIR)/wrap.log)"; \
	    exit 1; \
	fi

# the bad copy drops the carry into bit 8 of the counter, which only the wrap run reaches
ECO_WRAP_BAD_PATCH := tests/cases/downgraded_carry_bad.patch
ECO_WRAP_BAD_DIR := build/eco/wrap_bad

$(ECO_WRAP_BAD_DIR)/sfe_tb: $(ECO_SRC)/applied $(ECO_WRAP_BAD_PATCH) models/files.f
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(ECO_WRAP_BAD_PATCH)
	$(call eco_bench_build,$(@D)/rtl,)

check-wrap-bad: $(ECO_WRAP_BAD_DIR)/sfe_tb
	$(call expect_failure,wrap,$(MAKE) --no-print-directory check-wrap ECO_WRAP_DIR=$(ECO_WRAP_BAD_DIR),\
	    $(ECO_WRAP_BAD_DIR)/check.log,after 256 downgrades: DOWNGRADED reads [0-9]+. expected 256,\
	    the counter without its carry into bit 8)

# one run of the patched testbench alone, the directed run of DOWNGRADED unless another is given
ECO_DOWNGRADED_RUN ?= +test=downgraded +seed=13
ECO_DOWNGRADED_DIR ?= $(BENCH_DIR)/eco_lanes4

check-downgraded: $(ECO_DOWNGRADED_DIR)/sfe_tb
	@start=$$(date +%s%N); \
	timeout 300 $(ECO_DOWNGRADED_DIR)/sfe_tb $(ECO_DOWNGRADED_RUN) $(BENCH_PERIOD:%=+%) > $(ECO_DOWNGRADED_DIR)/run.log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ "$$(grep -v '^- ' $(ECO_DOWNGRADED_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(ECO_DOWNGRADED_DIR)/run.log; then \
	    echo "downgraded: PASS $(ECO_DOWNGRADED_RUN) in $$seconds s"; \
	else \
	    echo "downgraded: FAIL $(ECO_DOWNGRADED_RUN) in $$seconds s, $$(grep -m 1 '^ERROR' $(ECO_DOWNGRADED_DIR)/run.log || tail -n 1 $(ECO_DOWNGRADED_DIR)/run.log)"; \
	    exit 1; \
	fi

# bad copies of the patched RTL, one fault each, that a check of DOWNGRADED must catch; the copy that
# counts LLR fallbacks takes the llr run, which drives LLRs late and missing
ECO_DOWNGRADED_BAD := grant apb_clear apb_hold in_reset in_flight clear fallback
ECO_DOWNGRADED_BAD_DIR := build/eco/downgraded_bad

define eco_downgraded_bad_copy
$(ECO_DOWNGRADED_BAD_DIR)/$(1)/sfe_tb: $(ECO_SRC)/applied tests/cases/downgraded_$(1)_bad.patch models/files.f
	rm -rf $$(@D)/rtl
	mkdir -p $$(@D)
	cp -r $(ECO_SRC)/rtl $$(@D)/
	patch -s -p1 -d $$(@D) < tests/cases/downgraded_$(1)_bad.patch
	$$(call eco_bench_build,$$(@D)/rtl,)
endef

$(foreach bad,$(ECO_DOWNGRADED_BAD),$(eval $(call eco_downgraded_bad_copy,$(bad))))

eco_downgraded_bad = $(call expect_failure,downgraded,$(MAKE) --no-print-directory check-downgraded \
    ECO_DOWNGRADED_DIR=$(ECO_DOWNGRADED_BAD_DIR)/$(1) $(if $(4),ECO_DOWNGRADED_RUN="$(4)"),\
    $(ECO_DOWNGRADED_BAD_DIR)/$(1)/check.log,$(2),$(3))

check-downgraded-bad: $(foreach bad,$(ECO_DOWNGRADED_BAD),$(ECO_DOWNGRADED_BAD_DIR)/$(bad)/sfe_tb)
	$(call eco_downgraded_bad,grant,after a grant at offset [0-9]+ of a (iq|llr) PRB of user [0-9]+ with [23] credit: DOWNGRADED reads,\
	    the strobe taken from the credit after a grant merged into the write-back)
	$(call eco_downgraded_bad,apb_clear,right after an APB reset at point [0-9] of a DOWNGRADED read: DOWNGRADED reads,\
	    the counter cleared by the APB reset)
	$(call eco_downgraded_bad,apb_hold,right after an APB reset during a downgrade: DOWNGRADED reads,\
	    the counter held while the APB side is in reset)
	$(call eco_downgraded_bad,in_reset,in the (quiesce|reset|park|release|clear) phase. ended without pslverr,\
	    0x040 refused without pslverr while the core is in reset)
	$(call eco_downgraded_bad,in_flight,read started before rst_core_n fell gave 0. expected [1-9],\
	    an access to 0x040 in flight at a core reset answered without pslverr)
	$(call eco_downgraded_bad,clear,as the first read after a core reset,\
	    the counter gate opened by downgrades alone and not by the core reset)
	$(call eco_downgraded_bad,fallback,DOWNGRADED reads [1-9][0-9]*. expected 0,\
	    LLR decisions sent as symbols counted as downgrades,+test=llr +seed=7)

# the workload of the patched testbench keeps decisions 1 and 220 at the edges of the power window
ECO_WINDOW_CONFIG ?= $(SIGNOFF_CONFIG)
ECO_WINDOW_DIR := build/eco/window
eco_window_ns = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(ECO_WINDOW_CONFIG))

$(ECO_WINDOW_DIR)/power_window_tb: $(ECO_SRC)/applied $(POWER_PROBE) models/files.f
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(@D)/rtl.f
	verilator $(POWER_SIM_FLAGS) -f $(@D)/rtl.f -f models/files.f $(ECO_BENCH_SOURCES) $(POWER_PROBE) \
	    -Mdir $(@D)/obj -o ../power_window_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

eco-window: $(ECO_WINDOW_DIR)/power_window_tb
	-timeout 300 $< $(POWER_WORKLOAD) > $(ECO_WINDOW_DIR)/run.log 2>&1
	tclsh checks/power_window.tcl -log $(ECO_WINDOW_DIR)/run.log -decisions $(POWER_DECISIONS)
	@first=$$(sed -n 's/^decision 1 at \([0-9.]*\) ns$$/\1/p' $(ECO_WINDOW_DIR)/run.log); \
	last=$$(sed -n 's/^decision $(POWER_DECISIONS) at \([0-9.]*\) ns$$/\1/p' $(ECO_WINDOW_DIR)/run.log); \
	from="$(call eco_window_ns,from_ns)"; to="$(call eco_window_ns,to_ns)"; \
	if [ -n "$$from" ] && [ -n "$$to" ] && awk "BEGIN { exit !($$first == $$from && $$last == $$to) }"; then \
	    echo "eco-window: PASS decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, as in $(ECO_WINDOW_CONFIG)"; \
	else \
	    echo "eco-window: FAIL decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, window of $(ECO_WINDOW_CONFIG) '$$from' to '$$to' ns"; \
	    exit 1; \
	fi

# a window that starts one clk_core cycle late must fail
eco-window-bad: $(ECO_WINDOW_DIR)/power_window_tb
	@mkdir -p $(ECO_WINDOW_DIR)
	$(call expect_failure,eco-window,$(MAKE) --no-print-directory eco-window ECO_WINDOW_CONFIG=tests/cases/eco_window_bad.toml,\
	    $(ECO_WINDOW_DIR)/bad.log,^eco-window: FAIL decisions 1 and 220 at 1569.500 and 4197.500 ns,\
	    tests/cases/eco_window_bad.toml)
