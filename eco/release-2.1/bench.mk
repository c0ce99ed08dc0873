.PHONY: bench-eco bench-eco-lanes3 check-eco-clear check-eco-clear-bad check-eco-sinr-edge-bad \
    check-eco-downgraded-bad check-eco-wrap check-eco-wrap-bad check-eco-lockstep check-eco-lockstep-bad eco-lockstep-runs

ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_BENCH_SOURCES := $(ECO_SRC)/tb/sfe_model.sv $(ECO_SRC)/tb/sfe_tb.sv
ECO_BENCH_FLAGS := $(subst -j 8,-j 4,$(BENCH_FLAGS))

# the clear run holds the downgraded run and takes its place
ECO_BENCH_RUNS := $(subst test=downgraded,test=clear,$(BENCH_RUNS))
ECO_BENCH_LANES3_RUNS := $(subst test=downgraded,test=clear,$(BENCH_LANES3_RUNS))

# the patched testbench on the RTL in the folder $(1), built into the folder of the target
define eco_bench_build
	@mkdir -p $(@D)
	sed 's|^rtl/|$(1)/|' rtl/files.f > $(@D)/rtl.f
	verilator $(ECO_BENCH_FLAGS) $(2) -f $(@D)/rtl.f -f models/files.f $(ECO_BENCH_SOURCES) \
	    -Mdir $(@D)/obj -o ../sfe_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }
endef

$(ECO_BENCH_DIR)/lanes4/sfe_tb: $(ECO_SRC)/applied models/files.f
	$(call eco_bench_build,$(ECO_SRC)/rtl)

$(ECO_BENCH_DIR)/lanes3/sfe_tb: $(ECO_SRC)/applied models/files.f
	$(call eco_bench_build,$(ECO_SRC)/rtl,+define+SFE_LANES=3)

bench-eco: BENCH_DIR := $(ECO_BENCH_DIR)
bench-eco: $(ECO_BENCH_DIR)/lanes4/sfe_tb
	$(call bench_runs,lanes4,$(ECO_BENCH_RUNS))

bench-eco-lanes3: BENCH_DIR := $(ECO_BENCH_DIR)
bench-eco-lanes3: $(ECO_BENCH_DIR)/lanes3/sfe_tb
	$(call bench_runs,lanes3,$(ECO_BENCH_LANES3_RUNS))

# a bad copy: the patched RTL with one patch of tests/cases applied
define eco_bad_copy
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r $(ECO_SRC)/rtl $(@D)/
	patch -s -p1 -d $(@D) < $(1)
	$(call eco_bench_build,$(@D)/rtl)
endef

# the clear run alone, on the patched RTL unless another copy is given
CLEAR_RUN := +test=clear +seed=13
CLEAR_DIR ?= $(ECO_BENCH_DIR)/lanes4

check-eco-clear: $(CLEAR_DIR)/sfe_tb
	@start=$$(date +%s%N); \
	timeout 300 $(CLEAR_DIR)/sfe_tb $(CLEAR_RUN) $(BENCH_PERIOD:%=+%) > $(CLEAR_DIR)/clear.log 2>&1; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ "$$(grep -v '^- ' $(CLEAR_DIR)/clear.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q "^BENCH FAIL\|%Error" $(CLEAR_DIR)/clear.log; then \
	    echo "clear: PASS $(CLEAR_RUN) in $$seconds s"; \
	else \
	    echo "clear: FAIL $(CLEAR_RUN) in $$seconds s, $$(grep -m 1 '^ERROR' $(CLEAR_DIR)/clear.log || tail -n 1 $(CLEAR_DIR)/clear.log)"; \
	    exit 1; \
	fi

# bad copies, each caught by the clear run: five of the clear and the version, and two that the runs of
# release 2.0 miss, the MAC output valid of mutant 93 and the APB reset of mutant 12 of sign-off's draw
ECO_CLEAR_BAD := finish address gate high
ECO_BAD_DIR := $(ECO_DIR)/bad

