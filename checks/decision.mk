.PHONY: check-lockstep-matrix lockstep-cell check-lockstep-coverage-bad check-lockstep-merge-bad eq-units eq-units-bad \
    bench-periods credit-depth

# clk_core periods of the two grades and the LANES values that the proofs cover
DECISION_PERIODS := 1.0 0.8
DECISION_LANES := 4 3

# lockstep build of one LANES value in the folder $(1), from the RTL folder $(3) and the patch $(4)
# if one is given
define lockstep_lanes_build
	rm -rf $(1)
	mkdir -p $(1)/current
	cp -r $(3) models $(1)/current/
	$(if $(4),patch -s -p1 -d $(1)/current < $(4))
	$(call lockstep_build,$(1),+define+SFE_LANES=$(2))
endef

# one cell of runs: the build in LOCKSTEP_CELL_BUILD at the period LOCKSTEP_CELL_PERIOD, logs in
# LOCKSTEP_CELL_LOGS, the wrap run after the runs of design.json when LOCKSTEP_CELL_WRAP is yes
LOCKSTEP_WRAP_RUN := $(filter-out +period_ns=%,$(WRAP_RUN))
LOCKSTEP_CELL_WRAP ?= no
LOCKSTEP_MATRIX_SECONDS ?= 1800

lockstep-cell: BENCH_PERIOD_NS = $(LOCKSTEP_CELL_PERIOD)
lockstep-cell: LOCKSTEP_SECONDS = $(LOCKSTEP_MATRIX_SECONDS)
lockstep-cell: LOCKSTEP_RUNS := { $(LOCKSTEP_RUNS); $(if $(filter yes,$(LOCKSTEP_CELL_WRAP)),echo '$(LOCKSTEP_WRAP_RUN)';) }
lockstep-cell:
	$(call lockstep_runs,$(LOCKSTEP_CELL_BUILD),$(LOCKSTEP_CELL_LOGS))

