# the routed layout timed at 1.25 GHz by path class, from a build folder that holds the layout and
# sign-off's timing group at both grades
CLASSES_BUILD ?= build
CLASSES_SIGNOFF_1250 ?= $(CLASSES_BUILD)/so-1250-timing
CLASSES_SIGNOFF_1000 ?= $(CLASSES_BUILD)/signoff/patna_sfe
CLASSES_DEF ?= $(CLASSES_BUILD)/flow/16_eco.def
CLASSES_DIR := build/timing_classes
CLASSES_RULES ?= checks/timing_classes.rules
CLASSES_SCRIPT := python3 checks/timing_classes.py
CLASSES_PICTURE := doc/slack_1250.png

# Sign-off reads its own copies of the register libraries, with the condition of the clock gates'
# CLK to GCLK arcs removed, so the sessions read those and the kit's files for the rest.
CLASSES_LIBERTY = $(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(lib)),$(CLASSES_SIGNOFF_1250)/liberty$(lib),$(lib))) \
    $(MACRO_LIBS)
CLASSES_SESSION = CLASSES_LIBERTY="$(CLASSES_LIBERTY)" CLASSES_LEF="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
    CLASSES_DEF=$(CLASSES_DEF) CLASSES_SPEF=$(CLASSES_SIGNOFF_1250)/parasitics/SS.spef CLASSES_ROOT=$(CURDIR)
CLASSES_TIMER = echo "timing session: $(notdir $(1))"; $(CLASSES_SESSION) \
    openroad -no_splash -threads $(FLOW_THREADS) -exit checks/timing_classes.tcl > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }

.PHONY: timing-classes timing-classes-bad timing-classes-flow-timer

# both grades on sign-off's extraction: every end, each crossing on its own
$(CLASSES_DIR)/at1250.ends.tsv: checks/timing_classes.tcl constraints/func_1250.sdc $(CLASSES_DEF) $(CLASSES_SIGNOFF_1250)/parasitics/SS.spef
	@mkdir -p $(CLASSES_DIR)
	@export CLASSES_SDC=constraints/func_1250.sdc CLASSES_OUT=$(CLASSES_DIR)/at1250; \
	    $(call CLASSES_TIMER,$(CLASSES_DIR)/at1250)

$(CLASSES_DIR)/at1000.ends.tsv: checks/timing_classes.tcl constraints/func.sdc $(CLASSES_DEF) $(CLASSES_SIGNOFF_1250)/parasitics/SS.spef
	@mkdir -p $(CLASSES_DIR)
	@export CLASSES_SDC=constraints/func.sdc CLASSES_OUT=$(CLASSES_DIR)/at1000; \
	    $(call CLASSES_TIMER,$(CLASSES_DIR)/at1000)

# every end in exactly one class, then the worst path of each class in full
$(CLASSES_DIR)/worst_paths.txt: $(CLASSES_DIR)/at1250.ends.tsv $(CLASSES_RULES) checks/timing_classes.py
	$(CLASSES_SCRIPT) classify $(CLASSES_RULES) $< $(CLASSES_DIR)/at1250.crossings.tsv $(CLASSES_DIR)

$(CLASSES_DIR)/paths.rpt: $(CLASSES_DIR)/worst_paths.txt
	@export CLASSES_SDC=constraints/func_1250.sdc CLASSES_OUT=$(CLASSES_DIR)/worst CLASSES_PATHS=$(CURDIR)/$<; \
	    $(call CLASSES_TIMER,$(CLASSES_DIR)/worst)
	mv $(CLASSES_DIR)/worst.paths.json $(CLASSES_DIR)/paths.json
	mv $(CLASSES_DIR)/worst.paths.rpt $@

