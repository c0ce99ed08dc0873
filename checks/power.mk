.PHONY: power-window power-window-bad power-window-config power-window-config-bad power-window-1250 power-breakdown power-breakdown-bad enable-shares enable-shares-bad

POWER_CHECK_DIR := build/checks/power
POWER_DECISIONS ?= 220
POWER_WORKLOAD := +test=workload +seed=1 +period_ns=1.0
POWER_SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 --top-module power_window_tb
POWER_PROBE := checks/tb/measure_window.sv checks/tb/power_window_tb.sv

# the window of the sign-off configuration
POWER_CONFIG_NS = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(SIGNOFF_CONFIG))
POWER_WINDOW_ARGS = +window_from_ns=$(call POWER_CONFIG_NS,from_ns) +window_to_ns=$(call POWER_CONFIG_NS,to_ns)

# a derivative gives its own file lists
POWER_RTL_LIST ?= rtl/files.f
POWER_MODEL_LIST ?= models/files.f
POWER_DESIGN_FILES := $(filter-out -%,$(shell cat $(POWER_RTL_LIST) $(POWER_MODEL_LIST) 2>/dev/null))

# decisions of the workload run, on the bench as it stands
$(POWER_CHECK_DIR)/window/power_window_tb: $(BENCH_SOURCES) $(POWER_PROBE) $(POWER_RTL_LIST) $(POWER_MODEL_LIST) $(POWER_DESIGN_FILES)
	@mkdir -p $(@D)
	verilator $(POWER_SIM_FLAGS) -f $(POWER_RTL_LIST) -f $(POWER_MODEL_LIST) $(BENCH_SOURCES) $(POWER_PROBE) -Mdir $(@D)/obj -o ../power_window_tb \
	    > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

power-window: $(POWER_CHECK_DIR)/window/power_window_tb
	-timeout 300 $< $(POWER_WORKLOAD) > $(POWER_CHECK_DIR)/window/run.log 2>&1
	@grep -E "^decision (1|$(POWER_DECISIONS)) " $(POWER_CHECK_DIR)/window/run.log || true
	tclsh checks/power_window.tcl -log $(POWER_CHECK_DIR)/window/run.log -decisions $(POWER_DECISIONS)

# the workload makes 220 decisions, so an expectation of 219 must fail
power-window-bad:
	@mkdir -p $(POWER_CHECK_DIR)/window_bad
	$(call expect_failure,power-window,$(MAKE) --no-print-directory power-window POWER_DECISIONS=219,\
	    $(POWER_CHECK_DIR)/window_bad/check.log,^power-window: FAIL 220 decisions in .* expected 219,\
	    an expected count of 219 decisions)

# the workload keeps decisions 1 and 220 at the edges of the power window of a sign-off configuration
WINDOW_CONFIG ?= $(SIGNOFF_CONFIG)
window_ns = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(WINDOW_CONFIG))

power-window-config: $(POWER_CHECK_DIR)/window/power_window_tb
	-timeout 300 $< $(POWER_WORKLOAD) > $(POWER_CHECK_DIR)/window/config.log 2>&1
	tclsh checks/power_window.tcl -log $(POWER_CHECK_DIR)/window/config.log -decisions $(POWER_DECISIONS)
	@first=$$(sed -n 's/^decision 1 at \([0-9.]*\) ns$$/\1/p' $(POWER_CHECK_DIR)/window/config.log); \
	last=$$(sed -n 's/^decision $(POWER_DECISIONS) at \([0-9.]*\) ns$$/\1/p' $(POWER_CHECK_DIR)/window/config.log); \
	from="$(call window_ns,from_ns)"; to="$(call window_ns,to_ns)"; \
	if [ -n "$$from" ] && [ -n "$$to" ] && awk "BEGIN { exit !($$first == $$from && $$last == $$to) }"; then \
	    echo "power-window-config: PASS decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, as in $(WINDOW_CONFIG)"; \
	else \
	    echo "power-window-config: FAIL decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, window of $(WINDOW_CONFIG) '$$from' to '$$to' ns"; \
	    exit 1; \
	fi