# grants that the release's register file loaded at the edge into stage 5 for the PRB's own user,
# counted over the run logs in $(1); none fails the runs' coverage
own_edge_grants = cat $(1)/*.log | grep "^LOCKSTEP grant loaded at the edge into stage 5" | grep -c "the PRB's own user$$"
edge_grant_coverage = grants=$$($(call own_edge_grants,$(1))); \
    echo "grants loaded at the edge into stage 5 for the PRB's own user: $$grants"; \
    [ "$$grants" -gt 0 ] || { echo "lockstep-coverage: FAIL no run in $(1) loaded a grant for the PRB's own user at the edge into stage 5"; false; }

# the working tree against release 2.1 at each period and LANES value, four cells side by side in
# the folder $(1), with the wrap run when $(2) is yes. A cell fails on any run that fails and when
# none of its runs loads a grant for the PRB's own user at the edge into stage 5.
LOCKSTEP_CELLS := $(foreach lanes,$(DECISION_LANES),$(foreach period,$(DECISION_PERIODS),$(lanes)_$(period)))

define lockstep_matrix
	rm -rf $(1)
	$(call lockstep_lanes_build,$(1)/lanes4,4,rtl)
	$(call lockstep_lanes_build,$(1)/lanes3,3,rtl)
	@echo "lockstep: builds done after $$(( $$(date +%s) - $(LOCKSTEP_START) )) s"
	@for cell in $(LOCKSTEP_CELLS); do \
	    lanes=$${cell%_*}; period=$${cell#*_}; \
	    $(call in_background,$(1)/cell_$$cell,$(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_WRAP=$(2) \
	        LOCKSTEP_CELL_BUILD=$(1)/lanes$$lanes LOCKSTEP_CELL_PERIOD=$$period LOCKSTEP_CELL_LOGS=$(1)/cell_$$cell/log) \
	done; \
	wait
	@status=0; \
	for cell in $(LOCKSTEP_CELLS); do \
	    lanes=$${cell%_*}; period=$${cell#*_}; \
	    echo "== LANES $$lanes, clk_core $$period ns"; \
	    grep -E "^(PASS|FAIL) |LOCKSTEP MISMATCH|^lockstep:" $(1)/cell_$$cell.log; \
	    $(call passed,$(1)/cell_$$cell) || status=1; \
	    ( $(call edge_grant_coverage,$(1)/cell_$$cell/log) ) || status=1; \
	done; \
	seconds=$$(( $$(date +%s) - $(LOCKSTEP_START) )); \
	if [ $$status = 0 ]; then echo "$@: PASS $(words $(LOCKSTEP_CELLS)) cells in $$seconds s"; \
	else echo "$@: FAIL in $$seconds s"; fi; \
	exit $$status
endef

check-lockstep check-lockstep-matrix: LOCKSTEP_START := $(shell date +%s)

check-lockstep-matrix:
	$(call lockstep_matrix,$(LOCKSTEP_DIR)/matrix,yes)

# the coverage fails on the log of the workload run alone, which loads no grant at that edge
LOCKSTEP_COVERAGE_LOG := $(LOCKSTEP_DIR)/good/cell_4_1.0/log/test_workload_seed_1.log

check-lockstep-coverage-bad:
	test -f $(LOCKSTEP_COVERAGE_LOG) || $(MAKE) --no-print-directory check-lockstep
	rm -rf $(LOCKSTEP_DIR)/coverage_bad
	mkdir -p $(LOCKSTEP_DIR)/coverage_bad/log
	cp $(LOCKSTEP_COVERAGE_LOG) $(LOCKSTEP_DIR)/coverage_bad/log/
	$(call expect_failure,lockstep-coverage,( $(call edge_grant_coverage,$(LOCKSTEP_DIR)/coverage_bad/log) ),\
	    $(LOCKSTEP_DIR)/coverage_bad/check.log,no run in .* loaded a grant for the PRB.s own user,\
	    the log of the workload run alone)

# the bad copy takes the stage 4 match from the grant register's outputs instead of their next
# state, so a grant loaded at the edge into stage 5 misses its merge; it must fail the lockstep at
# both periods, and only after such a grant
LOCKSTEP_MERGE_BAD_PATCH := tests/cases/decision_merge_bad.patch
LOCKSTEP_MERGE_BAD_DIR := $(LOCKSTEP_DIR)/merge_bad

check-lockstep-merge-bad:
	rm -rf $(LOCKSTEP_MERGE_BAD_DIR)
	$(call lockstep_lanes_build,$(LOCKSTEP_MERGE_BAD_DIR)/lanes4,4,rtl,$(LOCKSTEP_MERGE_BAD_PATCH))
	@for period in $(DECISION_PERIODS); do \
	    $(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_BUILD=$(LOCKSTEP_MERGE_BAD_DIR)/lanes4 \
	        LOCKSTEP_CELL_PERIOD=$$period LOCKSTEP_CELL_LOGS=$(LOCKSTEP_MERGE_BAD_DIR)/period_$$period \
	        > $(LOCKSTEP_MERGE_BAD_DIR)/period_$$period.log 2>&1; \
	    grep -E "^(PASS|FAIL) |^lockstep:" $(LOCKSTEP_MERGE_BAD_DIR)/period_$$period.log | sed "s/^/$$period ns: /"; \
	done
	python3 checks/lockstep_reason.py $(addprefix $(LOCKSTEP_MERGE_BAD_DIR)/period_,$(DECISION_PERIODS))

# every unit but the decision unit against release 2.1, by the equivalence check on the whole top
# with sfe_decision a black box on both sides. The working tree gives that box two more inputs
# (grant_write and grant_write_user, nets of the register file), which release 2.1's box lacks, so
# they leave the copy of the netlist and of the synthesis stages; every pin of release 2.1's box is
# compared, and so is every output but scan_out.
EQ_UNITS_BOX := sfe_decision
EQ_UNITS_DIR = $(realpath build)/eq_units
EQ_UNITS_BAD_DIR = $(realpath build)/eq_units_bad

define eq_units_netlist
	sed -E -e 's/, scan_out\);$$/);/' -e '/^  output \[15:0\] scan_out;$$/d' -e 's/\.Y\(scan_out\[[0-9]+\]\)/.Y()/' \
	    -e '/^    \.grant_write(_user)?\(/d' $(1) > $(2)
	test $$(diff $(1) $(2) | grep -c '^<') -eq 20
	test $$(grep -c "grant_write" $(2)) -eq 0
endef

define eq_units_stages
	cp -r $(1) $(2)
	for stage in $(2)/*.v; do \
	    sed -E -i -e 's/,\.grant_write\([^)]*\),\.grant_write_user\([^)]*\)//' -e 's/ grant_write, grant_write_user,//' \
	        -e '/^  input (\[5:0\] )?grant_write(_user)?;$$/d' $$stage; \
	done
endef

# the folder $(1) takes the proof of the RTL in the folder $(2)
define eq_units
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/synth
	$(call release_sources,$(1)/release)
	$(call RELEASE_REFERENCE,$(1)/in/reference.v,$(1)/release/rtl/*.v,$(EQ_UNITS_BOX)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	SYNTH_DIR=$(1)/synth SYNTH_THREADS=4 SYNTH_BLACKBOX=$(EQ_UNITS_BOX) SYNTH_FILES="$$(ls $(2)/*.v | sort)" \
	    $(call SYNTH,$(1)/synth/synth) || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(call eq_units_netlist,$(1)/synth/$(DESIGN_NAME).v,$(1)/in/placed.v)
	$(call eq_units_stages,$(1)/synth/stages,$(1)/in/stages)
	$(call EQUIV_SETUP,$(1),$(SS_LIBS) $(MACRO_LIBS))
endef

eq-units: EQUIV_THREADS = 4
eq-units:
	$(call eq_units,$(EQ_UNITS_DIR),$(realpath rtl))
	$(call EQUIV,$(EQ_UNITS_DIR)) || { tail -20 $(EQ_UNITS_DIR)/equivalence.log; echo "eq-units: FAIL"; exit 1; }
	@$(call EQUIV_VERDICT,$(EQ_UNITS_DIR))
	@echo "eq-units: PASS every unit but the decision unit is equivalent to release 2.1"

# the bad copy wires the decision unit's grant_user to the written user instead of the grant
# register; it must come out not equivalent, with the difference at that pin of the box
EQ_UNITS_BAD_PATCH := tests/cases/grant_wiring_bad.patch

eq-units-bad: EQUIV_THREADS = 4
eq-units-bad:
	rm -rf $(EQ_UNITS_BAD_DIR).source
	mkdir -p $(EQ_UNITS_BAD_DIR).source
	cp -r rtl $(EQ_UNITS_BAD_DIR).source/
	patch -s -p1 -d $(EQ_UNITS_BAD_DIR).source < $(EQ_UNITS_BAD_PATCH)
	$(call eq_units,$(EQ_UNITS_BAD_DIR),$(EQ_UNITS_BAD_DIR).source/rtl)
	@status=0; ( $(call EQUIV,$(EQ_UNITS_BAD_DIR)) ) || status=$$?; \
	$(call EQUIV_VERDICT,$(EQ_UNITS_BAD_DIR)); \
	if [ $$status -ne 1 ]; then echo "eq-units-bad: FAIL exit $$status on the bad copy, not 1"; exit 1; fi; \
	$(call EQUIV_DIFFERENCE,$(EQ_UNITS_BAD_DIR)) | grep "u_decision.grant_user" \
	    || { echo "eq-units-bad: FAIL the difference is not at the decision unit's grant_user"; exit 1; }
	@echo "eq-units-bad: PASS the bad copy is not equivalent at the decision unit's grant_user"

# the locked testbench on the working tree: every run of design.json at each period and LANES value
BENCH_PERIODS_DIR := $(BENCH_DIR)/periods

bench-periods: BENCH_FLAGS := $(subst -j 8,-j 4,$(BENCH_FLAGS))
bench-periods: $(BENCH_DIR)/lanes4/sfe_tb $(BENCH_DIR)/lanes3/sfe_tb
	@status=0; \
	for lanes in $(DECISION_LANES); do \
	    for period in $(DECISION_PERIODS); do \
	        logs=$(BENCH_PERIODS_DIR)/lanes$${lanes}_$$period; mkdir -p $$logs; passed=0; failed=0; \
	        $(LOCKSTEP_RUNS) > $$logs/runs.txt; \
	        while read -r args; do \
	            log=$$logs/$$(echo $$args | sed 's/ +verilator.*//; s/^+//; s/ +/_/g; s/=/_/g').log; \
	            timeout 300 $(BENCH_DIR)/lanes$$lanes/sfe_tb $$args +period_ns=$$period > $$log 2>&1; \
	            if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	                passed=$$((passed + 1)); \
	            else \
	                failed=$$((failed + 1)); echo "FAIL  LANES $$lanes, $$period ns: $$args ($$log)"; \
	            fi; \
	        done < $$logs/runs.txt; \
	        echo "LANES $$lanes, clk_core $$period ns: $$passed passed, $$failed failed"; \
	        [ $$failed -eq 0 ] && [ $$passed -gt 0 ] || status=1; \
	    done; \
	done; \
	exit $$status

