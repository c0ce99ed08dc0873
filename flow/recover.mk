# power recovery after the routed round at the grade that the flow builds to

RECOVER_ROUNDS := $(shell sed -n "s/^set recover_rounds //p" flow/settings.tcl)
RECOVER_INPUT := 16_eco
# Sign-off's activity of the workload in the 1.0 GHz power window ranks the cells by power and gives
# the estimates, as in make recover RECOVER_ACTIVITY=build/signoff/patna_sfe/activity/activity.tcl.
# It is not taken by default, so that a clean build gives the same layout whatever an earlier
# sign-off run left in the build folder; the cells are then ranked at the timer's default activity.
RECOVER_ACTIVITY ?=
RECOVER_SOURCES := flow/recover.tcl flow/recover_power.tcl flow/repair.tcl $(FUNC_SDC)
RECOVER_REPORTS := $(FLOW_DIR)/reports

# a session of the stage: part, log name, then the variables of the part
recover_session = RECOVER_PART=$(1) RECOVER_SPEF=$(RECOVER_INPUT) $(3) $(call PNR,flow/recover.tcl,$(FLOW_DIR)/logs/$(2)) \
    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/$(2).log || tail -5 $(FLOW_DIR)/logs/$(2).log; exit 1; }

# power of a stage at TT in the open timer, which reads the layout as DEF
recover_power = POWER_STAGE=$(1) POWER_SPEF=$(RECOVER_INPUT) POWER_ACTIVITY=$(RECOVER_ACTIVITY) \
    openroad -no_splash -threads $(FLOW_THREADS) -exit flow/recover_power.tcl > $(FLOW_DIR)/logs/power_$(1).log 2>&1 \
    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/power_$(1).log || tail -5 $(FLOW_DIR)/logs/power_$(1).log; exit 1; }

# the floor of every end at both grades, setup at SS and hold at FF, one corner a session
define recover_checks
	for grade in $(HANDOFF_GRADES_BY_PERIOD); do \
	    for corner in slow fast; do \
	        $(call recover_session,check,recover_check_$(1)_$${grade%%:*}_$$corner,RECOVER_INPUT=$(1) RECOVER_CORNER=$$corner \
	            RECOVER_GRADE=$${grade%%:*} FLOW_SDC=$${grade#*:} $(2)); \
	    done; \
	done
endef
HANDOFF_GRADES_BY_PERIOD = $(foreach grade,$(SPEED_GRADES),$(grade):$(GRADE_SDC_$(grade)))

$(FLOW_DIR)/17_recover.hash: $(FLOW_DIR)/$(RECOVER_INPUT).odb FORCE
	$(call inputs_hash,$(FLOW_DIR)/$(RECOVER_INPUT).odb $(RECOVER_SOURCES) $(FLOW_COMMON) $(LATE_COMMON) $(HOOKS) \
	    $(foreach grade,$(SPEED_GRADES),$(GRADE_SDC_$(grade))) $(RECOVER_ACTIVITY),$(PLATFORM_TEXT))

# Rounds of swaps at SS and take-backs at FF until a round keeps no swap or takes none back, after
# which the next round would see the same slack; then the floor of both grades on the result.
$(FLOW_DIR)/17_recover.odb: $(FLOW_DIR)/17_recover.hash
	@mkdir -p $(FLOW_DIR)/logs $(RECOVER_REPORTS)
	rm -f $(FLOW_DIR)/17_recover_*.odb $(FLOW_DIR)/17_recover_*.def $(RECOVER_REPORTS)/recover_* $(RECOVER_REPORTS)/17_recover.txt
	$(call recover_power,$(RECOVER_INPUT))
	$(call recover_checks,$(RECOVER_INPUT))
	input=$(RECOVER_INPUT); \
	for round in $$(seq 1 $(RECOVER_ROUNDS)); do \
	    $(call recover_session,setup,17_recover_setup_$$round,RECOVER_INPUT=$$input RECOVER_ROUND=$$round \
	        RECOVER_RANKING=$(RECOVER_INPUT) RECOVER_OUTPUT=17_recover_setup_$$round); \
	    $(call recover_session,hold,17_recover_hold_$$round,RECOVER_INPUT=17_recover_setup_$$round RECOVER_ROUND=$$round \
	        RECOVER_OUTPUT=17_recover_hold_$$round); \
	    input=17_recover_hold_$$round; \
	    if grep -q "^swaps 0$$" $(RECOVER_REPORTS)/recover_setup_$$round.txt \
	        || grep -q "^0 swaps of round" $(RECOVER_REPORTS)/recover_hold_$$round.txt; then break; fi; \
	done; \
	cp $(FLOW_DIR)/$$input.def $(FLOW_DIR)/17_recover_last.def; \
	cp $(FLOW_DIR)/$$input.odb $(FLOW_DIR)/17_recover_last.odb
	$(call recover_checks,17_recover_last)
	$(call recover_power,17_recover_last)
	cat $(RECOVER_REPORTS)/power_$(RECOVER_INPUT).txt $(RECOVER_REPORTS)/recover_check_$(RECOVER_INPUT)_*.txt \
	    $(RECOVER_REPORTS)/recover_setup_*.txt $(RECOVER_REPORTS)/recover_hold_*.txt \
	    $(RECOVER_REPORTS)/recover_check_17_recover_last_*.txt $(RECOVER_REPORTS)/power_17_recover_last.txt \
	    > $(RECOVER_REPORTS)/17_recover.txt
	@grep -E "^(kit cells|worst|[0-9]+ swaps tried)" $(RECOVER_REPORTS)/17_recover.txt
	cp $(FLOW_DIR)/17_recover_last.def $(FLOW_DIR)/17_recover.def
	cp $(FLOW_DIR)/17_recover_last.odb $@

.PHONY: recover recover-floor-bad
recover: $(FLOW_DIR)/17_recover.odb

# the floor check on the recovered layout with a floor of 30 ps, above its worst setup at SS at
# the faster grade, must fail there and name the ends below it
RECOVER_BAD_FLOOR := 30.0

recover-floor-bad: $(FLOW_DIR)/17_recover.odb
	@mkdir -p $(FLOW_DIR)/logs
	! RECOVER_PART=check RECOVER_SPEF=$(RECOVER_INPUT) RECOVER_INPUT=17_recover RECOVER_CORNER=slow RECOVER_GRADE=1250 \
	    FLOW_SDC=$(GRADE_SDC_1250) RECOVER_FLOOR=$(RECOVER_BAD_FLOOR) $(call PNR,flow/recover.tcl,$(FLOW_DIR)/logs/recover_floor_bad)
	@grep -q "^FLOW FAIL: [0-9]* setup ends below the floor at SS, grade 1250" $(FLOW_DIR)/logs/recover_floor_bad.log \
	    || { tail -5 $(FLOW_DIR)/logs/recover_floor_bad.log; echo "recover-floor-bad: FAIL not caught: the floor of $(RECOVER_BAD_FLOOR) ps"; exit 1; }
	@grep -m 3 "^below the floor" $(FLOW_DIR)/logs/recover_floor_bad.log
	@echo "recover-floor-bad: PASS the floor check failed on a floor of $(RECOVER_BAD_FLOOR) ps"
