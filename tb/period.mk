.PHONY: bench-period bench-matrix check-period check-period-bad

# the testbench's checks at one clk_core period, such as make bench-period BENCH_PERIOD_NS=0.8; they
# share their folders with the runs at 1.0 ns, so one period runs at a time
PERIOD_SET := bench bench-lanes3 check-clear-bad check-sinr-edge-bad check-downgraded-bad \
    check-wrap check-wrap-bad check-lockstep check-lockstep-bad

bench-period:
	$(MAKE) --no-print-directory -k $(PERIOD_SET) BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_PCLK_PHASE_NS=$(BENCH_PCLK_PHASE_NS)

# the runs $(3) of the testbench $(1) into the folder $(2), with the plusargs $(4) after each; a run passes
# as in bench_runs, and the wrap run has the time of check-wrap
define matrix_runs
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

# the matrix of clk_core periods, LANES and pclk phases, with every run and the wrap run in each cell;
# make -j 4 bench-matrix runs four cells at a time. The second phase puts each pclk edge 80 ps before
# a clk_core rising edge at 1.0 ns and 205 ps before one at 1.25 ns, where 3.7 ns puts it 800 and
# 675 ps before, and it meets no clk_core edge at 0.8 or 0.9 ns.
MATRIX_PERIODS := 0.8 0.9 1.0 1.25
MATRIX_LANES := 4 3
MATRIX_PHASES := 3.7 5.42
MATRIX_DIR := $(BENCH_DIR)/matrix
MATRIX_RUNS := $(BENCH_RUNS) test=wrap,seed=12
MATRIX_CELLS := $(foreach period,$(MATRIX_PERIODS),$(foreach lanes,$(MATRIX_LANES),\
    $(foreach phase,$(MATRIX_PHASES),$(period)_lanes$(lanes)_$(phase))))

matrix_word = $(word $(2),$(subst _, ,$(1)))

define matrix_cell
.PHONY: matrix-$(1)
matrix-$(1): $(BENCH_DIR)/$(call matrix_word,$(1),2)/sfe_tb
	@$$(call matrix_runs,$$<,$(MATRIX_DIR)/$(1),$$(MATRIX_RUNS),\
	    +period_ns=$(call matrix_word,$(1),1) +pclk_phase_ns=$(call matrix_word,$(1),3))
endef

$(foreach cell,$(MATRIX_CELLS),$(eval $(call matrix_cell,$(cell))))

# the cells keep going when one fails, so that the table is whole
bench-matrix:
	-@$(MAKE) --no-print-directory -k $(addprefix matrix-,$(MATRIX_CELLS))
	@for cell in $(MATRIX_CELLS); do \
	    [ -f $(MATRIX_DIR)/$$cell/results.txt ] || { echo "bench-matrix: FAIL no results for $$cell"; exit 1; }; \
	done
	@{ printf "%-28s" run; for cell in $(MATRIX_CELLS); do printf " %s" $$cell; done; echo; \
	for run in $(MATRIX_RUNS); do \
	    printf "%-28s" "$$(echo $$run | sed 's/,verilator.*//')"; \
	    for cell in $(MATRIX_CELLS); do \
	        verdict=$$(grep -F " $$run " $(MATRIX_DIR)/$$cell/results.txt | cut -c1-4); \
	        printf " %*s" $${#cell} "$${verdict:-none}"; \
	    done; \
	    echo; \
	done; } > $(MATRIX_DIR)/matrix.txt
	@cat $(MATRIX_DIR)/matrix.txt
	@cd $(MATRIX_DIR) && for cell in $(MATRIX_CELLS); do sed "s/^/$$cell /" $$cell/spans.txt; done \
	    | awk '{ cell = $$1; $$1 = ""; cells[$$0] = cells[$$0] " " cell; count[$$0]++ } \
	        END { for (line in cells) print substr(line, 2) " (" count[line] " cells:" cells[line] ")" }' \
	    | sort > spans.txt
	@passed=$$(cat $(MATRIX_DIR)/*/results.txt | grep -c '^PASS'); failed=$$(cat $(MATRIX_DIR)/*/results.txt | grep -c '^FAIL'); \
	echo "bench-matrix: $$passed passed, $$failed failed in $(words $(MATRIX_CELLS)) cells, spans in $(MATRIX_DIR)/spans.txt"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(( $(words $(MATRIX_CELLS)) * $(words $(MATRIX_RUNS)) )) ]

# CI: the runs at LANES = 4 and the bad copies of the clear run at 0.8 ns, the period of the
# 1.25 GHz grade
CI_PERIOD_NS := 0.8

check-period:
	$(MAKE) --no-print-directory bench check-clear-bad check-sinr-edge-bad BENCH_PERIOD_NS=$(CI_PERIOD_NS) BENCH_PCLK_PHASE_NS=

# release 2.0's testbench placed its grant sweep by the clock ratio at 1.0 ns, so its downgraded run
# fails at 0.8 ns; it is built from release 2.0's commit with that release's RTL
PERIOD_BAD_COMMIT := 5493177
PERIOD_BAD_DIR := build/tb/period_bad

$(PERIOD_BAD_DIR)/sfe_tb:
	rm -rf $(@D)
	mkdir -p $(@D)/source
	git archive $(PERIOD_BAD_COMMIT) rtl tb models | tar -x -C $(@D)/source
	cd $(@D)/source && verilator $(subst -j 8,-j 4,$(BENCH_FLAGS)) $(BENCH_FILE_LISTS) $(BENCH_SOURCES) \
	    -Mdir ../obj -o ../sfe_tb > ../build.log 2>&1 || { tail -40 ../build.log; exit 1; }

check-period-bad: $(PERIOD_BAD_DIR)/sfe_tb
	$(call expect_failure,period,$(MAKE) --no-print-directory period-release-bench,$(PERIOD_BAD_DIR)/check.log,\
	    the grant sweep of iq wanted with 3 credit did not span,release 2.0's testbench at $(CI_PERIOD_NS) ns)

.PHONY: period-release-bench
period-release-bench:
	@$(call matrix_runs,$(PERIOD_BAD_DIR)/sfe_tb,$(PERIOD_BAD_DIR)/runs,test=downgraded$(bench_comma)seed=13,+period_ns=$(CI_PERIOD_NS)) \
	    || { echo "period: FAIL release 2.0's testbench at $(CI_PERIOD_NS) ns"; exit 1; }
	@echo "period: PASS release 2.0's testbench at $(CI_PERIOD_NS) ns"
