# patna_sfe_wide, release 3.1 with two fakeram7_256x256 IQ banks in place of four fakeram_256x128,
# built by make VARIANT=wide TARGET in a folder of its own. These settings are read before the
# Makefile's own and take their place; everything else is release 3.1's.

WIDE_FLOW_DIR ?= build/wide/flow
override FLOW_DIR := $(WIDE_FLOW_DIR)
override LAYOUT_BUILD := build/wide

# the wide PRB buffer and SRAM wrapper in place of release 3.1's, as the derivative's file list
# names them
override RTL_FILES := $(sort $(shell cat rtl/wide/files.f))
override MACROS := fakeram7_256x256 fakeram_256x64 fakeram7_64x28
export MODEL_LIST := models/files_wide.f
export RTL_LIST := rtl/wide/files.f
export SRAM_COUNT := 7

# the layout settings read over flow/settings.tcl, and an input of every stage
export VARIANT_SETTINGS := flow/settings_wide.tcl
override FLOW_COMMON := flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS) flow/clock_domains.tcl

# signed off at 1.0 GHz alone; synthesis and repair still aim at 0.8 ns, as for release 3.1
override SIGNOFF_CONFIG := signoff/patna_sfe_wide.toml
override SIGNOFF_LIMITS := signoff/patna_sfe_wide.limits.toml
override SPEED_GRADES := 1000
override GRADE_SIGNOFF_CONFIG :=
override SIGNOFF_DIR := build/wide/signoff

# the derivative takes release 3.1's place, so its pins and frozen ports come from release 3.1's
# abstract, with the same typed core
override PIN_REFERENCE := $(shell sed -n "s/^set pin_reference //p" flow/settings_wide.tcl)
override PIN_REFERENCE_DEF := build/reference/patna_sfe_3.1_pins.def
override LAYOUT_TITLE := patna_sfe_wide layout
override RELEASE_DIR := release/wide-1.1

# for check-floorplan-bad: the placed layout with the east IQ bank one grid step further east, which
# widens the channel and narrows the east strip by that step
WIDE_BAD_BANK := u_buffer.u_iq_bank1.u_macro

define floorplan_bad_variant
	awk '$$2 == "$(WIDE_BAD_BANK)" && $$6 == "(" { $$7 += 432; moved++ } { print } END { exit moved != 1 }' \
	    $(LAYOUT_PLACED_DEF) > $(BAD_ROUTED)/iq_moved.def
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(BAD_ROUTED)/iq_moved.def \
	    CHECK_ROUTED_DEF=$(COUNTED_DEF) CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	    $(CHECK_FLOORPLAN) > $(BAD_ROUTED)/iq_moved.log 2>&1
	@grep "^FAIL iq_channel:" $(BAD_ROUTED)/iq_moved.log || { echo "not caught: the IQ channel one step wider"; exit 1; }
	@grep "^FAIL east_strip:" $(BAD_ROUTED)/iq_moved.log || { echo "not caught: the east strip one step narrower"; exit 1; }
	@! grep "^FAIL" $(BAD_ROUTED)/iq_moved.log | grep -v -E "^FAIL (iq_channel|east_strip|keepout):" \
	    || { echo "failed for another reason: the IQ bank moved"; exit 1; }
endef

# Trial layouts of the IQ channel, each through the detailed route in a folder of its own from the
# derivative's netlist, with the congestion map and the pictures of placement and congestion:
# make VARIANT=wide channel-trial CHANNEL=19.022. The width of the settings is the derivative's
# own build.
.PHONY: channel-trial channel-pictures
SET_CHANNEL := $(shell sed -n "s/^set iq_channel //p" flow/settings_wide.tcl)
CHANNEL ?= $(SET_CHANNEL)
CHANNEL_DIR = build/wide/channel_$(CHANNEL)
CHANNEL_FLOW = $(if $(filter $(SET_CHANNEL),$(CHANNEL)),$(FLOW_DIR),$(CHANNEL_DIR)/flow)
CHANNEL_PICTURE = doc/wide_trial_$(subst .,p,$(CHANNEL))

channel-trial: $(NETLIST)
ifeq ($(CHANNEL),$(SET_CHANNEL))
	$(MAKE) --no-print-directory VARIANT=wide congestion-map
else
	mkdir -p $(CHANNEL_DIR)/flow
	printf 'source flow/settings_wide.tcl\nset iq_channel %s\n' $(CHANNEL) > $(CHANNEL_DIR)/settings.new
	cmp -s $(CHANNEL_DIR)/settings.new $(CHANNEL_DIR)/settings.tcl || mv $(CHANNEL_DIR)/settings.new $(CHANNEL_DIR)/settings.tcl
	cp -a $(SYNTH_DIR) $(FLOW_DIR)/synth.hash $(CHANNEL_DIR)/flow/
	$(MAKE) --no-print-directory VARIANT=wide WIDE_FLOW_DIR=$(CHANNEL_DIR)/flow VARIANT_SETTINGS=$(CHANNEL_DIR)/settings.tcl \
	    congestion-map
endif

channel-pictures:
	$(PYTHON_EXE) flow/placement_picture.py $(CHANNEL_FLOW)/9_place.def $(CHANNEL_PICTURE)_placement.png
	$(PYTHON_EXE) flow/placement_picture.py $(CHANNEL_FLOW)/12_global_route.def $(CHANNEL_PICTURE)_congestion.png \
	    congestion $(CHANNEL_FLOW)/reports/congestion_map.tsv

# own checks of the derivative's layout, as release 3.1's at 1.0 GHz, and the proofs of its buffer
# against release 3.1; the function checks of release 3.1's own RTL stay with release 3.1
override OWN_ONCE_CHECKS := check-floorplan check-floorplan-bad check-reset-x check-reset-x-bad check-divider \
    check-divider-bad check-scan check-scan-bad check-slvt check-slvt-bad spare-report spare-report-bad \
    check-spare-protection check-spare-protection-bad recover-floor-bad check-wide-lockstep check-wide-lockstep-bad \
    check-wide-assertions-bad check-wide-buffer-drop check-wide-buffer-drop-bad wide-reset-random wide-reset-random-bad \
    wide-bank-accesses wide-bank-accesses-bad eq-wide eq-wide-bad wide-scan-root wide-scan-root-bad

# window, enable shares and kept groups of the workload on the derivative's RTL, in a folder of its own
POWER_RTL_LIST := rtl/wide/files.f
POWER_MODEL_LIST := models/files_wide.f
override POWER_CHECK_DIR := build/wide/checks/power
override POWER_SHARE_COUNTERS := checks/tb/sfe_clock_gate.sv checks/tb/fakeram_counted.sv checks/tb/fakeram7_256x256_counted.sv
POWER_SPLIT_RUN ?= build/wide/signoff/patna_sfe_wide

# the specification's gate table is release 3.1's; the derivative's table is written from its shares
override GATE_TABLE := build/wide/checks/gated_groups.rst

# pictures of the derivative's routed layout for the documents, beside release 3.1's
.PHONY: wide-pictures

wide-pictures: $(ROUTED) flow/picture.tcl flow/placement_picture.py
	PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=doc/wide_layout.png PICTURE_RESOLUTION=0.4 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/wide_layout_picture.log 2>&1
	$(PYTHON_EXE) flow/placement_picture.py $(ROUTED_DEF) doc/wide_vt.png vt