# a window that starts one clk_core cycle late must fail
power-window-config-bad: $(POWER_CHECK_DIR)/window/power_window_tb
	@mkdir -p $(POWER_CHECK_DIR)/window_bad
	$(call expect_failure,power-window-config,$(MAKE) --no-print-directory power-window-config WINDOW_CONFIG=tests/cases/power_window_bad.toml,\
	    $(POWER_CHECK_DIR)/window_bad/config.log,^power-window-config: FAIL decisions 1 and 220 at 1569.500 and 4197.500 ns,\
	    tests/cases/power_window_bad.toml)

# the same workload at the 1.25 GHz grade's period, against that grade's window
power-window-1250:
	$(MAKE) --no-print-directory power-window-config WINDOW_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	    POWER_WORKLOAD='+test=workload +seed=1 +period_ns=0.8'

# power by instance group, from a sign-off run folder with power and ir
POWER_DIR ?= $(BASELINE_DIR)/power

power-breakdown:
	tclsh checks/power_breakdown.tcl -dir $(POWER_DIR) -limits $(SIGNOFF_LIMITS)

# the bad run folder has one instance line with a field missing
power-breakdown-bad:
	@mkdir -p $(POWER_CHECK_DIR)/breakdown_bad
	$(call expect_failure,power-breakdown,tclsh checks/power_breakdown.tcl -dir tests/cases/power_breakdown_bad \
	    -limits $(SIGNOFF_LIMITS),$(POWER_CHECK_DIR)/breakdown_bad/check.log,^power-breakdown: FAIL unread line 4 ,\
	    tests/cases/power_breakdown_bad)

# share of the window's clk_core cycles in which each clock gate and SRAM is enabled; the counting
# models take the place of the clock gate wrapper and the SRAM models
POWER_SHARE_RTL := $(filter-out rtl/sfe_clock_gate.v,$(filter-out -%,$(shell cat $(POWER_RTL_LIST))))
POWER_SHARE_MODELS := $(filter-out models/fakeram%,$(shell cat $(POWER_MODEL_LIST)))
POWER_SHARE_COUNTERS := checks/tb/sfe_clock_gate.sv checks/tb/fakeram_counted.sv

$(POWER_CHECK_DIR)/shares/power_window_tb: $(BENCH_SOURCES) $(POWER_PROBE) $(POWER_SHARE_COUNTERS) $(POWER_RTL_LIST) \
    $(POWER_MODEL_LIST) $(POWER_DESIGN_FILES)
	@mkdir -p $(@D)
	verilator $(POWER_SIM_FLAGS) checks/tb/measure_window.sv $(POWER_SHARE_MODELS) $(POWER_SHARE_RTL) $(POWER_SHARE_COUNTERS) \
	    $(BENCH_SOURCES) checks/tb/power_window_tb.sv -Mdir $(@D)/obj -o ../power_window_tb \
	    > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

enable-shares: $(POWER_CHECK_DIR)/shares/power_window_tb
	@test -n "$(call POWER_CONFIG_NS,from_ns)" -a -n "$(call POWER_CONFIG_NS,to_ns)" \
	    || { echo "enable-shares: FAIL no power.from_ns and power.to_ns in $(SIGNOFF_CONFIG)"; exit 1; }
	-timeout 300 $< $(POWER_WORKLOAD) $(POWER_WINDOW_ARGS) > $(POWER_CHECK_DIR)/shares/run.log 2>&1
	tclsh checks/enable_shares.tcl -log $(POWER_CHECK_DIR)/shares/run.log -decisions $(POWER_DECISIONS)

# the bad copy of the log has one edge more passed by the clk_div4 gate than it had enabled
enable-shares-bad: enable-shares
	@mkdir -p $(POWER_CHECK_DIR)/shares_bad
	awk '/^gate .*u_div4_gate / { $$6 = $$6 + 1; changed++ } { print } END { exit changed != 1 }' \
	    $(POWER_CHECK_DIR)/shares/run.log > $(POWER_CHECK_DIR)/shares_bad/run.log
	$(call expect_failure,enable-shares,tclsh checks/enable_shares.tcl -log $(POWER_CHECK_DIR)/shares_bad/run.log \
	    -decisions $(POWER_DECISIONS),$(POWER_CHECK_DIR)/shares_bad/check.log,^enable-shares: FAIL .*u_div4_gate passed [0-9]+ edges,\
	    a log with one clk_div4 gate edge too many)

