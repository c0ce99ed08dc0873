.PHONY: hold-buffer-list kept-changes power-split power-split-bad

# the class of each hold buffer of a routed database, from the hold-classes session at FF
hold-buffer-list:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	HOLD_PART=buffers HOLD_CORNER=fast HOLD_REPAIRED=$(HOLD_REPAIRED) \
	    $(call PNR,checks/hold_buffer_list.tcl,$(FLOW_DIR)/logs/hold_buffer_list) \
	    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/hold_buffer_list.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/hold_buffer_list.log
	@cat $(FLOW_DIR)/reports/hold_buffers.txt

# power of a sign-off run folder by group; POWER_SPLIT_GRADE 1250 takes the 1.25 GHz window
POWER_SPLIT_GRADE ?= 1000
POWER_SPLIT_RUN ?= $(SIGNOFF_DIR)/$(DESIGN_NAME)$(if $(filter 1250,$(POWER_SPLIT_GRADE)),-1250)
POWER_SPLIT_HOLD ?= $(FLOW_DIR)/reports/hold_buffer_list.txt
POWER_SPLIT_NAME ?= $(notdir $(POWER_SPLIT_RUN))
# the workload's activity, from the RTL of this tree; none for another release's run
POWER_SPLIT_ACTIVITY ?= 1
POWER_SPLIT_DIR := $(POWER_CHECK_DIR)/split

split_config := $(if $(filter 1250,$(POWER_SPLIT_GRADE)),signoff/$(DESIGN_NAME)-1250.toml,$(SIGNOFF_CONFIG))
split_period := $(if $(filter 1250,$(POWER_SPLIT_GRADE)),0.8,1.0)
split_ns = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(split_config))
split_workload = +test=workload +seed=1 +period_ns=$(split_period) +window_from_ns=$(call split_ns,from_ns) \
    +window_to_ns=$(call split_ns,to_ns)
split_grade := $(POWER_SPLIT_DIR)/grade_$(POWER_SPLIT_GRADE)

# value changes of the kept groups in the power window, from the workload run on the RTL
KEPT_PROBE_DIR := $(POWER_CHECK_DIR)/kept

$(KEPT_PROBE_DIR)/kept_groups_tb: $(BENCH_SOURCES) $(POWER_PROBE) checks/tb/kept_groups_tb.sv $(POWER_RTL_LIST) $(POWER_MODEL_LIST) \
    $(POWER_DESIGN_FILES)
	@mkdir -p $(@D)
	verilator $(filter-out --top-module power_window_tb,$(POWER_SIM_FLAGS)) --top-module kept_groups_tb -f $(POWER_RTL_LIST) -f $(POWER_MODEL_LIST) \
	    $(BENCH_SOURCES) $(POWER_PROBE) checks/tb/kept_groups_tb.sv -Mdir $(@D)/obj -o ../kept_groups_tb \
	    > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(split_grade)/kept.log: $(KEPT_PROBE_DIR)/kept_groups_tb $(split_config)
	@mkdir -p $(@D)
	-timeout 300 $< $(split_workload) > $@.new 2>&1
	mv $@.new $@

$(split_grade)/shares.txt: $(POWER_CHECK_DIR)/shares/power_window_tb $(split_config)
	@mkdir -p $(@D)
	-timeout 300 $< $(split_workload) > $(@D)/shares.log 2>&1
	tclsh checks/enable_shares.tcl -log $(@D)/shares.log -decisions $(POWER_DECISIONS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

kept-changes: $(split_grade)/kept.log
	@grep "^kept " $<

split_inputs := $(if $(filter 1,$(POWER_SPLIT_ACTIVITY)),$(split_grade)/shares.txt $(split_grade)/kept.log)
split_command = $(PYTHON_EXE) checks/power_split.py --lef $(SC_LEFS) $(MACRO_LEFS) --liberty $(subst _SS_,_TT_,$(SS_LIBS)) \
    --decisions $(POWER_DECISIONS) $(if $(POWER_SPLIT_HOLD),--hold $(POWER_SPLIT_HOLD)) \
    $(if $(filter 1,$(POWER_SPLIT_ACTIVITY)),--shares $(split_grade)/shares.txt --changes $(split_grade)/kept.log)

power-split: $(split_inputs)
	$(split_command) --run $(POWER_SPLIT_RUN) --out $(POWER_SPLIT_DIR)/$(POWER_SPLIT_NAME).txt \
	    --instances $(POWER_SPLIT_DIR)/$(POWER_SPLIT_NAME).tsv

# copies of the run folder, one with a field taken off an instance line, one with an instance that
# the layout does not hold and one whose report gives 0.002 mW more than its instances, and a copy
# of the netlist in which one AO32 drives a net of its own that nothing loads
split_bad := $(POWER_SPLIT_DIR)/bad

power-split-bad: $(split_inputs)
	rm -rf $(split_bad) && mkdir -p $(split_bad)/field/power $(split_bad)/unknown/power $(split_bad)/total
	for case in field unknown; do \
	    ln -s $(abspath $(POWER_SPLIT_RUN))/report.json $(abspath $(POWER_SPLIT_RUN))/layout $(split_bad)/$$case/; \
	done
	ln -s $(abspath $(POWER_SPLIT_RUN))/power $(abspath $(POWER_SPLIT_RUN))/layout $(split_bad)/total/
	awk '/^ AO32x1_ASAP7_75t_R / && !done { on = 1 } on && /\.Y\(/ { sub(/\.Y\(/, ".Y(cut_"); on = 0; done = 1 } { print } \
	    END { exit !done }' $(POWER_SPLIT_RUN)/layout/final.v > $(split_bad)/cut.v
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.002; \
	    json.dump(report, open(sys.argv[2], "w"))' $(POWER_SPLIT_RUN)/report.json $(split_bad)/total/report.json
	awk -F'\t' -v OFS='\t' '$$1 ~ /^u_/ && $$2 ~ /^SDFH/ && !done { print $$1, $$2, $$3, $$5, $$6; done = 1; next } { print } \
	    END { exit !done }' $(POWER_SPLIT_RUN)/power/instances.tsv > $(split_bad)/field/power/instances.tsv
	awk -F'\t' -v OFS='\t' '$$1 ~ /^hold[0-9]+$$/ && !done { $$1 = $$1 "_moved"; done = 1 } { print } \
	    END { exit !done }' $(POWER_SPLIT_RUN)/power/instances.tsv > $(split_bad)/unknown/power/instances.tsv
	$(call expect_failure,power-split,$(split_command) --run $(split_bad)/field,\
	    $(split_bad)/field.log,^power-split: FAIL unread line [0-9]+ of .*instances.tsv: u_,an instance line with a field missing)
	$(call expect_failure,power-split,$(split_command) --run $(split_bad)/unknown,\
	    $(split_bad)/unknown.log,^power-split: FAIL instance hold[0-9]+_moved .* is unknown to the connectivity,\
	    an instance that the layout does not hold)
	$(call expect_failure,power-split,$(split_command) --run $(split_bad)/total,\
	    $(split_bad)/total.log,^power-split: FAIL kit cells sum to [0-9.]+ mW. the report.s total less macros gives,\
	    a report whose total is 0.002 mW above its instances)
	$(call expect_failure,power-split,$(split_command) --run $(POWER_SPLIT_RUN) --netlist $(split_bad)/cut.v,\
	    $(split_bad)/cut.log,^power-split: FAIL [0-9]+ instances in no group. the first _[0-9]+_,a netlist with one AO32 that drives nothing)
