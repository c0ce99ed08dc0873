.PHONY: check-wrap check-wrap-bad check-downgraded check-downgraded-bad check-clear check-clear-bad check-sinr-edge-bad

DOWNGRADED_BENCH_FLAGS := $(subst -j 8,-j 4,$(BENCH_FLAGS))

# the testbench on a copy of the RTL in the folder $(1), built into the folder of the target;
# files.f names rtl/, so the list is rewritten to the copy
define copy_bench_build
	@mkdir -p $(@D)
	sed 's|^rtl/|$(1)/|' rtl/files.f > $(@D)/rtl.f
	verilator $(DOWNGRADED_BENCH_FLAGS) -f $(@D)/rtl.f -f models/files.f $(BENCH_SOURCES) \
	    -Mdir $(@D)/obj -o ../sfe_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
endef

# a bad copy of the RTL: rtl/ with one patch of tests/cases applied
define bad_copy
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -s -p1 -d $(@D) < $(1)
	$(call copy_bench_build,$(@D)/rtl)
endef

# wrap run of DOWNGRADED: more than 65,536 downgrades, one APB grant each, so about 5 ms of simulated
# time and minutes of simulation, far beyond the 40 seconds that sign-off allows all its runs together
WRAP_RUN = +test=wrap +seed=12 $(BENCH_ARGS)
WRAP_SECONDS ?= 900
WRAP_DIR ?= $(BENCH_DIR)/lanes4

