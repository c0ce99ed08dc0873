# trial of Vt and sizing alone at the 1.25 GHz grade, in a folder of its own
# Its stage and hook stay out of the inputs that main's stages hash, so that main's releases
# rebuild as before.

TRIAL_SDC := constraints/func_1250.sdc
TRIAL_FLOW := build/trial/flow
TRIAL_REPORTS := $(TRIAL_FLOW)/reports
TRIAL_RUN ?= trial-1
TRIAL_STAGE := 11_$(subst -,_,$(TRIAL_RUN))
TRIAL_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(TRIAL_FLOW) FUNC_SDC=$(TRIAL_SDC) TRIAL_RUN=$(TRIAL_RUN)

.PHONY: trial trial-repair-bad trial-classes trial-classes-bad trial-paths trial-routes trial-picture

$(eval $(call stage,$(TRIAL_STAGE),trial_repair,$(FLOW_DIR)/10_cts.odb,$(LATE_COMMON) $(HOOK_DIR)/trial/repair.tcl))
$(FLOW_DIR)/$(TRIAL_STAGE).odb: export TRIAL_STAGE := $(TRIAL_STAGE)
$(FLOW_DIR)/$(TRIAL_STAGE).odb: export TRIAL_RUN := $(TRIAL_RUN)

trial:
	$(TRIAL_MAKE) $(TRIAL_FLOW)/$(TRIAL_STAGE).odb
	@cat $(TRIAL_REPORTS)/$(TRIAL_STAGE)_timing.txt $(TRIAL_REPORTS)/$(TRIAL_STAGE)_cells.txt

# the guard must stop a repair that may also buffer, swap pins and copy gates, under an SLVT
# limit of 1% that the trial is sure to exceed
TRIAL_BAD_MOVES := sizeup,sizedown,vt_swap,buffer,unbuffer,swap,clone
TRIAL_BAD_LOG := $(TRIAL_FLOW)/logs/$(TRIAL_STAGE)_bad

trial-repair-bad:
	$(TRIAL_MAKE) $(TRIAL_FLOW)/10_cts.odb
	@mkdir -p $(TRIAL_FLOW)/logs
	@if FLOW_DIR=$(TRIAL_FLOW) FUNC_SDC=$(TRIAL_SDC) TRIAL_RUN=$(TRIAL_RUN) TRIAL_STAGE=$(TRIAL_STAGE)_bad TRIAL_MOVES=$(TRIAL_BAD_MOVES) \
	        TRIAL_SLVT_LIMIT=0.01 $(call PNR,flow/trial_repair.tcl,$(TRIAL_BAD_LOG)); then \
	    echo "trial-repair-bad: FAIL the guard passed a repair with $(TRIAL_BAD_MOVES)"; exit 1; \
	fi
	@grep -q "^FLOW FAIL: the repair went beyond" $(TRIAL_BAD_LOG).log \
	    || { tail -5 $(TRIAL_BAD_LOG).log; echo "trial-repair-bad: FAIL the guard stopped for another reason"; exit 1; }
	@for fault in "FAULT added: " "FAULT SLVT is "; do \
	    grep -q "^$$fault" $(TRIAL_REPORTS)/$(TRIAL_STAGE)_bad_cells.txt \
	        || { echo "trial-repair-bad: FAIL not caught: $$fault"; exit 1; }; \
	done
	@grep -c "^FAULT" $(TRIAL_REPORTS)/$(TRIAL_STAGE)_bad_cells.txt | sed 's/^/trial-repair-bad: faults found: /'
	@echo "trial-repair-bad: PASS the guard stopped the repair with $(TRIAL_BAD_MOVES) and a 1% SLVT share"

# failing ends by class before and after the repair, and the worst path of each class
TRIAL_CLASSES = tclsh checks/trial_classes.tcl -run $(TRIAL_RUN) -stage $(TRIAL_STAGE)

