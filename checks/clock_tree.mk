.PHONY: clock-tree-survey clock-tree-survey-bad clock-tree-power clock-tree-power-bad

# the clock tree of a stage before routing, such as make clock-tree-power TREE_STAGE=11_cts_repair:
# its cells by kind and size, the leaves' sinks, spans and slews, and its power in the 1.0 GHz
# window with the activity of a sign-off run
TREE_REPORT_DIR = $(FLOW_DIR)/reports
TREE_ACTIVITY ?= $(SIGNOFF_DIR)/$(DESIGN_NAME)/activity/activity.tcl
TREE_SIGNOFF_POWER ?=
TREE_SUFFIX ?=
TREE_CORNER ?= slow

clock-tree-survey: $(FLOW_DIR)/$(TREE_STAGE).odb checks/clock_tree_survey.tcl checks/clock_tree_kinds.tcl
	@mkdir -p $(TREE_REPORT_DIR) $(FLOW_DIR)/logs
	CLOCK_TREE_DEF=$(FLOW_DIR)/$(TREE_STAGE).def CLOCK_TREE_SDC=$(FLOW_SDC) CLOCK_TREE_CORNER=$(TREE_CORNER) \
	    CLOCK_TREE_OUT=$(TREE_REPORT_DIR)/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).txt \
	    openroad -no_splash -exit checks/clock_tree_survey.tcl \
	    > $(FLOW_DIR)/logs/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).log 2>&1 \
	    || { grep "FAIL" $(FLOW_DIR)/logs/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).log; exit 1; }
	@cat $(TREE_REPORT_DIR)/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).txt

clock-tree-power: $(FLOW_DIR)/$(TREE_STAGE).odb checks/clock_tree_power.tcl checks/clock_tree_kinds.tcl
	@mkdir -p $(TREE_REPORT_DIR) $(FLOW_DIR)/logs
	CLOCK_TREE_DEF=$(FLOW_DIR)/$(TREE_STAGE).def CLOCK_TREE_SDC=$(FUNC_SDC) CLOCK_TREE_ACTIVITY=$(TREE_ACTIVITY) \
	    CLOCK_TREE_SIGNOFF=$(TREE_SIGNOFF_POWER) CLOCK_TREE_OUT=$(TREE_REPORT_DIR)/tree_power_$(TREE_STAGE)$(TREE_SUFFIX).txt \
	    openroad -no_splash -exit checks/clock_tree_power.tcl > $(FLOW_DIR)/logs/tree_power_$(TREE_STAGE)$(TREE_SUFFIX).log 2>&1 \
	    || { grep "FAIL" $(FLOW_DIR)/logs/tree_power_$(TREE_STAGE)$(TREE_SUFFIX).log; exit 1; }
	@cat $(TREE_REPORT_DIR)/tree_power_$(TREE_STAGE)$(TREE_SUFFIX).txt

# the placed design holds no tree, and an activity file with a line cut short must not be read
TREE_BAD_DIR = $(FLOW_DIR)/tree_bad

clock-tree-survey-bad: $(PLACED)
	@mkdir -p $(TREE_BAD_DIR)
	$(call expect_failure,clock-tree-survey,CLOCK_TREE_DEF=$(FLOW_DIR)/9_place.def CLOCK_TREE_SDC=$(FLOW_SDC) \
	    CLOCK_TREE_OUT=$(TREE_BAD_DIR)/survey.txt openroad -no_splash -exit checks/clock_tree_survey.tcl,\
	    $(TREE_BAD_DIR)/survey.log,^clock-tree-survey: FAIL no clock trunk in 9_place.def,the placed design)

clock-tree-power-bad: $(FLOW_DIR)/$(TREE_STAGE).odb
	@mkdir -p $(TREE_BAD_DIR)
	sed '2s/ [0-9.e+-]*}$$/}/' $(TREE_ACTIVITY) > $(TREE_BAD_DIR)/activity.tcl
	$(call expect_failure,clock-tree-power,CLOCK_TREE_DEF=$(FLOW_DIR)/$(TREE_STAGE).def CLOCK_TREE_SDC=$(FUNC_SDC) \
	    CLOCK_TREE_ACTIVITY=$(TREE_BAD_DIR)/activity.tcl CLOCK_TREE_OUT=$(TREE_BAD_DIR)/power.txt \
	    openroad -no_splash -exit checks/clock_tree_power.tcl,$(TREE_BAD_DIR)/power.log,\
	    ^clock-tree-power: FAIL unread line 2 ,an activity file with its second line cut short)
