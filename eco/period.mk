.PHONY: eco-bench-period eco-bench-matrix check-eco-period check-eco-period-bad

# the patched set at one clk_core period, such as make eco-bench-period ECO_PERIOD_NS=0.8; its parts
# share their folders with the runs at 1.0 ns, so one period runs at a time
ECO_PERIOD_SET := bench-eco bench-eco-lanes3 check-eco-clear-bad check-eco-sinr-edge-bad check-eco-downgraded-bad \
    check-eco-wrap check-eco-wrap-bad check-eco-lockstep check-eco-lockstep-bad

eco-bench-period:
	$(MAKE) --no-print-directory -k $(ECO_PERIOD_SET) ECO_PERIOD_NS=$(ECO_PERIOD_NS) ECO_PCLK_PHASE_NS=$(ECO_PCLK_PHASE_NS)

# the runs $(3) of the testbench $(1) into the folder $(2), with the plusargs $(4) after each; a run passes
# as in bench_runs, and the wrap run has the time of check-wrap
define eco_matrix_runs
	mkdir -p $(2)/log; rm -f $(2)/results.txt; \
	for run in $(3); do \
	    args="+$$(echo $$run | sed 's/,/ +/g') $(4)"; \
	    log=$(2)/log/$$(echo $$run | sed 's/,verilator.*//; s/[=,]/_/g').log; \
	    case $$run in test=wrap*) seconds=$(WRAP_SECONDS);; *) seconds=300;; esac; \
	    start=$$(date +%s%N); \
	    timeout $$seconds $(1) $$args > $$log 2>&1; \
	    took=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL\|%Error" $$log; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; \
	    fi; \
	    printf "%s  %-45s %7.1f s  %s\n" $$verdict "$$run" $$took "$$(grep -m 1 '^ERROR' $$log)" >> $(2)/results.txt; \
	done; \
	grep -h '^SPAN' $(2)/log/*.log | sed 's/, [0-9]* grants in traffic and [0-9]* placed//' | sort -u > $(2)/spans.txt; \
	sed 's|^|$(notdir $(2)) |' $(2)/results.txt; \
	! grep -q '^FAIL' $(2)/results.txt
endef

# the matrix of clk_core periods, LANES and pclk phases, with every patched run, the downgraded run and
# the wrap run in each cell; make -j 4 eco-bench-matrix runs four cells at a time. The second phase puts
# each pclk edge 80 ps before a clk_core rising edge at 1.0 ns and 205 ps before one at 1.25 ns, where
# 3.7 ns puts it 800 and 675 ps before, and it meets no clk_core edge at 0.8 or 0.9 ns.
ECO_MATRIX_PERIODS := 0.8 0.9 1.0 1.25
ECO_MATRIX_LANES := 4 3
ECO_MATRIX_PHASES := 3.7 5.42
ECO_MATRIX_DIR := $(ECO_BENCH_DIR)/matrix
ECO_MATRIX_RUNS := $(ECO_BENCH_RUNS) test=downgraded,seed=13 test=wrap,seed=12
ECO_MATRIX_CELLS := $(foreach period,$(ECO_MATRIX_PERIODS),$(foreach lanes,$(ECO_MATRIX_LANES),\
    $(foreach phase,$(ECO_MATRIX_PHASES),$(period)_lanes$(lanes)_$(phase))))

matrix_word = $(word $(2),$(subst _, ,$(1)))

define eco_matrix_cell
.PHONY: eco-matrix-$(1)
eco-matrix-$(1): $(ECO_BENCH_DIR)/$(call matrix_word,$(1),2)/sfe_tb
	@$$(call eco_matrix_runs,$$<,$(ECO_MATRIX_DIR)/$(1),$$(ECO_MATRIX_RUNS),\
	    +period_ns=$(call matrix_word,$(1),1) +pclk_phase_ns=$(call matrix_word,$(1),3))
endef

$(foreach cell,$(ECO_MATRIX_CELLS),$(eval $(call eco_matrix_cell,$(cell))))