trial-classes:
	$(TRIAL_MAKE) $(TRIAL_FLOW)/$(TRIAL_STAGE).odb
	$(TRIAL_CLASSES) -before $(TRIAL_REPORTS)/$(TRIAL_STAGE)_before_setup_ends.tsv \
	    -after $(TRIAL_REPORTS)/$(TRIAL_STAGE)_setup_ends.tsv -hold $(TRIAL_REPORTS)/$(TRIAL_STAGE)_hold_fallen.tsv \
	    -cells $(TRIAL_REPORTS)/$(TRIAL_STAGE)_cells.txt -timing $(TRIAL_REPORTS)/$(TRIAL_STAGE)_timing.txt \
	    -out $(TRIAL_REPORTS)/$(TRIAL_STAGE)_classes.rst -worst $(TRIAL_REPORTS)/$(TRIAL_STAGE)_worst.tsv \
	    -worst_before $(TRIAL_REPORTS)/$(TRIAL_STAGE)_before_worst.tsv
	$(TRIAL_MAKE) trial-paths
	@cat $(TRIAL_REPORTS)/$(TRIAL_STAGE)_classes.rst

# the worst path of each class on 10_cts and on the repaired stage, each in a session of its own
trial-paths:
	for part in 10_cts:$(TRIAL_STAGE)_before $(TRIAL_STAGE):$(TRIAL_STAGE); do \
	    TRIAL_PATHS_STAGE=$${part%%:*} TRIAL_PATHS_NAME=$${part#*:}_paths TRIAL_RUN=$(TRIAL_RUN) \
	    TRIAL_WORST=$(TRIAL_REPORTS)/$${part#*:}_worst.tsv \
	        $(call PNR,flow/trial_paths.tcl,$(FLOW_DIR)/logs/$${part#*:}_paths) \
	        || { grep "FLOW FAIL" $(FLOW_DIR)/logs/$${part#*:}_paths.log; tail -5 $(FLOW_DIR)/logs/$${part#*:}_paths.log; exit 1; }; \
	done
	@echo "written: $(FLOW_DIR)/reports/$(TRIAL_STAGE)_before_paths.rst, $(TRIAL_STAGE)_paths.rst and their .txt"

# a list of ends with a line that the classifier can't read must stop it
trial-classes-bad:
	@mkdir -p $(TRIAL_REPORTS)/bad
	@if $(TRIAL_CLASSES) -before tests/cases/trial_ends_bad.tsv -after tests/cases/trial_ends_bad.tsv \
	        -out $(TRIAL_REPORTS)/bad/trial_classes.rst -worst $(TRIAL_REPORTS)/bad/trial_worst.tsv \
	        -worst_before $(TRIAL_REPORTS)/bad/trial_before_worst.tsv \
	        > $(TRIAL_REPORTS)/bad/classes.log 2>&1; then \
	    echo "trial-classes-bad: FAIL the classifier read tests/cases/trial_ends_bad.tsv"; exit 1; \
	fi
	@grep -q "^trial-classes: FAIL unread line 4 " $(TRIAL_REPORTS)/bad/classes.log \
	    || { cat $(TRIAL_REPORTS)/bad/classes.log; echo "trial-classes-bad: FAIL stopped for another reason"; exit 1; }
	@cat $(TRIAL_REPORTS)/bad/classes.log
	@echo "trial-classes-bad: PASS the classifier stopped on the unread line"

# the repaired stage timed on global routes, before the hold repair that the flow makes there
trial-routes:
	$(TRIAL_MAKE) $(TRIAL_FLOW)/$(TRIAL_STAGE).odb
	FLOW_DIR=$(TRIAL_FLOW) FUNC_SDC=$(TRIAL_SDC) TRIAL_STAGE=$(TRIAL_STAGE) \
	    $(call PNR,flow/trial_routes.tcl,$(TRIAL_FLOW)/logs/$(TRIAL_STAGE)_routes) \
	    || { grep "FLOW FAIL" $(TRIAL_FLOW)/logs/$(TRIAL_STAGE)_routes.log; tail -5 $(TRIAL_FLOW)/logs/$(TRIAL_STAGE)_routes.log; exit 1; }
	@cat $(TRIAL_REPORTS)/$(TRIAL_STAGE)_routes_timing.txt $(TRIAL_REPORTS)/$(TRIAL_STAGE)_routes_ends.txt

# the layout after the repair, for the record
trial-picture:
	$(PYTHON_EXE) flow/placement_picture.py $(TRIAL_FLOW)/$(TRIAL_STAGE).def doc/trial_1250.png vt