# table of the gated groups for the specification: each gate's flops, enable, share of the window
# and the saving expected from the release 1.0 power of its flops or SRAM in the same window
.PHONY: gate-table gate-table-bad
GATE_BASELINE ?= $(BASELINE_DIR)/power/power/instances.tsv
GATE_TABLE := doc/gated_groups.rst

$(POWER_CHECK_DIR)/shares/table.txt: $(POWER_CHECK_DIR)/shares/power_window_tb
	$(MAKE) --no-print-directory enable-shares > $@.new
	mv $@.new $@

gate-table: $(POWER_CHECK_DIR)/shares/table.txt $(NETLIST)
	tclsh checks/gate_table.tcl -shares $< -netlist $(NETLIST) -baseline $(GATE_BASELINE) -out $(GATE_TABLE)

# a share table without the first packer buffer gate must fail, and so must a baseline without one
# register of a gated group
gate-table-bad: $(POWER_CHECK_DIR)/shares/table.txt $(NETLIST)
	@mkdir -p $(POWER_CHECK_DIR)/gate_table_bad
	grep -v 'u_packer.g_buffer\[0\].u_buffer_gate' $< > $(POWER_CHECK_DIR)/gate_table_bad/table.txt
	$(call expect_failure,gate-table,tclsh checks/gate_table.tcl -shares $(POWER_CHECK_DIR)/gate_table_bad/table.txt \
	    -netlist $(NETLIST) -baseline $(GATE_BASELINE) -out $(POWER_CHECK_DIR)/gate_table_bad/table.rst,\
	    $(POWER_CHECK_DIR)/gate_table_bad/check.log,^gate-table: FAIL u_packer.g_buffer\[0\].u_buffer_gate has no share,\
	    a share table without one gate)
	grep -v '^u_regs.grant_amount\[0\]' $(GATE_BASELINE) > $(POWER_CHECK_DIR)/gate_table_bad/baseline.tsv
	$(call expect_failure,gate-table,tclsh checks/gate_table.tcl -shares $< -netlist $(NETLIST) \
	    -baseline $(POWER_CHECK_DIR)/gate_table_bad/baseline.tsv -out $(POWER_CHECK_DIR)/gate_table_bad/table.rst,\
	    $(POWER_CHECK_DIR)/gate_table_bad/baseline.log,^gate-table: FAIL u_regs.grant_amount\[0\] has no power in the baseline,\
	    a baseline without one register of the grant group)

# release 1.0 in the same window: its layout rebuilt from its commit in a folder of its own, then
# sign-off's power and drop checks with this configuration's window
.PHONY: power-baseline
BASELINE_COMMIT := 62ec90e
BASELINE_DIR := build/baseline

power-baseline:
	rm -rf $(BASELINE_DIR)/src $(BASELINE_DIR)/power
	mkdir -p $(BASELINE_DIR)/src
	git archive $(BASELINE_COMMIT) | tar -x -C $(BASELINE_DIR)/src
	$(MAKE) -C $(BASELINE_DIR)/src gds > $(BASELINE_DIR)/flow.log 2>&1 || { tail -20 $(BASELINE_DIR)/flow.log; exit 1; }
	sed -i '/^\[power\]/a from_ns = $(call POWER_CONFIG_NS,from_ns)\nto_ns = $(call POWER_CONFIG_NS,to_ns)' \
	    $(BASELINE_DIR)/src/signoff/patna_sfe.toml
	cd $(BASELINE_DIR)/src && signoff run signoff/patna_sfe.toml --only power,ir --out ../power > ../signoff.log 2>&1 \
	    || { tail -20 ../signoff.log; exit 1; }
	tail -1 $(BASELINE_DIR)/signoff.log