# the cells keep going when one fails, so that the table is whole
eco-bench-matrix:
	-@$(MAKE) --no-print-directory -k $(addprefix eco-matrix-,$(ECO_MATRIX_CELLS))
	@for cell in $(ECO_MATRIX_CELLS); do \
	    [ -f $(ECO_MATRIX_DIR)/$$cell/results.txt ] || { echo "eco-bench-matrix: FAIL no results for $$cell"; exit 1; }; \
	done
	@{ printf "%-28s" run; for cell in $(ECO_MATRIX_CELLS); do printf " %s" $$cell; done; echo; \
	for run in $(ECO_MATRIX_RUNS); do \
	    printf "%-28s" "$$(echo $$run | sed 's/,verilator.*//')"; \
	    for cell in $(ECO_MATRIX_CELLS); do \
	        verdict=$$(grep -F " $$run " $(ECO_MATRIX_DIR)/$$cell/results.txt | cut -c1-4); \
	        printf " %*s" $${#cell} "$${verdict:-none}"; \
	    done; \
	    echo; \
	done; } > $(ECO_MATRIX_DIR)/matrix.txt
	@cat $(ECO_MATRIX_DIR)/matrix.txt
	@cd $(ECO_MATRIX_DIR) && for cell in $(ECO_MATRIX_CELLS); do sed "s/^/$$cell /" $$cell/spans.txt; done \
	    | awk '{ cell = $$1; $$1 = ""; cells[$$0] = cells[$$0] " " cell; count[$$0]++ } \
	        END { for (line in cells) print substr(line, 2) " (" count[line] " cells:" cells[line] ")" }' \
	    | sort > spans.txt
	@passed=$$(cat $(ECO_MATRIX_DIR)/*/results.txt | grep -c '^PASS'); failed=$$(cat $(ECO_MATRIX_DIR)/*/results.txt | grep -c '^FAIL'); \
	echo "eco-bench-matrix: $$passed passed, $$failed failed in $(words $(ECO_MATRIX_CELLS)) cells, spans in $(ECO_MATRIX_DIR)/spans.txt"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(( $(words $(ECO_MATRIX_CELLS)) * $(words $(ECO_MATRIX_RUNS)) )) ]

# CI: the patched runs at LANES = 4 and the bad copies of the clear run at 0.8 ns, the period of the
# 1.25 GHz grade
ECO_CI_PERIOD_NS := 0.8

check-eco-period:
	$(MAKE) --no-print-directory bench-eco check-eco-clear-bad check-eco-sinr-edge-bad ECO_PERIOD_NS=$(ECO_CI_PERIOD_NS) ECO_PCLK_PHASE_NS=

# release 2.0's testbench places its grant sweep by the clock ratio at 1.0 ns, so its downgraded run
# fails at 0.8 ns
ECO_PERIOD_BAD_DIR := $(ECO_DIR)/period_bad

check-eco-period-bad: $(BENCH_DIR)/lanes4/sfe_tb
	@mkdir -p $(ECO_PERIOD_BAD_DIR)
	$(call expect_failure,eco-period,$(MAKE) --no-print-directory eco-period-release-bench,$(ECO_PERIOD_BAD_DIR)/check.log,\
	    the grant sweep of iq wanted with 3 credit did not span,release 2.0's testbench at $(ECO_CI_PERIOD_NS) ns)

.PHONY: eco-period-release-bench
eco-period-release-bench:
	@$(call eco_matrix_runs,$(BENCH_DIR)/lanes4/sfe_tb,$(ECO_PERIOD_BAD_DIR),test=downgraded$(eco_comma)seed=13,+period_ns=$(ECO_CI_PERIOD_NS)) \
	    || { echo "eco-period: FAIL release 2.0's testbench at $(ECO_CI_PERIOD_NS) ns"; exit 1; }
	@echo "eco-period: PASS release 2.0's testbench at $(ECO_CI_PERIOD_NS) ns"
