# closure of the 1.25 GHz grade: what detailed routing took from the global routes in release 2.0,
# the class table of a flow stage, and a stage timed at both grades

# release 2.0's routed build, read only
ROUTE_LOSS_BUILD ?= /var/cache/patna_sfe/s25/main/flow
ROUTE_LOSS_DIR := build/route_loss
ROUTE_LOSS_ENDS ?= 100
ROUTE_LOSS_RUN = FLOW_DIR=$(ROUTE_LOSS_DIR) ROUTE_LOSS_BUILD=$(ROUTE_LOSS_BUILD) ROUTE_LOSS_PART=$(1) ROUTE_LOSS_STAGE=$(2) \
    $(call PNR,checks/route_loss.tcl,$(ROUTE_LOSS_DIR)/logs/$(2)) || { tail -5 $(ROUTE_LOSS_DIR)/logs/$(2).log; exit 1; }

.PHONY: route-loss

route-loss:
	@mkdir -p $(ROUTE_LOSS_DIR)/logs
	$(call ROUTE_LOSS_RUN,global,12_global_route)
	$(call ROUTE_LOSS_RUN,routed,13_route)
	$(call ROUTE_LOSS_RUN,routed,16_eco)
	python3 checks/route_loss.py $(ROUTE_LOSS_DIR)/reports/route_loss_12_global_route.tsv $(ROUTE_LOSS_ENDS) \
	    $(ROUTE_LOSS_DIR)/reports/route_loss_13_route.tsv $(ROUTE_LOSS_DIR)/reports/route_loss_16_eco.tsv \
	    | tee $(ROUTE_LOSS_DIR)/reports/route_loss.txt

# class table of a flow stage on its own estimate, with the worst path of each class; it reads the
# database as it stands and builds nothing:
# make stage-classes CLASSES_STAGE=11_cts_repair CLASSES_PARASITICS=placement
CLASSES_STAGE ?= 11_cts_repair
CLASSES_PARASITICS ?= placement
STAGE_CLASSES_DIR = $(FLOW_DIR)/classes/$(CLASSES_STAGE)
CLASSES_ON_placement := placement estimate
CLASSES_ON_global_routing := global routes' estimate
CLASSES_ON_extracted := extracted routes
STAGE_CLASSES_RUN = CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_PARASITICS=$(CLASSES_PARASITICS) CLASSES_OUT=$(STAGE_CLASSES_DIR)/$(1) \
    $(call PNR,checks/stage_classes.tcl,$(STAGE_CLASSES_DIR)/$(1)) || { tail -5 $(STAGE_CLASSES_DIR)/$(1).log; exit 1; }

.PHONY: stage-classes

stage-classes:
	@mkdir -p $(STAGE_CLASSES_DIR)
	$(call STAGE_CLASSES_RUN,stage)
	$(CLASSES_SCRIPT) classify $(CLASSES_RULES) $(STAGE_CLASSES_DIR)/stage.ends.tsv $(STAGE_CLASSES_DIR)/stage.crossings.tsv \
	    $(STAGE_CLASSES_DIR)
	CLASSES_PATHS=$(STAGE_CLASSES_DIR)/worst_paths.txt $(call STAGE_CLASSES_RUN,worst)
	$(CLASSES_SCRIPT) table $(CLASSES_RULES) $(STAGE_CLASSES_DIR) \
	    "Setup ends by class, func mode at SS, $(CLASSES_STAGE), $(CLASSES_ON_$(CLASSES_PARASITICS)), clk_core 0.8 ns"

# picture of the routed block for its run record
.PHONY: route-picture

route-picture: $(ROUTED) flow/picture.tcl
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=doc/route_1250.png PICTURE_RESOLUTION=0.4 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit flow/picture.tcl > $(FLOW_DIR)/logs/route_picture.log 2>&1

# a table with a line cut short must stop the comparison, and a rule set without its SRAM class
# must leave a stage's SRAM reads in no class
.PHONY: route-loss-bad stage-classes-bad

route-loss-bad:
	@mkdir -p $(ROUTE_LOSS_DIR)/bad
	awk -F'\t' -v OFS='\t' 'NR == 3 { print $$1, $$2; next } { print }' \
	    $(ROUTE_LOSS_DIR)/reports/route_loss_12_global_route.tsv > $(ROUTE_LOSS_DIR)/bad/cut.tsv
	$(call expect_failure,route-loss,python3 checks/route_loss.py $(ROUTE_LOSS_DIR)/bad/cut.tsv $(ROUTE_LOSS_ENDS) \
	    $(ROUTE_LOSS_DIR)/reports/route_loss_13_route.tsv,$(ROUTE_LOSS_DIR)/bad/cut.log,unread line 3,a table with line 3 cut short)

stage-classes-bad:
	@mkdir -p $(STAGE_CLASSES_DIR)/bad
	grep -v '^sram ' $(CLASSES_RULES) | grep -v '^title sram ' > $(STAGE_CLASSES_DIR)/bad/gap.rules
	$(call expect_failure,timing-classes,$(CLASSES_SCRIPT) classify $(STAGE_CLASSES_DIR)/bad/gap.rules \
	    $(STAGE_CLASSES_DIR)/stage.ends.tsv $(STAGE_CLASSES_DIR)/stage.crossings.tsv $(STAGE_CLASSES_DIR)/bad,\
	    $(STAGE_CLASSES_DIR)/bad/gap.log,unclassified in .*rd_out,a rule set without its SRAM class)