define eco_bad_rule
$(ECO_BAD_DIR)/$(1)/sfe_tb: tests/cases/$(2) $(ECO_SRC)/applied models/files.f
	$$(call eco_bad_copy,tests/cases/$(2))
endef

$(foreach bad,$(ECO_CLEAR_BAD),$(eval $(call eco_bad_rule,clear_$(bad),eco_clear_$(bad)_bad.patch)))
$(eval $(call eco_bad_rule,version,eco_version_bad.patch))
$(eval $(call eco_bad_rule,out_valid,eco_out_valid_bad.patch))
$(eval $(call eco_bad_rule,apb_sync,eco_apb_sync_bad.patch))
$(eval $(call eco_bad_rule,sinr_edge,eco_sinr_edge_bad.patch))

eco_clear_bad = $(call expect_failure,clear,$(MAKE) --no-print-directory check-eco-clear CLEAR_DIR=$(ECO_BAD_DIR)/$(1),\
    $(ECO_BAD_DIR)/$(1)/check.log,$(2),$(3))

check-eco-clear-bad: $(foreach bad,$(ECO_CLEAR_BAD),$(ECO_BAD_DIR)/clear_$(bad)/sfe_tb) $(ECO_BAD_DIR)/version/sfe_tb \
    $(ECO_BAD_DIR)/out_valid/sfe_tb $(ECO_BAD_DIR)/apb_sync/sfe_tb
	$(call eco_clear_bad,clear_finish,read again: FORWARDED_IQ reads 0. expected 1,\
	    the clear taken from the finish of the access instead of the write enable)
	$(call eco_clear_bad,clear_address,FORWARDED_SYM (read|cleared) with its event counted,\
	    the clear of FORWARDED_SYM decoded from the address of FORWARDED_IQ)
	$(call eco_clear_bad,clear_gate,DOWNGRADED cleared with its event counted 1 edges after the edge that takes the access: DOWNGRADED reads [2-9],\
	    the DOWNGRADED gate opened without the clear)
	$(call eco_clear_bad,clear_high,NONE cleared with its event counted 0 edges after the edge that takes the access: NONE reads 1. expected 0,\
	    the clear of NONE that keeps the event of its own cycle)
	$(call eco_clear_bad,version,ID reads 5fe00405. expected block code 5FE0. LANES 4 and version 06,\
	    the version left at 0x05)
	$(call eco_clear_bad,out_valid,mac_tvalid high or unknown at [1-9][0-9]* of 16 scan_clk edges,\
	    the MAC output valid inverted between its loads)
	$(call eco_clear_bad,apb_sync,the first access after an APB reset took [0-9]+ clk_core cycles. no more than,\
	    the APB reset held off by its synchronizer)

# mutant 14 of sign-off's draw: the clock pin of the SINR result gate inverted
check-eco-sinr-edge-bad: $(ECO_BAD_DIR)/sinr_edge/sfe_tb
	$(call eco_clear_bad,sinr_edge,user 60 state after a scan_en pulse between the SINR and the compare of its prb: reads,\
	    the SINR result loaded on the falling edge)

# the bad copies of DOWNGRADED on the patched RTL; those whose patch no longer applies have their own
eco_downgraded_patch = $(firstword $(wildcard tests/cases/eco_downgraded_$(1)_bad.patch) tests/cases/downgraded_$(1)_bad.patch)

$(foreach bad,$(DOWNGRADED_BAD),$(eval $(call eco_bad_rule,downgraded/$(bad),$(notdir $(call eco_downgraded_patch,$(bad))))))

check-eco-downgraded-bad: DOWNGRADED_BAD_DIR := $(ECO_BAD_DIR)/downgraded
check-eco-downgraded-bad: $(foreach bad,$(DOWNGRADED_BAD),$(ECO_BAD_DIR)/downgraded/$(bad)/sfe_tb)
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

# the wrap run of DOWNGRADED on the patched copy, and on it with the carry into bit 8 dropped
check-eco-wrap: $(ECO_BENCH_DIR)/lanes4/sfe_tb
	@$(MAKE) --no-print-directory check-wrap WRAP_DIR=$(ECO_BENCH_DIR)/lanes4