check-wrap: $(WRAP_DIR)/sfe_tb
	@start=$$(date +%s); \
	timeout $(WRAP_SECONDS) $(WRAP_DIR)/sfe_tb $(WRAP_RUN) > $(WRAP_DIR)/wrap.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$(grep -v '^- ' $(WRAP_DIR)/wrap.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(WRAP_DIR)/wrap.log; then \
	    echo "wrap: PASS in $$seconds s, $$(grep -h '^counters' $(WRAP_DIR)/wrap.log)"; \
	else \
	    echo "wrap: FAIL in $$seconds s, $$(grep -m 1 '^ERROR' $(WRAP_DIR)/wrap.log || tail -n 1 $(WRAP_DIR)/wrap.log)"; \
	    exit 1; \
	fi

# the bad copy drops the carry into bit 8 of the counter, which only the wrap run reaches
WRAP_BAD_PATCH := tests/cases/downgraded_carry_bad.patch
WRAP_BAD_DIR := build/tb/wrap_bad

$(WRAP_BAD_DIR)/sfe_tb: $(WRAP_BAD_PATCH) $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	$(call bad_copy,$(WRAP_BAD_PATCH))

check-wrap-bad: $(WRAP_BAD_DIR)/sfe_tb
	$(call expect_failure,wrap,$(MAKE) --no-print-directory check-wrap WRAP_DIR=$(WRAP_BAD_DIR),\
	    $(WRAP_BAD_DIR)/check.log,after 256 downgrades: DOWNGRADED reads [0-9]+. expected 256,\
	    the counter without its carry into bit 8)

# one run of the testbench alone, the directed run of DOWNGRADED unless another is given
DOWNGRADED_RUN ?= +test=downgraded +seed=13
DOWNGRADED_DIR ?= $(BENCH_DIR)/lanes4

check-downgraded: $(DOWNGRADED_DIR)/sfe_tb
	@start=$$(date +%s%N); \
	timeout 300 $(DOWNGRADED_DIR)/sfe_tb $(DOWNGRADED_RUN) $(BENCH_ARGS) > $(DOWNGRADED_DIR)/run.log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ "$$(grep -v '^- ' $(DOWNGRADED_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(DOWNGRADED_DIR)/run.log; then \
	    echo "downgraded: PASS $(DOWNGRADED_RUN) in $$seconds s"; \
	else \
	    echo "downgraded: FAIL $(DOWNGRADED_RUN) in $$seconds s, $$(grep -m 1 '^ERROR' $(DOWNGRADED_DIR)/run.log || tail -n 1 $(DOWNGRADED_DIR)/run.log)"; \
	    exit 1; \
	fi

# bad copies of the RTL, one fault each, that a check of DOWNGRADED must catch; the copy that
# counts LLR fallbacks takes the llr run, which drives LLRs late and missing
DOWNGRADED_BAD := grant apb_clear apb_hold in_reset in_flight clear fallback
DOWNGRADED_BAD_DIR := build/tb/downgraded_bad

define downgraded_bad_copy
$(DOWNGRADED_BAD_DIR)/$(1)/sfe_tb: tests/cases/downgraded_$(1)_bad.patch $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	$$(call bad_copy,tests/cases/downgraded_$(1)_bad.patch)
endef

$(foreach bad,$(DOWNGRADED_BAD),$(eval $(call downgraded_bad_copy,$(bad))))

downgraded_bad = $(call expect_failure,downgraded,$(MAKE) --no-print-directory check-downgraded \
    DOWNGRADED_DIR=$(DOWNGRADED_BAD_DIR)/$(1) $(if $(4),DOWNGRADED_RUN="$(4)"),\
    $(DOWNGRADED_BAD_DIR)/$(1)/check.log,$(2),$(3))

check-downgraded-bad: $(foreach bad,$(DOWNGRADED_BAD),$(DOWNGRADED_BAD_DIR)/$(bad)/sfe_tb)
	$(call downgraded_bad,grant,after a grant at offset [0-9]+ of a (iq|llr) PRB of user [0-9]+ with [23] credit: DOWNGRADED reads,\
	    the strobe taken from the credit after a grant merged into the write-back)
	$(call downgraded_bad,apb_clear,right after an APB reset at point [0-9] of a DOWNGRADED read: DOWNGRADED reads,\
	    the counter cleared by the APB reset)
	$(call downgraded_bad,apb_hold,right after an APB reset during a downgrade: DOWNGRADED reads,\
	    the counter held while the APB side is in reset)
	$(call downgraded_bad,in_reset,in the (quiesce|reset|park|release|clear) phase. ended without pslverr,\
	    0x040 refused without pslverr while the core is in reset)
	$(call downgraded_bad,in_flight,read started before rst_core_n fell gave 0. expected [1-9],\
	    an access to 0x040 in flight at a core reset answered without pslverr)
	$(call downgraded_bad,clear,as the first read after a core reset,\
	    the counter gate opened by downgrades and the clear but not by the core reset)
	$(call downgraded_bad,fallback,DOWNGRADED reads [1-9][0-9]*. expected 0,\
	    LLR decisions sent as symbols counted as downgrades,+test=llr +seed=7)

# bad copy: version bit 2 taken from the other cell of its tie pair, as a metal-only change would,
# so ID reads 0x5FE0_0402
VERSION_BAD_PATCH := tests/cases/version_bit_bad.patch
VERSION_BAD_DIR := build/tb/version_bad

$(VERSION_BAD_DIR)/sfe_tb: $(VERSION_BAD_PATCH) $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	$(call bad_copy,$(VERSION_BAD_PATCH))

.PHONY: check-version-bad
check-version-bad: $(VERSION_BAD_DIR)/sfe_tb
	$(call expect_failure,downgraded,$(MAKE) --no-print-directory check-downgraded DOWNGRADED_DIR=$(VERSION_BAD_DIR) \
	    DOWNGRADED_RUN="+test=workload +seed=1",$(VERSION_BAD_DIR)/check.log,ID reads 5fe00402,\
	    version bit 2 moved to the other cell of its tie pair)

# clear run: the counter clear of every counter register, then the directed run of DOWNGRADED
CLEAR_RUN := +test=clear +seed=13
CLEAR_DIR ?= $(BENCH_DIR)/lanes4

check-clear: $(CLEAR_DIR)/sfe_tb
	@start=$$(date +%s%N); \
	timeout 300 $(CLEAR_DIR)/sfe_tb $(CLEAR_RUN) $(BENCH_ARGS) > $(CLEAR_DIR)/clear.log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ "$$(grep -v '^- ' $(CLEAR_DIR)/clear.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(CLEAR_DIR)/clear.log; then \
	    echo "clear: PASS $(CLEAR_RUN) $(BENCH_ARGS) in $$seconds s"; \
	else \
	    echo "clear: FAIL $(CLEAR_RUN) $(BENCH_ARGS) in $$seconds s, $$(grep -m 1 '^ERROR' $(CLEAR_DIR)/clear.log || tail -n 1 $(CLEAR_DIR)/clear.log)"; \
	    exit 1; \
	fi

# bad copies caught by the clear run: four of the clear, the version, and two that the runs of
# release 2.0 missed, the MAC output valid of mutant 93 and the APB reset of mutant 12 of sign-off's draw
CLEAR_BAD := clear_finish clear_address clear_gate clear_high version out_valid apb_sync sinr_edge
CLEAR_BAD_DIR := build/tb/clear_bad

define clear_bad_copy
$(CLEAR_BAD_DIR)/$(1)/sfe_tb: tests/cases/$(1)_bad.patch $(BENCH_SOURCES) rtl/files.f models/files.f $(BENCH_DESIGN_FILES)
	$$(call bad_copy,tests/cases/$(1)_bad.patch)
endef

$(foreach bad,$(CLEAR_BAD),$(eval $(call clear_bad_copy,$(bad))))

clear_bad = $(call expect_failure,clear,$(MAKE) --no-print-directory check-clear CLEAR_DIR=$(CLEAR_BAD_DIR)/$(1),\
    $(CLEAR_BAD_DIR)/$(1)/check.log,$(2),$(3))

check-clear-bad: $(foreach bad,$(filter-out sinr_edge,$(CLEAR_BAD)),$(CLEAR_BAD_DIR)/$(bad)/sfe_tb)
	$(call clear_bad,clear_finish,read again: FORWARDED_IQ reads 0. expected 1,\
	    the clear taken from the finish of the access instead of the write enable)
	$(call clear_bad,clear_address,FORWARDED_SYM (read|cleared) with its event counted,\
	    the clear of FORWARDED_SYM decoded from the address of FORWARDED_IQ)
	$(call clear_bad,clear_gate,DOWNGRADED cleared with its event counted 1 edges after the edge that takes the access: DOWNGRADED reads [2-9],\
	    the DOWNGRADED gate opened without the clear)
	$(call clear_bad,clear_high,NONE cleared with its event counted 0 edges after the edge that takes the access: NONE reads 1. expected 0,\
	    the clear of NONE that keeps the event of its own cycle)
	$(call clear_bad,version,ID reads 5fe00405. expected block code 5FE0. LANES 4 and version 06,\
	    the version left at 0x05)
	$(call clear_bad,out_valid,unexpected word at the MAC port,\
	    the MAC output valid inverted between its loads)
	$(call clear_bad,apb_sync,the first access after an APB reset took [0-9]+ clk_core cycles. no more than,\
	    the APB reset held off by its synchronizer)

# mutant 14 of sign-off's draw on release 2.0: the clock pin of the SINR result gate inverted
check-sinr-edge-bad: $(CLEAR_BAD_DIR)/sinr_edge/sfe_tb
	$(call clear_bad,sinr_edge,user 60 state after a scan_en pulse between the SINR and the compare of its prb: reads,\
	    the SINR result loaded on the falling edge)