timing-classes: $(CLASSES_DIR)/paths.rpt $(CLASSES_DIR)/at1000.ends.tsv
	$(CLASSES_SCRIPT) compare "1.25 GHz" $(CLASSES_DIR)/at1250.ends.tsv $(CLASSES_SIGNOFF_1250)/timing/func/SS/sta.tsv
	$(CLASSES_SCRIPT) compare "1.0 GHz" $(CLASSES_DIR)/at1000.ends.tsv $(CLASSES_SIGNOFF_1000)/timing/func/SS/sta.tsv
	$(CLASSES_SCRIPT) report $(CLASSES_RULES) $(CLASSES_DIR) --ends $(CLASSES_DIR)/at1250.ends.tsv \
	    --ends-1000 $(CLASSES_DIR)/at1000.ends.tsv --crossings-1000 $(CLASSES_DIR)/at1000.crossings.tsv \
	    --paths $(CLASSES_DIR)/paths.rpt --paths-json $(CLASSES_DIR)/paths.json \
	    --signoff-1250 $(CLASSES_SIGNOFF_1250)/timing --signoff-1000 $(CLASSES_SIGNOFF_1000)/timing
	magick $(CLASSES_DIR)/slack_1250.svg $(CLASSES_PICTURE)

# A rule set whose reset class also takes clock-gate enables puts an end in two classes, one
# without its SRAM class leaves the SRAM reads in none, and a slack moved by 0.2 ps must part the
# session from sign-off.
timing-classes-bad: $(CLASSES_DIR)/at1250.ends.tsv
	@mkdir -p $(CLASSES_DIR)/bad
	grep -v '^reset .* /ENA\$$' $(CLASSES_RULES) > $(CLASSES_DIR)/bad/overlap.rules
	$(call expect_failure,timing-classes,$(CLASSES_SCRIPT) classify $(CLASSES_DIR)/bad/overlap.rules \
	    $(CLASSES_DIR)/at1250.ends.tsv $(CLASSES_DIR)/at1250.crossings.tsv $(CLASSES_DIR)/bad/overlap,\
	    $(CLASSES_DIR)/bad/overlap.log,in gate and reset in,a reset class that also takes clock-gate enables)
	grep -v '^sram ' $(CLASSES_RULES) | grep -v '^title sram ' > $(CLASSES_DIR)/bad/gap.rules
	$(call expect_failure,timing-classes,$(CLASSES_SCRIPT) classify $(CLASSES_DIR)/bad/gap.rules \
	    $(CLASSES_DIR)/at1250.ends.tsv $(CLASSES_DIR)/at1250.crossings.tsv $(CLASSES_DIR)/bad/gap,\
	    $(CLASSES_DIR)/bad/gap.log,unclassified in .*rd_out,a rule set without its SRAM class)
	awk -F'\t' -v OFS='\t' '$$1 == "u_decision.ram_wdata[23]$$_DFF_P_/D" { $$6 += 0.2 } { print }' \
	    $(CLASSES_DIR)/at1250.ends.tsv > $(CLASSES_DIR)/bad/moved.ends.tsv
	$(call expect_failure,timing-classes,$(CLASSES_SCRIPT) compare "1.25 GHz with one slack moved" \
	    $(CLASSES_DIR)/bad/moved.ends.tsv $(CLASSES_SIGNOFF_1250)/timing/func/SS/sta.tsv,\
	    $(CLASSES_DIR)/bad/moved.log,u_decision.ram_wdata.23.* differs by 0.200 ps,a slack moved by 0.2 ps)

# the same session under the router's own timer, against sign-off's slacks
timing-classes-flow-timer: $(CLASSES_DIR)/at1250.ends.tsv
	@export CLASSES_SDC=constraints/func_1250.sdc CLASSES_OUT=$(CLASSES_DIR)/flow1250; $(CLASSES_SESSION) \
	    $(call PNR,checks/timing_classes.tcl,$(CLASSES_DIR)/flow1250) || { tail -5 $(CLASSES_DIR)/flow1250.log; exit 1; }
	$(CLASSES_SCRIPT) difference $(CLASSES_DIR)/at1250.ends.tsv $(CLASSES_DIR)/flow1250.ends.tsv