$(eval $(call eco_bad_rule,wrap,$(notdir $(WRAP_BAD_PATCH))))

check-eco-wrap-bad: $(ECO_BAD_DIR)/wrap/sfe_tb
	$(call expect_failure,wrap,$(MAKE) --no-print-directory check-wrap WRAP_DIR=$(ECO_BAD_DIR)/wrap,\
	    $(ECO_BAD_DIR)/wrap/check.log,after 256 downgrades: DOWNGRADED reads [0-9]+. expected 256,\
	    the counter without its carry into bit 8)

# lockstep of the patched RTL with release 2.0's, by the mechanism of release 1.2 against 2.0, over
# the runs of eco/design.json that write no counter; the wrapper takes the new version in ID
ECO_LOCKSTEP_DIR := $(ECO_DIR)/lockstep
ECO_LOCKSTEP_WRAPPER := $(ECO_LOCKSTEP_DIR)/sfe_lockstep.sv
ECO_COUNTER_RUNS := +test=modes +test=clear
ECO_LOCKSTEP_RUNS = python3 -c 'import json, sys; print("\n".join(a for a in json.load(open("eco/design.json"))["bench"]["plusargs"] \
    if a.split()[0] not in sys.argv[1:]))' $(ECO_COUNTER_RUNS)

$(ECO_LOCKSTEP_WRAPPER): checks/tb/sfe_lockstep.sv eco/lockstep.diff
	@mkdir -p $(@D)
	cp checks/tb/sfe_lockstep.sv $@
	patch -s $@ < eco/lockstep.diff

# the folder $(1) with the patched RTL, or a bad copy of it, as the design under test
define eco_lockstep_build
	rm -rf $(1)
	mkdir -p $(1)/current
	cp -r $(ECO_SRC)/rtl models $(1)/current/
	$(if $(2),patch -s -p1 -d $(1)/current < $(2))
	$(call lockstep_build,$(1))
endef

check-eco-lockstep check-eco-lockstep-bad: release_sources = rm -rf $(1) && mkdir -p $(1) && cp -r rtl models $(1)/
check-eco-lockstep check-eco-lockstep-bad: LOCKSTEP_WRAPPER := $(ECO_LOCKSTEP_WRAPPER)
check-eco-lockstep check-eco-lockstep-bad: BENCH_SOURCES := $(ECO_BENCH_SOURCES)

check-eco-lockstep: $(ECO_SRC)/applied $(ECO_LOCKSTEP_WRAPPER)
	$(call eco_lockstep_build,$(ECO_LOCKSTEP_DIR)/good)
	@$(MAKE) --no-print-directory eco-lockstep-runs ECO_LOCKSTEP_RUN_DIR=$(ECO_LOCKSTEP_DIR)/good

# the read word gate of release 1.2's bad case, opened in every cycle of the wait for the core's answer
check-eco-lockstep-bad: $(ECO_SRC)/applied $(ECO_LOCKSTEP_WRAPPER)
	$(call eco_lockstep_build,$(ECO_LOCKSTEP_DIR)/bad,$(GATING_BAD_PATCH))
	$(call expect_failure,eco-lockstep,$(MAKE) --no-print-directory eco-lockstep-runs ECO_LOCKSTEP_RUN_DIR=$(ECO_LOCKSTEP_DIR)/bad,\
	    $(ECO_LOCKSTEP_DIR)/bad/check.log,LOCKSTEP MISMATCH apb_prdata,\
	    the read word gate opened in every cycle of the wait for the core's answer)

eco-lockstep-runs: LOCKSTEP_RUNS = $(ECO_LOCKSTEP_RUNS)
eco-lockstep-runs:
	$(call lockstep_runs,$(ECO_LOCKSTEP_RUN_DIR)) \
	    && echo "eco-lockstep: PASS every run that writes no counter in lockstep with release 2.0" \
	    || { echo "eco-lockstep: FAIL $$(grep -h -m 1 'LOCKSTEP MISMATCH' $(ECO_LOCKSTEP_RUN_DIR)/log/*.log | head -n 1)"; exit 1; }
