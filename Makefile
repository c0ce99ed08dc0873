export DESIGN_NAME := patna_sfe

# a derivative is built with make VARIANT=NAME, whose settings flow/NAME.mk gives
VARIANT ?=
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
endif

FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
PLACED := $(FLOW_DIR)/9_place.odb

RTL_FILES := $(sort $(wildcard rtl/*.v))
FUNC_SDC := constraints/func.sdc
# synthesis and every layout stage build to the 1.25 GHz grade; FUNC_SDC stays the 1.0 GHz grade's
# for the checks and the hand-off
FLOW_SDC := constraints/func_1250.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_LIMITS := signoff/$(DESIGN_NAME).limits.toml

include tools/tools.mk
include tb/bench.mk
include tb/checks.mk
include tb/period.mk
include checks/checks.mk
include checks/power.mk
include checks/equivalence.mk
include checks/decision.mk
include constraints/grades.mk
include checks/timing_classes.mk
include checks/closure.mk
include checks/power_split.mk
include checks/clock_tree.mk
include checks/gating.mk
include checks/wide.mk
include flow/recover.mk
include checks/congestion.mk
include checks/bank_drop.mk

# platform

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# RVT gives the port drivers of the constraints; LVT and SLVT serve the late paths
VT_FLAVORS := R L SL
ss_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x28

export SS_LIBS := $(foreach vt,$(VT_FLAVORS),$(call ss_libs,$(vt)))
export FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# the smallest cells crowd the pins; scan flops come in by the swap; DFFHQx4 and the
# asynchronous and latch cells have no scan twin
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

PLATFORM_TEXT := $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS)

# synthesis

export SYNTH_DIR SYNTH_THREADS SYNTH_EFFORT
export SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export SYNTH_DONT_USE := $(DONT_USE_CELLS)
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_SDC := $(FLOW_SDC)
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_KEEP_CELLS := *u_icg *u_mux *u_select_inv *u_buf *u_tie_high *u_tie_low

# layout

export FLOW_DIR FLOW_THREADS NETLIST HOOK_DIR FUNC_SDC FLOW_SDC SHIFT_SDC
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/clock_domains.tcl
LATE_COMMON := flow/corners.tcl flow/extract.tcl $(FLOW_SDC) $(SHIFT_SDC)
# the layout after the power recovery, which the views, the checks and sign-off read
export ROUTED_STAGE := 17_recover
ROUTED := $(FLOW_DIR)/$(ROUTED_STAGE).odb
ROUTED_DEF := $(FLOW_DIR)/$(ROUTED_STAGE).def

.DELETE_ON_ERROR:
.PHONY: all synth outline floorplan place cts route gds handoff check-clock-report check-clock-report-bad \
    check-crossing-report check-crossing-report-bad signoff feed-points feed-points-bad grid-tracks layout-picture timing check-constraints-bad check-floorplan check-floorplan-bad eq early ci ci-sources ci-flow \
    tools-present picture clean FORCE

all: place

# a stage runs again when the content of its inputs changes, not their dates; the new hash is
# written under a name of its own, since the makes of two layouts may run side by side
define inputs_hash
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new \
	    && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(FLOW_DIR)/synth.hash: FORCE
	$(call inputs_hash,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPTS),$(PLATFORM_TEXT) $(SYNTH_EFFORT) $(SYNTH_KEEP_CELLS))

$(NETLIST): $(FLOW_DIR)/synth.hash
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call SYNTH,$(SYNTH_DIR)/synth) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# outline for the aimed starting utilization, from the synthesized netlist; the flow itself takes
# the fixed outline of the settings
outline: $(NETLIST) flow/outline.tcl
	@mkdir -p $(FLOW_DIR)/logs
	$(call PNR,flow/outline.tcl,$(FLOW_DIR)/logs/outline) || { tail -20 $(FLOW_DIR)/logs/outline.log; exit 1; }
	@cat $(FLOW_DIR)/reports/outline.txt

# layout stages, each from the database of the one before
define stage
$(FLOW_DIR)/$(1).hash: $(3) FORCE
	$$(call inputs_hash,$(3) flow/$(2).tcl $(FLOW_COMMON) $(HOOKS) $(4),$(PLATFORM_TEXT))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).hash
	@mkdir -p $(FLOW_DIR)/logs
	$$(call PNR,flow/$(2).tcl,$(FLOW_DIR)/logs/$(1)) || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),$(FLOW_SDC)))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
PIN_REFERENCE := $(shell sed -n "s/^set pin_reference //p" flow/settings.tcl)
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb,$(PIN_REFERENCE)))
$(eval $(call stage,4_taps,taps,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_pdn,pdn,$(FLOW_DIR)/4_taps.odb))
$(eval $(call stage,6_scan_swap,scan_swap,$(FLOW_DIR)/5_pdn.odb))
$(eval $(call stage,7_global_place,global_place,$(FLOW_DIR)/6_scan_swap.odb,$(FLOW_SDC)))
$(eval $(call stage,7_spares,spares,$(FLOW_DIR)/7_global_place.odb,flow/spare_plan.tcl))
$(eval $(call stage,8_scan_stitch,scan_stitch,$(FLOW_DIR)/7_spares.odb))
$(eval $(call stage,9_place,place,$(FLOW_DIR)/8_scan_stitch.odb,$(FLOW_SDC)))
$(eval $(call stage,10_cts,cts,$(FLOW_DIR)/9_place.odb,$(LATE_COMMON)))
$(eval $(call stage,11_cts_repair,cts_repair,$(FLOW_DIR)/10_cts.odb,$(LATE_COMMON) flow/repair.tcl))
$(eval $(call stage,12_global_route,global_route,$(FLOW_DIR)/11_cts_repair.odb,$(LATE_COMMON) flow/repair.tcl))
$(eval $(call stage,13_route,detail_route,$(FLOW_DIR)/12_global_route.odb,$(LATE_COMMON)))
$(eval $(call stage,14_fill,fill,$(FLOW_DIR)/13_route.odb,$(LATE_COMMON)))
$(eval $(call stage,15_clock_eco,clock_eco,$(FLOW_DIR)/14_fill.odb,$(LATE_COMMON)))
$(eval $(call stage,16_eco_fast,eco,$(FLOW_DIR)/15_clock_eco.odb,$(LATE_COMMON) flow/repair.tcl))
$(eval $(call stage,16_eco,eco,$(FLOW_DIR)/16_eco_fast.odb,$(LATE_COMMON) flow/repair.tcl))

# the round on the routes times one corner a session, each session a stage of its own
$(FLOW_DIR)/16_eco_fast.odb: export REPAIR_CORNER := fast
$(FLOW_DIR)/16_eco.odb: export REPAIR_CORNER := slow

floorplan: $(FLOW_DIR)/6_scan_swap.odb

place: $(PLACED)

cts: $(FLOW_DIR)/11_cts_repair.odb

route: $(ROUTED)

# the layout that the views and the own checks read
LAYOUT_TITLE := release 3.2 layout
LAYOUT_BUILD := build
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_ROUTED := $(ROUTED)
LAYOUT_DEF := $(ROUTED_DEF)
LAYOUT_PLACED := $(PLACED)
LAYOUT_PLACED_DEF := $(FLOW_DIR)/9_place.def
LAYOUT_RTL := .
LAYOUT_SOURCES := pin-reference
RELEASE_DIR := release/3.2

# the die, core and signal pins of release 3.0's abstract, the start of sign-off's frozen check
# The abstract gives no core. Every release since 1.1 keeps release 1.1's core, typed in here from
# the integration notes (Changes from release 1.0) and not taken from the flow's settings, so that
# the frozen check and the floorplan check hold the layout to it.
RELEASE_CORE := 2.16 2.16 218.70 108.27 393
PIN_REFERENCE_DEF := build/reference/$(DESIGN_NAME)_3.0_pins.def

.PHONY: pin-reference
pin-reference:
	@mkdir -p $(dir $(PIN_REFERENCE_DEF))
	python3 flow/abstract_pins_def.py --core "$(RELEASE_CORE)" $(PIN_REFERENCE) $(PIN_REFERENCE_DEF)

# final views: GDS from the routed DEF and the kit's cells, and the hand-off views

GDS := $(LAYOUT_DIR)/$(DESIGN_NAME).gds
export CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(GDS): $(LAYOUT_ROUTED) flow/gds.py
	@mkdir -p $(LAYOUT_DIR)/logs
	$(PYTHON_EXE) flow/gds.py $(LAYOUT_DEF) $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/gds.log

gds: $(GDS)

# speed grades of the one layout, named by clk_core in MHz, with the functional constraints and the
# suffix of the views and reports of each; the 1.0 GHz grade keeps release 2.1's names, so that a
# chip that took release 2.1 swaps its views file for file
SPEED_GRADES := 1250 1000
GRADE_SDC_1250 := constraints/func_1250.sdc
GRADE_SDC_1000 := constraints/func.sdc
GRADE_SUFFIX_1250 := _1250
GRADE_SUFFIX_1000 :=
GRADE_TITLE_1250 := 1.25 GHz
GRADE_TITLE_1000 := 1.0 GHz
grade_stem = $(DESIGN_NAME)$(GRADE_SUFFIX_$(1))
grade_period_ps = $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' $(GRADE_SDC_$(1)))

# the grade of the own checks that depend on the period, such as make check-crossing-report GRADE=1250
GRADE ?= 1000
ifeq ($(filter $(GRADE),$(SPEED_GRADES)),)
$(error GRADE is $(GRADE), not one of $(SPEED_GRADES))
endif
GRADE_FUNC_SDC = $(GRADE_SDC_$(GRADE))
GRADE_SUFFIX = $(GRADE_SUFFIX_$(GRADE))
GRADE_STEM = $(call grade_stem,$(GRADE))
GRADE_PERIOD_PS = $(call grade_period_ps,$(GRADE))
OTHER_GRADE = $(firstword $(filter-out $(GRADE),$(SPEED_GRADES)))

# The abstract, the netlist and the parasitics of each corner serve both grades. Each grade has its
# constraints per mode and a timing model per corner, written from its own functional constraints.
# The timing models are timed without the drivers of the ports, which belong to the level above,
# and each corner has a session of its own.
export HANDOFF_DIR := $(LAYOUT_DIR)/handoff
grade_views = $(foreach view,func.sdc shift.sdc slow.lib fast.lib,$(call grade_stem,$(1))_$(view))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME)_slow.spef \
    $(DESIGN_NAME)_fast.spef $(foreach grade,$(SPEED_GRADES),$(call grade_views,$(grade))))
HANDOFF_GRADES := $(foreach grade,$(SPEED_GRADES),$(call grade_stem,$(grade)):$(GRADE_SDC_$(grade)))
handoff_session = FLOW_DIR=$(LAYOUT_DIR) $(call PNR,flow/handoff.tcl,$(LAYOUT_DIR)/logs/handoff_$(1)) \
    || { tail -5 $(LAYOUT_DIR)/logs/handoff_$(1).log; exit 1; }

$(HANDOFF_DIR)/views.done: $(LAYOUT_ROUTED) flow/handoff.tcl flow/corners.tcl \
        $(foreach grade,$(SPEED_GRADES),$(GRADE_SDC_$(grade))) $(SHIFT_SDC)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)/logs
	HANDOFF_PART=abstract $(call handoff_session,abstract)
	for corner in slow fast; do \
	    HANDOFF_PART=parasitics HANDOFF_CORNER=$$corner $(call handoff_session,parasitics_$$corner); \
	done
	for grade in $(HANDOFF_GRADES); do \
	    stem=$${grade%%:*}; sdc=$${grade#*:}; \
	    grep -v set_driving_cell $$sdc > $(HANDOFF_DIR)/$${stem}_views.sdc; \
	    HANDOFF_PART=constraints HANDOFF_STEM=$$stem FUNC_SDC=$$sdc FLOW_SDC=$$sdc $(call handoff_session,$${stem}_constraints); \
	    for corner in slow fast; do \
	        HANDOFF_PART=model HANDOFF_STEM=$$stem HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/$${stem}_views.sdc \
	            $(call handoff_session,$${stem}_$$corner); \
	    done; \
	done
	ls $(HANDOFF_VIEWS) > /dev/null
	touch $@

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(GDS) $(HANDOFF_DIR)/views.done
	cp $(GDS) $@

handoff: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	@ls -l $(HANDOFF_DIR)

# text views for chip integration, kept in the release's folder and compared with their rebuild by the
# sign-off run of each grade; GDS and SPEF stay build products, listed with their checksums in the
# folder's MANIFEST.rst, which also names the grade of each view
.PHONY: release-views release-notes release-notes-bad handoff-trial handoff-trial-bad
RELEASE_VIEWS := $(DESIGN_NAME).v $(DESIGN_NAME).lef $(foreach grade,$(SPEED_GRADES),$(call grade_views,$(grade)))
RELEASE_BUILT := $(DESIGN_NAME).gds $(DESIGN_NAME)_slow.spef $(DESIGN_NAME)_fast.spef
RELEASE_GRADES := $(foreach grade,$(SPEED_GRADES),$(call grade_stem,$(grade)) $(call grade_period_ps,$(grade)))
RELEASE_RUN ?=
RELEASE_COMMIT ?=
RELEASE_NOTES = tclsh flow/release_notes.tcl -release '$(notdir $(RELEASE_DIR))' -layout '$(LAYOUT_TITLE)' \
    -grades '$(RELEASE_GRADES)' -built '$(addprefix $(HANDOFF_DIR)/,$(RELEASE_BUILT))'

release-views: $(HANDOFF_DIR)/views.done $(RELEASE_EXTRA)
	mkdir -p $(RELEASE_DIR)
	for view in $(RELEASE_VIEWS); do \
	    head -1 $(HANDOFF_DIR)/$$view | grep -q "Generated by make handoff" \
	        || { echo "$(HANDOFF_DIR)/$$view does not begin with its generated-file line"; exit 1; }; \
	    cp $(HANDOFF_DIR)/$$view $(RELEASE_DIR)/$$view; \
	done
	$(if $(RELEASE_EXTRA),cp $(RELEASE_EXTRA) $(RELEASE_DIR)/)

release-notes: handoff release-views
	$(RELEASE_NOTES) -run '$(RELEASE_RUN)' -commit '$(RELEASE_COMMIT)' -out $(RELEASE_DIR)/MANIFEST.rst \
	    -committed '$(addprefix $(RELEASE_DIR)/,$(RELEASE_VIEWS))'

# the manifest must refuse views of the other grade under this grade's names: the 1.25 GHz grade's
# functional constraints and slow timing model replaced by the 1.0 GHz grade's
RELEASE_BAD_DIR = $(LAYOUT_DIR)/release_bad

release-notes-bad: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	rm -rf $(RELEASE_BAD_DIR)
	mkdir -p $(RELEASE_BAD_DIR)
	cd $(HANDOFF_DIR) && cp $(RELEASE_VIEWS) $(CURDIR)/$(RELEASE_BAD_DIR)/
	cp $(HANDOFF_DIR)/$(call grade_stem,1000)_func.sdc $(RELEASE_BAD_DIR)/$(call grade_stem,1250)_func.sdc
	cp $(HANDOFF_DIR)/$(call grade_stem,1000)_slow.lib $(RELEASE_BAD_DIR)/$(call grade_stem,1250)_slow.lib
	$(call expect_failure,release-notes,$(RELEASE_NOTES) -run bad -commit bad -out $(RELEASE_BAD_DIR)/MANIFEST.rst \
	    -committed '$(addprefix $(RELEASE_BAD_DIR)/,$(RELEASE_VIEWS))',\
	    $(RELEASE_BAD_DIR)/notes.log,^release-notes: FAIL .*$(call grade_stem,1250)_func.sdc has clk_core at $(call grade_period_ps,1000) ps. not the $(call grade_period_ps,1250) ps of the 1.25 GHz grade,\
	    the 1.0 GHz grade's func SDC and slow model under the 1.25 GHz grade's names)
	@grep -q "^release-notes: FAIL .*$(call grade_stem,1250)_slow.lib holds library $(call grade_stem,1000)_slow" $(RELEASE_BAD_DIR)/notes.log \
	    || { cat $(RELEASE_BAD_DIR)/notes.log; echo "release-notes-bad: FAIL not caught: the slow model of the other grade"; exit 1; }

# a new user's trial of the hand-off views of one grade: each timing model under a wrapper in a
# fresh open timer, one corner a session; the constraints of each mode on the netlist; the GDS
# against the LEF. Each grade has folders of its own.
TRIAL_DIR = $(LAYOUT_DIR)/trial$(GRADE_SUFFIX)
TRIAL_BAD_DIR = $(LAYOUT_DIR)/trial_bad$(GRADE_SUFFIX)
TRIAL_SECONDS ?= 900
TRIAL_MODEL = TRIAL_WRAPPER=tests/cases/handoff_wrapper.v TRIAL_SDC=$(1)/handoff_wrapper.sdc \
    timeout $(TRIAL_SECONDS) openroad -no_splash -threads 4 -exit checks/handoff_model.tcl
TRIAL_CONSTRAINTS = timeout $(TRIAL_SECONDS) $(call PNR,checks/handoff_constraints.tcl,$(1))
TRIAL_GDS = timeout $(TRIAL_SECONDS) $(PYTHON_EXE) checks/handoff_gds.py
TRIAL_PARTS := model_slow model_fast constraints_func constraints_shift gds

# The wrapper's constraints are committed at 1.0 GHz; each grade's trial clocks the wrapper at the
# grade's own clk_core period, which the grade's functional constraints give.
define trial_wrapper
	@mkdir -p $(1)
	sed 's/^\(create_clock -name clk_core -period\) [0-9.]* /\1 $(GRADE_PERIOD_PS) /' tests/cases/handoff_wrapper.sdc \
	    > $(1)/handoff_wrapper.sdc
	@grep -q "^create_clock -name clk_core -period $(GRADE_PERIOD_PS) " $(1)/handoff_wrapper.sdc \
	    || { echo "handoff-trial: FAIL no clk_core period of grade $(GRADE) in $(1)/handoff_wrapper.sdc"; exit 1; }
endef

# a part passes only when the last line of its log is its verdict PASS
define trial_verdict
	@status=0; \
	for part in $(2); do \
	    grep -hE "^[a-z]+( [a-z]+)?: (PASS|FAIL) " $(1)/$$part.log; \
	    last=$$(grep -v '^$$' $(1)/$$part.log | tail -n 1); \
	    case "$$last" in \
	        *": VERDICT PASS") ;; \
	        *": VERDICT FAIL") status=1 ;; \
	        *) tail -n 5 $(1)/$$part.log; echo "$$part: FAIL no verdict"; status=1 ;; \
	    esac; \
	done; \
	if [ $$status = 0 ]; then echo "handoff-trial: PASS $(GRADE_TITLE_$(GRADE))"; else echo "handoff-trial: FAIL $(GRADE_TITLE_$(GRADE))"; fi; \
	exit $$status
endef

handoff-trial: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	rm -rf $(TRIAL_DIR)
	$(call trial_wrapper,$(TRIAL_DIR))
	-TRIAL_CORNER=slow TRIAL_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef TRIAL_LIB=$(HANDOFF_DIR)/$(GRADE_STEM)_slow.lib \
	    TRIAL_LIBRARY=$(GRADE_STEM)_slow TRIAL_FIGURES=$(TRIAL_DIR)/model_slow.txt \
	    $(call TRIAL_MODEL,$(TRIAL_DIR)) > $(TRIAL_DIR)/model_slow.log 2>&1
	-TRIAL_CORNER=fast TRIAL_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef TRIAL_LIB=$(HANDOFF_DIR)/$(GRADE_STEM)_fast.lib \
	    TRIAL_LIBRARY=$(GRADE_STEM)_fast TRIAL_FIGURES=$(TRIAL_DIR)/model_fast.txt TRIAL_REFERENCE=$(TRIAL_DIR)/model_slow.txt \
	    $(call TRIAL_MODEL,$(TRIAL_DIR)) > $(TRIAL_DIR)/model_fast.log 2>&1
	-for mode in func shift; do \
	    period=$$([ $$mode = func ] && echo $(GRADE_PERIOD_PS)); \
	    TRIAL_MODE=$$mode TRIAL_PERIOD=$$period TRIAL_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	        TRIAL_SDC=$(HANDOFF_DIR)/$(GRADE_STEM)_$$mode.sdc $(call TRIAL_CONSTRAINTS,$(TRIAL_DIR)/constraints_$$mode); \
	done
	-$(TRIAL_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(TRIAL_DIR)/gds.log 2>&1
	$(call trial_verdict,$(TRIAL_DIR),$(TRIAL_PARTS))

# each part on a bad copy of one view, written by tests/cases/handoff_bad.tcl: a LEF 8 um taller
# than the layout, a slow model without the pin mac_tvalid, and functional constraints with a line
# for a port that the block lacks; and, where the layout has a second grade, the slow model and
# functional constraints of the other grade in place of this grade's. Each must fail, and for that
# reason.
handoff-trial-bad: $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	rm -rf $(TRIAL_BAD_DIR)
	tclsh tests/cases/handoff_bad.tcl $(HANDOFF_DIR) $(TRIAL_BAD_DIR) $(GRADE_STEM)
	$(call trial_wrapper,$(TRIAL_BAD_DIR))
	-TRIAL_CORNER=slow TRIAL_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef TRIAL_LIB=$(TRIAL_BAD_DIR)/$(GRADE_STEM)_slow.lib \
	    TRIAL_LIBRARY=$(GRADE_STEM)_slow TRIAL_FIGURES=$(TRIAL_BAD_DIR)/model_slow.txt \
	    $(call TRIAL_MODEL,$(TRIAL_BAD_DIR)) > $(TRIAL_BAD_DIR)/model_slow.log 2>&1
	-TRIAL_MODE=func TRIAL_PERIOD=$(GRADE_PERIOD_PS) TRIAL_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	    TRIAL_SDC=$(TRIAL_BAD_DIR)/$(GRADE_STEM)_func.sdc $(call TRIAL_CONSTRAINTS,$(TRIAL_BAD_DIR)/constraints_func)
	-$(TRIAL_GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(TRIAL_BAD_DIR)/$(DESIGN_NAME).lef > $(TRIAL_BAD_DIR)/gds.log 2>&1
	$(if $(OTHER_GRADE),-TRIAL_CORNER=slow TRIAL_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef TRIAL_LIB=$(HANDOFF_DIR)/$(call grade_stem,$(OTHER_GRADE))_slow.lib \
	    TRIAL_LIBRARY=$(GRADE_STEM)_slow TRIAL_FIGURES=$(TRIAL_BAD_DIR)/model_grade.txt \
	    $(call TRIAL_MODEL,$(TRIAL_BAD_DIR)) > $(TRIAL_BAD_DIR)/model_grade.log 2>&1)
	$(if $(OTHER_GRADE),-TRIAL_MODE=func TRIAL_PERIOD=$(GRADE_PERIOD_PS) TRIAL_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	    TRIAL_SDC=$(HANDOFF_DIR)/$(call grade_stem,$(OTHER_GRADE))_func.sdc $(call TRIAL_CONSTRAINTS,$(TRIAL_BAD_DIR)/constraints_grade))
	@for part in model_slow constraints_func gds $(if $(OTHER_GRADE),model_grade constraints_grade); do \
	    grep -hE "^[a-z]+( [a-z]+)?: FAIL " $(TRIAL_BAD_DIR)/$$part.log; \
	    grep -v '^$$' $(TRIAL_BAD_DIR)/$$part.log | tail -n 1 | grep -q ": VERDICT FAIL$$" \
	        || { echo "$$part: FAIL no failing verdict on its bad view"; exit 1; }; \
	done
	@grep -q "^model slow: FAIL .* 1 missing from the Liberty cell (mac_tvalid)" $(TRIAL_BAD_DIR)/model_slow.log \
	    || { echo "not caught: the missing Liberty pin"; exit 1; }
	@grep -q "^constraints func: FAIL read_sdc .*apb_pstrb" $(TRIAL_BAD_DIR)/constraints_func.log \
	    || { echo "not caught: the constraint on a missing port"; exit 1; }
	@grep -q "^gds: FAIL outline on DIEAREA .* LEF SIZE [0-9.]* BY [0-9.]*" $(TRIAL_BAD_DIR)/gds.log \
	    || { echo "not caught: the LEF SIZE"; exit 1; }
	$(if $(OTHER_GRADE),@grep -q "^model slow: FAIL .* holds library $(call grade_stem,$(OTHER_GRADE))_slow$(comma) not $(GRADE_STEM)_slow" \
	    $(TRIAL_BAD_DIR)/model_grade.log || { echo "not caught: the slow model of the other grade"; exit 1; })
	$(if $(OTHER_GRADE),@grep -q "^constraints func: FAIL clk_core period $(call grade_period_ps,$(OTHER_GRADE)) ps$(comma) not the $(GRADE_PERIOD_PS) ps of the grade" \
	    $(TRIAL_BAD_DIR)/constraints_grade.log || { echo "not caught: the functional constraints of the other grade"; exit 1; })
	@echo "handoff-trial-bad: PASS every part failed on its bad view, $(GRADE_TITLE_$(GRADE))"

# delays of the routed block for the timed divider simulation, on the hand-off parasitics, each
# grade's from its own constraints and each corner in a session of its own
.PHONY: sdf
grade_sdf_dir = $(LAYOUT_DIR)/sdf$(GRADE_SUFFIX_$(1))
SDF_DIR = $(call grade_sdf_dir,$(GRADE))
SDF_FILES = $(foreach grade,$(SPEED_GRADES),$(foreach corner,slow fast,$(call grade_sdf_dir,$(grade))/$(DESIGN_NAME)_$(corner).sdf))

define grade_sdf
$(call grade_sdf_dir,$(1))/$(DESIGN_NAME)_%.sdf: $(HANDOFF_DIR)/views.done flow/sdf.tcl flow/common.tcl $(GRADE_SDC_$(1))
	@mkdir -p $$(@D)
	FLOW_DIR=$(LAYOUT_DIR) FUNC_SDC=$(GRADE_SDC_$(1)) SDF_CORNER=$$* SDF_OUT=$$@ $$(call PNR,flow/sdf.tcl,$$(@D)/sdf_$$*) \
	    || { tail -5 $$(@D)/sdf_$$*.log; exit 1; }
endef

$(foreach grade,$(SPEED_GRADES),$(eval $(call grade_sdf,$(grade))))

sdf: $(SDF_FILES)

# clock tree and crossings of the routed block, at each corner, on the extracted views, with the
# functional constraints of the grade that GRADE names; the reports of the 1.25 GHz grade carry its
# suffix, and they name the run given as RUN_NAME, such as make check-crossing-report RUN_NAME=route-4
RUN_NAME ?=

define report_check
$(1): $(HANDOFF_DIR)/views.done checks/$(2).tcl
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	status=0; \
	for corner in slow fast; do \
	    $(3)_DEF=$(LAYOUT_DEF) $(3)_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$$$corner.spef $(3)_SDC=$$(GRADE_FUNC_SDC) \
	    $(3)_CORNER=$$$$corner $(3)_OUT=$(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_$$$$corner.txt $(3)_RUN='$(RUN_NAME)' \
	        openroad -no_splash -exit checks/$(2).tcl > $(LAYOUT_DIR)/logs/$(2)$$(GRADE_SUFFIX)_$$$$corner.log 2>&1 \
	        || { grep -E "^FAIL" $(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_$$$$corner.txt \
	            $(LAYOUT_DIR)/logs/$(2)$$(GRADE_SUFFIX)_$$$$corner.log; status=1; }; \
	done; \
	grep -h "REPORT" $(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_slow.txt $(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_fast.txt; \
	exit $$$$status

# a constraint file that names clk_div4 otherwise leaves that domain and its crossings empty
$(1)-bad: $(HANDOFF_DIR)/views.done checks/$(2).tcl
	@mkdir -p $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs
	sed 's/clk_div4/clk_quarter/g' $$(GRADE_FUNC_SDC) > $(LAYOUT_DIR)/$(2)$$(GRADE_SUFFIX)_bad.sdc
	! $(3)_DEF=$(LAYOUT_DEF) $(3)_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef \
	    $(3)_SDC=$(LAYOUT_DIR)/$(2)$$(GRADE_SUFFIX)_bad.sdc $(3)_CORNER=slow $(3)_OUT=$(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_bad.txt \
	    $(3)_RUN='$(RUN_NAME)' openroad -no_splash -exit checks/$(2).tcl > $(LAYOUT_DIR)/logs/$(2)$$(GRADE_SUFFIX)_bad.log 2>&1
	@grep -q "^FAIL .*LLR word, valid, last, tuser has no" $(LAYOUT_DIR)/reports/$(2)$$(GRADE_SUFFIX)_bad.txt \
	    || { echo "not caught: the empty clk_div4 crossing"; exit 1; }
	@echo "$(2) failed on $(LAYOUT_DIR)/$(2)$$(GRADE_SUFFIX)_bad.sdc, as it must"
endef

$(eval $(call report_check,check-clock-report,clock_report,CLOCK_REPORT))
$(eval $(call report_check,check-crossing-report,crossing_report,CROSSING_REPORT))

# the same reports on a stage before routing, such as make clock-report-tree TREE_STAGE=10_cts, with
# wires estimated from placement; each report is written under the stage's name
TREE_STAGE ?= 12_global_route
.PHONY: clock-report-tree

clock-report-tree: $(FLOW_DIR)/$(TREE_STAGE).odb checks/clock_report.tcl checks/crossing_report.tcl
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	for report in clock_report:CLOCK_REPORT crossing_report:CROSSING_REPORT; do \
	    for corner in slow fast; do \
	        name=$${report%:*}; prefix=$${report#*:}; \
	        env $${prefix}_DEF=$(FLOW_DIR)/$(TREE_STAGE).def $${prefix}_SPEF= $${prefix}_SDC=$(FUNC_SDC) \
	            $${prefix}_CORNER=$$corner $${prefix}_RUN='$(RUN_NAME)' \
	            $${prefix}_OUT=$(FLOW_DIR)/reports/$${name}_$(TREE_STAGE)_$$corner.txt \
	            openroad -no_splash -exit checks/$$name.tcl > $(FLOW_DIR)/logs/$${name}_$(TREE_STAGE)_$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	@status=0; \
	for name in clock_report crossing_report; do \
	    for corner in slow fast; do \
	        out=$(FLOW_DIR)/reports/$${name}_$(TREE_STAGE)_$$corner.txt; echo "$$name, $$corner:"; \
	        grep -hE "^(FAIL|PASS|[A-Z]+ REPORT)" $$out 2>/dev/null || echo "FAIL $$name: no report"; \
	        grep -qE "^[A-Z]+ REPORT PASS" $$out 2>/dev/null || status=1; \
	    done; \
	done; \
	exit $$status

# tables of the crossing report, from the slow and fast reports of make check-crossing-report
.PHONY: crossing-doc
CROSSING_DOC_SUFFIX = $(if $(filter 1250,$(GRADE)),_1250)
CROSSING_DOC_REPORTS = $(foreach corner,slow fast,$(LAYOUT_DIR)/reports/crossing_report$(CROSSING_DOC_SUFFIX)_$(corner).txt)

crossing-doc:
	tclsh checks/crossing_figures.tcl $(CROSSING_DOC_REPORTS) doc/crossing_figures$(CROSSING_DOC_SUFFIX).rst

# sign-off of the one layout at both grades: the sign-off command under the configuration of each
# grade, and the project's own checks; the three parts run side by side, each with a log of its own,
# and none stops another
SIGNOFF_DIR := build/signoff
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)-1250.toml
# Own checks that depend on the clock period run at each grade with its constraints, as jobs named
# CHECK@GRADE; the others run once.
OWN_GRADE_CHECKS := check-clock-report check-clock-report-bad check-crossing-report check-crossing-report-bad \
    check-divider-timed check-divider-timed-bad handoff-trial handoff-trial-bad
OWN_ONCE_CHECKS := check-floorplan check-floorplan-bad check-reset-x check-reset-x-bad check-divider check-divider-bad \
    check-scan check-scan-bad check-slvt check-slvt-bad spare-report spare-report-bad check-spare-protection check-spare-protection-bad \
    check-wrap check-wrap-bad check-downgraded-bad check-version-bad check-clear check-clear-bad check-sinr-edge-bad release-notes-bad \
    check-lockstep-matrix check-lockstep-merge-bad check-gating-lockstep check-gating-lockstep-bad eq-gating eq-gating-bad \
    recover-floor-bad
own_grade_jobs = $(addsuffix @$(1),$(OWN_GRADE_CHECKS))
OWN_CHECKS := $(foreach grade,$(SPEED_GRADES),$(call own_grade_jobs,$(grade))) $(OWN_ONCE_CHECKS)

# the project's own checks of the final netlist and layout
FINAL_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
FINAL_CHECK_FILES = RESET_X_NETLIST=$(FINAL_NETLIST) CHECK_PLACED_NETLIST=$(FINAL_NETLIST) \
    CHECK_SCAN_NETLIST=$(FINAL_NETLIST) SLVT_DESIGN=$(LAYOUT_DEF)

# SIGNOFF_FLAGS takes --record or --release, and RUN_NAME names the run in the reports; both apply
# to both grades. SIGNOFF_CORES is given to each sign-off run and CHECK_JOBS to the own checks, so
# that the parts share the machine.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 5
CHECK_JOBS ?= 2

.PHONY: layout-views own-checks $(addprefix own-,$(OWN_CHECKS))

# every view and source that the checks read, made before the checks run side by side
layout-views: $(GDS) $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(SDF_FILES) $(LAYOUT_SOURCES)

# checks passed of a list of jobs under a title, added to the summary
own_count = count=0; \
    for job in $(2); do \
        if $(call passed,$(CHECK_DIR)/own/$$job); then count=$$((count + 1)); else missed="$$missed $$job"; fi; \
    done; \
    counts="$$counts$${counts:+, }$(1) $$count of $(words $(2))";

own-checks: layout-views
	rm -rf $(CHECK_DIR)/own
	mkdir -p $(CHECK_DIR)/own
	-$(MAKE) --no-print-directory --output-sync=target -j $(CHECK_JOBS) $(addprefix own-,$(OWN_CHECKS))
	@missed=""; counts=""; \
	$(foreach grade,$(SPEED_GRADES),$(call own_count,at $(GRADE_TITLE_$(grade)),$(call own_grade_jobs,$(grade)))) \
	$(call own_count,independent of the period,$(OWN_ONCE_CHECKS)) \
	if [ -z "$$missed" ]; then echo "own checks, $(LAYOUT_TITLE): PASS $$counts"; \
	else echo "own checks, $(LAYOUT_TITLE): FAIL $$counts; missed$$missed"; exit 1; fi

own_check = $(firstword $(subst @, ,$(1)))
own_grade = $(word 2,$(subst @, ,$(1)))
own_title = $(LAYOUT_TITLE)$(if $(call own_grade,$(1)),$(comma) $(GRADE_TITLE_$(call own_grade,$(1))))

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@$(MAKE) --no-print-directory $(call own_check,$*) $(FINAL_CHECK_FILES) $(if $(call own_grade,$*),GRADE=$(call own_grade,$*)) \
	    > $(CHECK_DIR)/own/$*.log 2>&1; \
	status=$$?; \
	echo $$status > $(CHECK_DIR)/own/$*.status; \
	cat $(CHECK_DIR)/own/$*.log; \
	if [ $$status = 0 ]; then echo "$*: passed, $(call own_title,$*)"; else echo "$*: FAILED, $(call own_title,$*)"; fi

# a command in the background, its output in PATH.log and its exit code in PATH.status
in_background = { $(2); echo $$? > $(1).status; } > $(1).log 2>&1 &
passed = [ "$$(cat $(1).status 2>/dev/null)" = 0 ]

SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs

# The derivative is built by a make of its own, with its own build folder and settings.
WIDE_MAKE = $(MAKE) --no-print-directory VARIANT=wide
WIDE_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_wide.toml
WIDE_SIGNOFF_DIR := build/wide/signoff
SIGNOFF_PARTS := $(DESIGN_NAME)-1250 $(DESIGN_NAME) own release-manifest $(DESIGN_NAME)_wide own-wide release-manifest-wide
WIDE_RELEASE_MANIFEST := release/wide-1.1/MANIFEST.rst

# Release 3.2 at both grades and the derivative at 1.0 GHz. Both layouts are built side by side.
# Then the sign-off command under each configuration, the own checks of each layout and the
# comparison of each rebuild with its release's MANIFEST run side by side, each with a log of its
# own, and none stops another.
signoff:
	@test -z "$(VARIANT)" || { echo "make signoff builds and judges release 3.2 and the derivative; run it without VARIANT"; exit 1; }
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	@echo "sign-off of $(LAYOUT_TITLE) at both grades and of the derivative at 1.0 GHz, each part logged in $(SIGNOFF_LOGS)"
	$(call in_background,$(SIGNOFF_LOGS)/layout,$(MAKE) --no-print-directory layout-views) \
	$(call in_background,$(SIGNOFF_LOGS)/layout-wide,$(WIDE_MAKE) layout-views) \
	wait
	@for part in layout layout-wide; do \
	    $(call passed,$(SIGNOFF_LOGS)/$$part) || { tail -20 $(SIGNOFF_LOGS)/$$part.log; echo "FAIL  $$part: the build stopped"; exit 1; }; \
	done
	$(call in_background,$(SIGNOFF_LOGS)/$(DESIGN_NAME)-1250,signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(DESIGN_NAME)-1250) \
	$(call in_background,$(SIGNOFF_LOGS)/$(DESIGN_NAME),signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(DESIGN_NAME)) \
	$(call in_background,$(SIGNOFF_LOGS)/own,$(MAKE) --no-print-directory own-checks) \
	$(call in_background,$(SIGNOFF_LOGS)/release-manifest,$(MAKE) --no-print-directory check-release-manifest check-release-manifest-bad) \
	$(call in_background,$(SIGNOFF_LOGS)/$(DESIGN_NAME)_wide,signoff run $(WIDE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(WIDE_SIGNOFF_DIR)/$(DESIGN_NAME)_wide) \
	$(call in_background,$(SIGNOFF_LOGS)/own-wide,$(WIDE_MAKE) own-checks) \
	$(call in_background,$(SIGNOFF_LOGS)/release-manifest-wide,$(WIDE_MAKE) check-release-manifest check-release-manifest-bad) \
	wait
	@status=0; \
	for part in $(SIGNOFF_PARTS); do \
	    echo; echo "== $$part"; cat $(SIGNOFF_LOGS)/$$part.log; \
	done; \
	echo; \
	for part in $(SIGNOFF_PARTS); do \
	    case $$part in \
	        $(DESIGN_NAME)-1250) title="sign-off of $(GRADE_SIGNOFF_CONFIG), 1.25 GHz" ;; \
	        $(DESIGN_NAME)) title="sign-off of $(SIGNOFF_CONFIG), 1.0 GHz" ;; \
	        own) title="own checks of release 3.2" ;; \
	        release-manifest) title="release 3.2 against $(KEPT_RELEASE_MANIFEST)" ;; \
	        release-manifest-wide) title="the derivative against $(WIDE_RELEASE_MANIFEST)" ;; \
	        $(DESIGN_NAME)_wide) title="sign-off of $(WIDE_SIGNOFF_CONFIG), 1.0 GHz" ;; \
	        own-wide) title="own checks of the derivative" ;; \
	    esac; \
	    verdict=$$(grep -hE '^(SIGNOFF|own checks|release-manifest(-bad)?: (PASS|FAIL))' $(SIGNOFF_LOGS)/$$part.log | tail -n 1); \
	    if $(call passed,$(SIGNOFF_LOGS)/$$part); then \
	        echo "PASS  $$title: $$verdict"; \
	    else \
	        echo "FAIL  $$title: $${verdict:-no verdict} ($(SIGNOFF_LOGS)/$$part.log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

include checks/release_manifest.mk

# feed points of the supplies from the bump plan on the straps of the grid, written as the [power]
# table of the sign-off configuration
feed-points: $(FLOW_DIR)/5_pdn.odb
	SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) $(call PNR,flow/feed_points.tcl,$(FLOW_DIR)/logs/feed_points) \
	    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/feed_points.log; exit 1; }
	@grep -E "^(plan|bump|VDD|VSS)" $(FLOW_DIR)/logs/feed_points.log
	@echo "written: $(FLOW_DIR)/reports/feed_points.toml and the [power] table of $(SIGNOFF_CONFIG)"

# a plan whose columns miss the straps, with rows closer than the bump pitch, must fail on both
# faults and leave the sign-off configuration as it is
BAD_BUMP_PLAN := tests/cases/feed_points_bad.tcl
feed-points-bad: $(FLOW_DIR)/5_pdn.odb
	! BUMP_PLAN=$(BAD_BUMP_PLAN) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) \
	    $(call PNR,flow/feed_points.tcl,$(FLOW_DIR)/logs/feed_points_bad)
	@grep -q "FLOW FAIL: .* bump at .* does not land on" $(FLOW_DIR)/logs/feed_points_bad.log \
	    || { echo "not caught: the bump off its strap"; exit 1; }
	@grep -q "FLOW FAIL: .* bumps at .* apart, under" $(FLOW_DIR)/logs/feed_points_bad.log \
	    || { echo "not caught: the bumps too close"; exit 1; }
	@echo "feed_points failed on $(BAD_BUMP_PLAN), as it must"

# routing tracks of M2 to M7 that the power grid takes
grid-tracks: $(ROUTED)
	$(call PNR,flow/grid_tracks.tcl,$(FLOW_DIR)/logs/grid_tracks) \
	    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/grid_tracks.log; exit 1; }
	@sed -n '/^layer/,$$p' $(FLOW_DIR)/logs/grid_tracks.log

# layout picture for the documents
doc/layout.png: $(ROUTED) flow/picture.tcl
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1

layout-picture: doc/layout.png

# placement picture for the README, from the final DEF of any flow folder
.PHONY: placement-picture
PLACEMENT_DEF ?= $(ROUTED_DEF)

doc/placement.png: $(PLACEMENT_DEF) flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(PLACEMENT_DEF) $@

placement-picture: doc/placement.png

# the routed placement with the spare groups, the version tie pairs and the reach of the local set
.PHONY: spares-picture

doc/spares.png: $(ROUTED) flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(ROUTED_DEF) $@ spares

spares-picture: doc/spares.png

# the routed placement with every cell coloured by its threshold voltage, for the README
.PHONY: vt-picture

doc/vt.png: $(ROUTED) flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(ROUTED_DEF) $@ vt

vt-picture: doc/vt.png

# hold misses of a stage before its repair by class, each corner in a session of its own, and the
# hold buffers of the repaired database; it reads the databases of FLOW_DIR as they stand
.PHONY: hold-classes
HOLD_STAGE ?= 10_cts
HOLD_REPAIRED ?= 16_eco

hold-classes:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	for part in classes:slow classes:fast buffers:fast; do \
	    HOLD_PART=$${part%:*} HOLD_CORNER=$${part#*:} HOLD_STAGE=$(HOLD_STAGE) HOLD_REPAIRED=$(HOLD_REPAIRED) \
	    $(call PNR,flow/hold_classes.tcl,$(FLOW_DIR)/logs/hold_classes_$${part%:*}_$${part#*:}) \
	        || { grep "FLOW FAIL" $(FLOW_DIR)/logs/hold_classes_$${part%:*}_$${part#*:}.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/reports/hold_classes_slow.txt $(FLOW_DIR)/reports/hold_classes_fast.txt \
	    $(FLOW_DIR)/reports/hold_buffers.txt > $(FLOW_DIR)/reports/hold_classes.txt
	@cat $(FLOW_DIR)/reports/hold_classes.txt

# checks of the placed design, timed at the grade that the flow builds to

timing: $(PLACED)
	for mode in func shift; do \
	    TIMING_MODE=$$mode FUNC_SDC=$(FLOW_SDC) $(call PNR,flow/report_timing.tcl,$(FLOW_DIR)/logs/timing_$$mode) \
	        || { tail -5 $(FLOW_DIR)/logs/timing_$$mode.log; exit 1; }; \
	    if grep -E "$(PNR_UNMATCHED)" $(FLOW_DIR)/logs/timing_$$mode.log; then \
	        echo "a constraint of mode $$mode names nothing or does nothing"; exit 1; \
	    fi; \
	done
	@sed -n '/^Setup and hold/,/^clk_core WNS/p' $(FLOW_DIR)/reports/place_timing_func.txt

CHECK_FLOORPLAN = CHECK_LIMITS=$(SIGNOFF_LIMITS) CHECK_CORE="$(RELEASE_CORE)" openroad -no_splash -exit checks/check_floorplan.tcl
CHECK_SPARES_DEF := $(FLOW_DIR)/7_spares.def

# the spare cells and tie pairs are counted in the routed database; CI, which stops at placement,
# counts them in the placed one with FLOORPLAN_COUNTED=placed
FLOORPLAN_COUNTED ?= routed
ifeq ($(FLOORPLAN_COUNTED),placed)
COUNTED_DB := $(PLACED)
COUNTED_DEF := $(FLOW_DIR)/9_place.def
else
COUNTED_DB := $(LAYOUT_ROUTED)
COUNTED_DEF := $(LAYOUT_DEF)
endif

check-floorplan: $(PLACED) $(COUNTED_DB)
	@mkdir -p $(LAYOUT_DIR)/logs
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(LAYOUT_PLACED_DEF) \
	CHECK_ROUTED_DEF=$(COUNTED_DEF) CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	$(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1 \
	    || { grep -E "^(FAIL|CHECK)" $(LAYOUT_DIR)/logs/check_floorplan.log; exit 1; }
	@grep "^CHECK" $(LAYOUT_DIR)/logs/check_floorplan.log

# the bad case must fail on each fault that it holds, and copies of the counted database less one
# spare cell and less one tie cell on that cell alone
BAD_CASE := tests/cases/floorplan_bad
BAD_ROUTED = $(LAYOUT_DIR)/floorplan_bad
BAD_SPARE := spare_grid05_xor2_0
BAD_TIE := u_regs.version_tie\[5\].u_tie_pair.u_tie_high

define floorplan_bad_routed
	tclsh tests/cases/routed_bad.tcl $(COUNTED_DEF) $(BAD_ROUTED)/$(1).def '$(2)'
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(LAYOUT_PLACED_DEF) \
	    CHECK_ROUTED_DEF=$(BAD_ROUTED)/$(1).def CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	    $(CHECK_FLOORPLAN) > $(BAD_ROUTED)/$(1).log 2>&1
	@grep -q "^FAIL $(3):" $(BAD_ROUTED)/$(1).log || { echo "not caught: the missing $(1)"; exit 1; }
	@! grep "^FAIL" $(BAD_ROUTED)/$(1).log | grep -v -E "^FAIL ($(3)|spare_place):" || { echo "failed for another reason: $(1)"; exit 1; }
	@grep -E "^FAIL ($(3)|spare_place):" $(BAD_ROUTED)/$(1).log
endef

check-floorplan-bad: $(PLACED) $(COUNTED_DB)
	@mkdir -p $(LAYOUT_DIR)/logs $(BAD_ROUTED)
	! CHECK_FLOORPLAN_DEF=$(BAD_CASE).def CHECK_PLACED_DEF=$(BAD_CASE).def \
	    CHECK_ROUTED_DEF=$(BAD_CASE).def CHECK_SPARES_DEF=$(BAD_CASE).def \
	    $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/logs/check_floorplan_bad.log 2>&1
	@for fault in $$(cat $(BAD_CASE).expect); do \
	    grep -q "^FAIL $$fault:" $(LAYOUT_DIR)/logs/check_floorplan_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done
	awk '$$1 == "ROW" { $$5 += 270 } { print }' $(LAYOUT_PLACED_DEF) > $(BAD_ROUTED)/core_moved.def
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(BAD_ROUTED)/core_moved.def \
	    CHECK_ROUTED_DEF=$(COUNTED_DEF) CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	    $(CHECK_FLOORPLAN) > $(BAD_ROUTED)/core_moved.log 2>&1
	@grep "^FAIL core:" $(BAD_ROUTED)/core_moved.log || { echo "not caught: the core moved one row north"; exit 1; }
	$(call floorplan_bad_routed,spare,$(BAD_SPARE),spares)
	$(call floorplan_bad_routed,tie,$(BAD_TIE),tie_pairs)
	$(floorplan_bad_flavor)
	$(floorplan_bad_variant)
	@echo "check_floorplan caught every fault of $(BAD_CASE), the core moved one row, the missing spare cell, the missing tie cell and the spare of another Vt"

# a constraint file with an untimed input and a constraint that names nothing must fail
BAD_SDC := tests/cases/constraints_bad.sdc
BAD_SDC_DIR := $(FLOW_DIR)/constraints_bad
check-constraints-bad: $(PLACED)
	rm -rf $(BAD_SDC_DIR)
	mkdir -p $(BAD_SDC_DIR) $(FLOW_DIR)/logs
	cp $(PLACED) $(BAD_SDC_DIR)/
	! TIMING_MODE=func FUNC_SDC=$(BAD_SDC) FLOW_DIR=$(BAD_SDC_DIR) \
	    $(call PNR,flow/report_timing.tcl,$(FLOW_DIR)/logs/constraints_bad)
	@grep -q "missing set_input_delay.*apb_psel" $(BAD_SDC_DIR)/reports/place_timing_func.txt \
	    || { echo "not caught: the untimed input"; exit 1; }
	@grep -qE "$(PNR_UNMATCHED)" $(FLOW_DIR)/logs/constraints_bad.log \
	    || { echo "not caught: the constraint that names nothing"; exit 1; }
	@echo "the timing step caught both faults of $(BAD_SDC)"

# the placed netlist against the RTL, scan held off, in the real build folder
EQ_DIR = $(realpath $(FLOW_DIR))/eq
empty :=
space := $(empty) $(empty)
comma := ,

eq: $(PLACED)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call SYNTH_REFERENCE,$(EQ_DIR)/in/reference.v) > $(EQ_DIR)/reference.log 2>&1
	cp $(FLOW_DIR)/9_place_eq.v $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(call EQUIV_SETUP,$(EQ_DIR),$(SS_LIBS) $(MACRO_LIBS))
	$(call EQUIV,$(EQ_DIR)) || { tail -20 $(EQ_DIR)/equivalence.log; exit 1; }
	@$(call EQUIV_VERDICT,$(EQ_DIR))

# the early sign-off of the placed layout under the configuration of each grade
early: $(PLACED)
	$(if $(GRADE_SIGNOFF_CONFIG),signoff run $(GRADE_SIGNOFF_CONFIG) --early $(FLOW_DIR)/9_place.def --out $(FLOW_DIR)/early-1250)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/9_place.def --out $(FLOW_DIR)/early

# CI stops at placement, so the spare cells and tie pairs are counted there
.PHONY: ci-floorplan ci-wide
ci-floorplan: $(PLACED)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad FLOORPLAN_COUNTED=placed

ci-flow: synth place timing check-constraints-bad ci-floorplan eq early

# continuous integration: sources and bench under sign-off, then the flow through placement
CI_STEPS := ci-sources bench synth place timing check-constraints-bad ci-floorplan eq early \
    check-reset-x check-reset-x-bad check-divider check-divider-bad check-scan check-scan-bad check-slvt check-slvt-bad \
    check-lockstep check-lockstep-bad check-lockstep-coverage-bad check-lockstep-merge-bad eq-units eq-units-bad \
    check-version-bad power-window power-window-bad enable-shares enable-shares-bad \
    check-clear check-clear-bad check-sinr-edge-bad power-window-config power-window-config-bad power-window-1250 \
    check-constraint-grades check-constraint-grades-bad check-period check-period-bad check-port-mend check-port-mend-bad

# the source checks of both grades' configurations, side by side; the 1.25 GHz grade runs the
# testbench at 0.8 ns
CI_SOURCE_CHECKS := lock,design,bench,coverage,mutants
CI_GRADE_CHECKS := lock,design,bench
CI_LOGS := build/ci/logs

ci-sources:
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	$(call in_background,$(CI_LOGS)/$(DESIGN_NAME),signoff run $(SIGNOFF_CONFIG) --only $(CI_SOURCE_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff) \
	$(call in_background,$(CI_LOGS)/$(DESIGN_NAME)-1250,signoff run $(GRADE_SIGNOFF_CONFIG) --only $(CI_GRADE_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-1250) \
	$(call in_background,$(CI_LOGS)/$(DESIGN_NAME)_wide,signoff run $(WIDE_SIGNOFF_CONFIG) --only $(CI_SOURCE_CHECKS) -j $(SIGNOFF_CORES) --out build/ci/signoff-wide) \
	wait
	@status=0; \
	for config in $(SIGNOFF_CONFIG) $(GRADE_SIGNOFF_CONFIG) $(WIDE_SIGNOFF_CONFIG); do \
	    log=$(CI_LOGS)/$$(basename $$config .toml); \
	    echo "== $$config"; cat $$log.log; \
	    $(call passed,$$log) || { echo "ci-sources: FAIL $$config"; status=1; }; \
	done; \
	exit $$status

# the derivative's flow through placement with its floorplan, constraint and scan checks, its
# equivalence check and its early sign-off, and the equivalence of every unit but its buffer with
# release 3.2's; CI runs them beside release 3.2's steps
CI_WIDE_STEPS := synth place timing check-constraints-bad ci-floorplan check-scan eq early eq-wide eq-wide-bad
CI_WIDE_LOG := build/ci/wide

ci-wide:
	$(WIDE_MAKE) $(CI_WIDE_STEPS)

ci:
	@test -z "$(VARIANT)" || { echo "make ci runs release 3.2's steps and the derivative's; run it without VARIANT"; exit 1; }
	@mkdir -p $(dir $(CI_WIDE_LOG))
	@$(call in_background,$(CI_WIDE_LOG),$(MAKE) --no-print-directory ci-wide) \
	status=0; \
	$(MAKE) --no-print-directory $(CI_STEPS) || status=1; \
	wait; \
	echo "== derivative"; cat $(CI_WIDE_LOG).log; \
	$(call passed,$(CI_WIDE_LOG)) || { echo "ci-wide: FAIL ($(CI_WIDE_LOG).log)"; status=1; }; \
	if [ $$status = 0 ]; then echo "ci: $(words $(CI_STEPS) $(CI_WIDE_STEPS)) passed, 0 failed"; \
	else echo "ci: FAIL"; exit 1; fi

tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# picture of a stage, such as make picture STAGE=9_place
STAGE ?= 9_place
picture: $(FLOW_DIR)/$(STAGE).odb
	PICTURE_DEF=$(FLOW_DIR)/$(STAGE).def PICTURE_PNG=$(FLOW_DIR)/$(STAGE).png PICTURE_RESOLUTION=0.2 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

clean:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/eq $(FLOW_DIR)/early \
	    $(BAD_SDC_DIR) $(FLOW_DIR)/*.hash $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.png \
	    $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.sdc $(GDS) $(HANDOFF_DIR) $(RELEASE_BAD_DIR) \
	    $(foreach grade,$(SPEED_GRADES),$(LAYOUT_DIR)/trial$(GRADE_SUFFIX_$(grade)) $(LAYOUT_DIR)/trial_bad$(GRADE_SUFFIX_$(grade)) \
	    $(call grade_sdf_dir,$(grade)))

FORCE:

