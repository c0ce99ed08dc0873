.PHONY: clock-tree-survey clock-tree-survey-bad clock-tree-power clock-tree-power-bad

# the clock tree of a stage, such as make clock-tree-power TREE_STAGE=11_cts_repair: its cells by
# kind and size, the leaves' sinks, spans and slews, and its power in the 1.0 GHz window with the
# activity of a sign-off run; a routed stage takes its extraction as TREE_SPEF
TREE_REPORT_DIR = $(FLOW_DIR)/reports
TREE_ACTIVITY ?= $(SIGNOFF_DIR)/$(DESIGN_NAME)/activity/activity.tcl
TREE_SIGNOFF_POWER ?=
TREE_SUFFIX ?=
TREE_CORNER ?= slow
TREE_SPEF ?=

clock-tree-survey: $(FLOW_DIR)/$(TREE_STAGE).odb checks/clock_tree_survey.tcl checks/clock_tree_kinds.tcl
	@mkdir -p $(TREE_REPORT_DIR) $(FLOW_DIR)/logs
	CLOCK_TREE_DEF=$(FLOW_DIR)/$(TREE_STAGE).def CLOCK_TREE_SDC=$(FLOW_SDC) CLOCK_TREE_CORNER=$(TREE_CORNER) CLOCK_TREE_SPEF=$(TREE_SPEF) \
	    CLOCK_TREE_OUT=$(TREE_REPORT_DIR)/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).txt \
	    openroad -no_splash -exit checks/clock_tree_survey.tcl \
	    > $(FLOW_DIR)/logs/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).log 2>&1 \
	    || { grep "FAIL" $(FLOW_DIR)/logs/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).log; exit 1; }
	@cat $(TREE_REPORT_DIR)/clock_tree_$(TREE_STAGE)_$(TREE_CORNER)$(TREE_SUFFIX).txt

clock-tree-power: $(FLOW_DIR)/$(TREE_STAGE).odb checks/clock_tree_power.tcl checks/clock_tree_kinds.tcl
	@mkdir -p $(TREE_REPORT_DIR) $(FLOW_DIR)/logs
	CLOCK_TREE_DEF=$(FLOW_DIR)/$(TREE_STAGE).def CLOCK_TREE_SDC=$(FUNC_SDC) CLOCK_TREE_ACTIVITY=$(TREE_ACTIVITY) \
	    CLOCK_TREE_SPEF=$(TREE_SPEF) CLOCK_TREE_SIGNOFF=$(TREE_SIGNOFF_POWER) CLOCK_TREE_OUT=$(TREE_REPORT_DIR)/tree_power_$(TREE_STAGE)$(TREE_SUFFIX).txt \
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
	    openroad -no_splash -exit checks/clock_tree_power.tcl,\
	    $(TREE_BAD_DIR)/power.log,^clock-tree-power: FAIL unread line 2 ,an activity file with its second line cut short)

# the clock and crossing reports on the global routes, with the parasitics that the flow's repair
# estimates from them; these lie within a few ps of the routed layout's
.PHONY: clock-report-routes
ROUTES_SPEF = $(FLOW_DIR)/12_global_route.spef

$(ROUTES_SPEF): $(FLOW_DIR)/12_global_route.odb checks/global_route_spef.tcl
	@mkdir -p $(FLOW_DIR)/logs
	GLOBAL_ROUTE_SPEF=$@ $(call PNR,checks/global_route_spef.tcl,$(FLOW_DIR)/logs/global_route_spef) \
	    || { tail -20 $(FLOW_DIR)/logs/global_route_spef.log; exit 1; }

clock-report-routes: $(ROUTES_SPEF) checks/clock_report.tcl checks/crossing_report.tcl
	for report in clock_report:CLOCK_REPORT crossing_report:CROSSING_REPORT; do \
	    for corner in slow fast; do \
	        name=$${report%:*}; prefix=$${report#*:}; \
	        env $${prefix}_DEF=$(FLOW_DIR)/12_global_route.def $${prefix}_SPEF=$(ROUTES_SPEF) $${prefix}_SDC=$(GRADE_FUNC_SDC) \
	            $${prefix}_CORNER=$$corner $${prefix}_RUN='$(RUN_NAME)' \
	            $${prefix}_OUT=$(FLOW_DIR)/reports/$${name}_routes$(GRADE_SUFFIX)_$$corner.txt \
	            openroad -no_splash -exit checks/$$name.tcl > $(FLOW_DIR)/logs/$${name}_routes$(GRADE_SUFFIX)_$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	@status=0; \
	for name in clock_report crossing_report; do \
	    for corner in slow fast; do \
	        out=$(FLOW_DIR)/reports/$${name}_routes$(GRADE_SUFFIX)_$$corner.txt; echo "$$name, $$corner:"; \
	        grep -hE "^(FAIL|PASS|[A-Z]+ REPORT)" $$out 2>/dev/null || echo "FAIL $$name: no report"; \
	        grep -qE "^[A-Z]+ REPORT PASS" $$out 2>/dev/null || status=1; \
	    done; \
	done; \
	exit $$status
