# the flow's timer against sign-off's on release 2.1's routed layout, end by end, and the tables of
# make timer-compare RUN_NAME=name in runs/

.PHONY: timer-signoff timer-compare timer-compare-bad

TIMER_DIR := $(ECO_DIR)/timer
TIMER_SIGNOFF := build/so-timing
TIMER_SIGNOFF_CORES ?= 3
TIMER_SIGNOFF_TSV := $(TIMER_SIGNOFF)/timing/func/SS/sta.tsv
TIMER_SPEF = $(ECO_FINAL:.odb=.spef)
TIMER_LIBRARIES = $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS)
TIMER_SETUP_ENDS := 20
TIMER_HOLD_ENDS := 10
TIMER_TOLERANCE_PS := 1.0
# the clear path that the flow timed worst in release 2.1, and the one that its run record named
TIMER_PATHS := u_regs.access_address[5]$$_DFF_P_ u_regs.missing_count[9]$$_DFF_P_/D \
    u_regs.access_write$$_DFF_P_ u_regs.downgraded_count[9]$$_DFF_P_/D
TIMER_TABLES = $(if $(RUN_NAME),runs/$(RUN_NAME).tables.rst,$(TIMER_DIR)/tables.rst)
TIMER_TABLE_ARGUMENTS = -slow $(TIMER_DIR)/slow.tsv -fast $(TIMER_DIR)/fast.tsv -spef $(TIMER_SPEF) \
    -libraries "$(TIMER_LIBRARIES)" -tolerance $(TIMER_TOLERANCE_PS)

# sign-off's timing group alone, on the DEF that the ECO's views read; a slack that fails there
# still leaves its figures, so only a session that did not finish stops the comparison
$(TIMER_SIGNOFF_TSV): $(ECO_FINAL) $(FUNC_SDC) $(ECO_SIGNOFF_CONFIG)
	ln -sfn $(notdir $(ECO_FINAL:.odb=.def)) $(ECO_FLOW)/16_eco.def
	-signoff run $(ECO_SIGNOFF_CONFIG) --only timing --out $(TIMER_SIGNOFF) -j $(TIMER_SIGNOFF_CORES) > $(TIMER_SIGNOFF).log 2>&1
	@grep -h "^SIGNOFF" $(TIMER_SIGNOFF).log
	@for corner in SS FF; do \
	    grep -q "^end" $(TIMER_SIGNOFF)/timing/func/$$corner/sta.tsv \
	        || { echo "timer-signoff: FAIL no finished session of func at $$corner, see $(TIMER_SIGNOFF).log"; exit 1; }; \
	done

timer-signoff: $(TIMER_SIGNOFF_TSV)

# the flow's timer, one corner a session as the ECO's timing stage sets it up, on that stage's
# extraction; each session works in a folder of its own
$(TIMER_DIR)/%.tsv: $(ECO_FINAL) $(TIMER_SIGNOFF_TSV) flow/compare_timing.tcl $(FLOW_COMMON) $(LATE_COMMON) $(HOOKS)
	@mkdir -p $(TIMER_DIR)/$*
	ln -sfn $(abspath $(ECO_FINAL)) $(TIMER_DIR)/$*/$(notdir $(ECO_FINAL))
	FLOW_DIR=$(TIMER_DIR)/$* TIMER_CORNER=$* TIMER_STAGE=$(basename $(notdir $(ECO_FINAL))) TIMER_SPEF=$(TIMER_SPEF) \
	    TIMER_SIGNOFF=$(TIMER_SIGNOFF)/timing/func/$(if $(filter slow,$*),SS,FF)/sta.tsv \
	    TIMER_SETUP_ENDS=$(TIMER_SETUP_ENDS) TIMER_HOLD_ENDS=$(if $(filter fast,$*),$(TIMER_HOLD_ENDS),0) \
	    TIMER_PATHS='$(if $(filter slow,$*),$(TIMER_PATHS))' TIMER_OUT=$@ \
	    $(call PNR,flow/compare_timing.tcl,$(TIMER_DIR)/$*) || { tail -20 $(TIMER_DIR)/$*.log; exit 1; }

timer-compare: $(TIMER_DIR)/slow.tsv $(TIMER_DIR)/fast.tsv
	tclsh checks/timer_tables.tcl $(TIMER_TABLE_ARGUMENTS) -signoff $(TIMER_SIGNOFF) -run '$(RUN_NAME)' -out $(TIMER_TABLES)

# the bad copy of sign-off's figures times the clear path's end 10 ps better than sign-off did
TIMER_BAD := $(TIMER_DIR)/bad

timer-compare-bad: $(TIMER_DIR)/slow.tsv $(TIMER_DIR)/fast.tsv
	rm -rf $(TIMER_BAD)
	for corner in SS FF; do \
	    mkdir -p $(TIMER_BAD)/timing/func/$$corner; \
	    cp $(addprefix $(TIMER_SIGNOFF)/timing/func/$$corner/,sta.tsv sta.tcl setup.rpt hold.rpt) $(TIMER_BAD)/timing/func/$$corner/; \
	done
	awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" && $$6 == "u_regs.missing_count[9]$$_DFF_P_/D" { $$5 += 0.010 } { print }' \
	    $(TIMER_SIGNOFF)/timing/func/SS/sta.tsv > $(TIMER_BAD)/timing/func/SS/sta.tsv
	ln -sfn $(abspath $(TIMER_SIGNOFF))/parasitics $(TIMER_BAD)/parasitics
	$(call expect_failure,timer-compare,tclsh checks/timer_tables.tcl $(TIMER_TABLE_ARGUMENTS) -signoff $(TIMER_BAD) \
	    -out $(TIMER_BAD)/tables.rst,$(TIMER_BAD)/check.log,missing_count\[9\].*sign-off \+98\.4,\
	    a copy of sign-off's figures with the clear path's end 10 ps better)