# depth of the credit update: release 2.1 and the working tree synthesized at 0.8 ns, each timed on
# its netlist with the 1.25 GHz constraints and no wires
CREDIT_DEPTH_DIR := build/credit_depth
CREDIT_DEPTH_SDC := constraints/func_1250.sdc

define credit_depth
	rm -rf $(CREDIT_DEPTH_DIR)/$(1)
	mkdir -p $(CREDIT_DEPTH_DIR)/$(1)
	SYNTH_DIR=$(CREDIT_DEPTH_DIR)/$(1) SYNTH_THREADS=4 SYNTH_SDC=$(CREDIT_DEPTH_SDC) SYNTH_FILES="$$(ls $(2)/*.v | sort)" \
	    $(call SYNTH,$(CREDIT_DEPTH_DIR)/$(1)/synth) || { tail -20 $(CREDIT_DEPTH_DIR)/$(1)/synth.log; exit 1; }
	DEPTH_NETLIST=$(CREDIT_DEPTH_DIR)/$(1)/$(DESIGN_NAME).v DEPTH_SDC=$(CREDIT_DEPTH_SDC) DEPTH_TITLE='$(3)' \
	    DEPTH_OUT=$(CREDIT_DEPTH_DIR)/$(1)/credit_depth.txt \
	    timeout 600 sta -no_init -no_splash -threads 4 -exit checks/credit_depth.tcl > $(CREDIT_DEPTH_DIR)/$(1)/sta.log 2>&1 \
	    || { grep "credit-depth: FAIL" $(CREDIT_DEPTH_DIR)/$(1)/sta.log; tail -5 $(CREDIT_DEPTH_DIR)/$(1)/sta.log; exit 1; }
	grep -q "credit-depth: written" $(CREDIT_DEPTH_DIR)/$(1)/sta.log \
	    || { grep "credit-depth: FAIL\|Error" $(CREDIT_DEPTH_DIR)/$(1)/sta.log; exit 1; }
endef

credit-depth:
	$(call release_sources,$(CREDIT_DEPTH_DIR)/release_source)
	$(call credit_depth,release,$(CREDIT_DEPTH_DIR)/release_source/rtl,release 2.1)
	$(call credit_depth,current,rtl,working tree)
	@$(call SYNTH_SUMMARY,$(CREDIT_DEPTH_DIR)/release/synth.log) | sed 's/^/release 2.1: /'
	@$(call SYNTH_SUMMARY,$(CREDIT_DEPTH_DIR)/current/synth.log) | sed 's/^/working tree: /'
	@sed '/^Startpoint/,$$d' $(CREDIT_DEPTH_DIR)/release/credit_depth.txt
	@sed '/^Startpoint/,$$d' $(CREDIT_DEPTH_DIR)/current/credit_depth.txt
