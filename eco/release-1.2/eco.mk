# release 1.2: the DOWNGRADED counter as a functional ECO on release 1.1's routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources

# patched copies of the RTL and the testbench; rtl/ and tb/ stay those of release 1.1
$(ECO_DIR)/src.hash: FORCE
	$(call inputs_hash,$(RTL_FILES) $(sort $(wildcard tb/*)) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SRC)/applied

# synthesis of the patched RTL, which the ECO netlist is proved against
export ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

$(ECO_DIR)/synth.hash: $(ECO_SRC)/applied FORCE
	$(call inputs_hash,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS),$(PLATFORM_TEXT) $(SYNTH_EFFORT) $(SYNTH_KEEP_CELLS))

$(ECO_NETLIST_SYNTH): $(ECO_DIR)/synth.hash
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_FILES="$(ECO_RTL_FILES)" $(call SYNTH,$(ECO_SYNTH_DIR)/synth) \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(ECO_SYNTH_DIR)/synth.log)

# the change restated over nets of release 1.1, synthesized alone
export ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/sfe_eco_patch.v
ECO_PATCH_SOURCES := eco/patch.v rtl/sfe_clock_gate.v

$(ECO_DIR)/patch.hash: FORCE
	$(call inputs_hash,$(ECO_PATCH_SOURCES) eco/patch.sdc $(SYNTH_SCRIPTS),$(PLATFORM_TEXT) $(SYNTH_EFFORT) $(SYNTH_KEEP_CELLS))

$(ECO_PATCH_NETLIST): $(ECO_DIR)/patch.hash
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	DESIGN_NAME=sfe_eco_patch SYNTH_DIR=$(ECO_PATCH_DIR) SYNTH_FILES="$(ECO_PATCH_SOURCES)" SYNTH_SDC=eco/patch.sdc \
	    $(call SYNTH,$(ECO_PATCH_DIR)/synth) || { tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(ECO_PATCH_DIR)/synth.log)

# layout: the patch placed and routed on release 1.1's routed database, then repaired on its
# own paths
export ECO_START_DB := $(ROUTED)
ECO_FLOW := $(ECO_DIR)/flow
ECO_SCRIPTS := eco/common.tcl eco/settings.tcl $(FLOW_COMMON) $(LATE_COMMON) $(HOOKS)
ECO_ROUTED := $(ECO_FLOW)/eco.odb
ECO_ROUTED_DEF := $(ECO_FLOW)/eco.def

$(ECO_FLOW)/eco_patch.hash: $(ROUTED) $(ECO_PATCH_NETLIST) $(ECO_NETLIST_SYNTH) FORCE
	$(call inputs_hash,$(ROUTED) $(ECO_PATCH_NETLIST) $(ECO_PATCH_DIR)/registers.tsv $(ECO_SYNTH_DIR)/registers.tsv \
	    eco/patch.tcl $(ECO_SCRIPTS),$(PLATFORM_TEXT))

$(ECO_FLOW)/eco_patch.odb: $(ECO_FLOW)/eco_patch.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/patch.tcl,$(ECO_FLOW)/logs/eco_patch) \
	    || { tail -20 $(ECO_FLOW)/logs/eco_patch.log; exit 1; }

$(ECO_FLOW)/eco.hash: $(ECO_FLOW)/eco_patch.odb FORCE
	$(call inputs_hash,$(ECO_FLOW)/eco_patch.odb eco/repair.tcl $(ECO_SCRIPTS),$(PLATFORM_TEXT))

$(ECO_ROUTED): $(ECO_FLOW)/eco.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/repair.tcl,$(ECO_FLOW)/logs/eco) \
	    || { tail -20 $(ECO_FLOW)/logs/eco.log; exit 1; }

.PHONY: eco eco-synth
eco-synth: $(ECO_NETLIST_SYNTH)
eco: $(ECO_ROUTED)

# the ECO netlist against the patched RTL, scan held off, in the real build folder; the copy
# of the netlist has no scan outputs, as the reference has none
ECO_EQ_DIR = $(realpath build)/eco/eq

.PHONY: eco-eq
eco-eq: $(ECO_ROUTED) $(ECO_NETLIST_SYNTH)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(call RELEASE_REFERENCE,$(ECO_EQ_DIR)/in/reference.v,$(ECO_RTL_FILES)) > $(ECO_EQ_DIR)/reference.log 2>&1 \
	    || { tail -20 $(ECO_EQ_DIR)/reference.log; exit 1; }
	ECO_NETLIST_OUT=$(ECO_EQ_DIR)/in/placed.v FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/netlist.tcl,$(ECO_FLOW)/logs/eco_netlist) \
	    || { tail -20 $(ECO_FLOW)/logs/eco_netlist.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	$(call EQUIV_SETUP,$(ECO_EQ_DIR),$(SS_LIBS) $(MACRO_LIBS))
	$(call EQUIV,$(ECO_EQ_DIR)) || { tail -20 $(ECO_EQ_DIR)/equivalence.log; exit 1; }
	@$(call EQUIV_VERDICT,$(ECO_EQ_DIR))

# the same proof on a copy whose average taps 3 and 4 are swapped must fail on a difference that
# the checker found, either as not equivalent or with no answer
ECO_EQ_BAD_DIR = $(realpath build)/eco/eq_bad

.PHONY: eco-eq-bad
eco-eq-bad: $(ECO_ROUTED) $(ECO_NETLIST_SYNTH)
	rm -rf $(ECO_EQ_BAD_DIR)
	mkdir -p $(ECO_EQ_BAD_DIR)/in
	$(call RELEASE_REFERENCE,$(ECO_EQ_BAD_DIR)/in/reference.v,$(ECO_RTL_FILES)) > $(ECO_EQ_BAD_DIR)/reference.log 2>&1 \
	    || { tail -20 $(ECO_EQ_BAD_DIR)/reference.log; exit 1; }
	ECO_NETLIST_OUT=$(ECO_EQ_BAD_DIR)/good.v FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/netlist.tcl,$(ECO_FLOW)/logs/eco_netlist_bad) \
	    || { tail -20 $(ECO_FLOW)/logs/eco_netlist_bad.log; exit 1; }
	python3 tests/cases/eco_netlist_bad.py $(ECO_EQ_BAD_DIR)/good.v $(ECO_EQ_BAD_DIR)/in/placed.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_BAD_DIR)/in/stages
	$(call EQUIV_SETUP,$(ECO_EQ_BAD_DIR),$(SS_LIBS) $(MACRO_LIBS))
	@status=0; ( $(call EQUIV,$(ECO_EQ_BAD_DIR)) ) || status=$$?; \
	$(call EQUIV_VERDICT,$(ECO_EQ_BAD_DIR)); \
	if [ $$status -eq 0 ]; then echo "eco-eq-bad: FAIL the bad copy was proved equivalent"; exit 1; fi; \
	if [ $$status -ne 1 ] && ! $(call EQUIV_DIFFERENCE,$(ECO_EQ_BAD_DIR)) > /dev/null; then \
	    echo "eco-eq-bad: FAIL exit $$status on the bad copy with no difference found"; exit 1; fi
	@echo "eco-eq-bad: PASS the proof of the bad copy failed on a difference"



# picture of the changed region: new and repair cells in red among release 1.1's cells, with the
# wires of the new and rerouted nets by layer
.PHONY: eco-picture
ECO_PICTURE_LISTS = $(addprefix $(ECO_FLOW)/reports/,eco_new_cells.txt eco_repair_cells.txt eco_rerouted.txt \
    eco_repair_rerouted.txt)

doc/eco_region.png: $(ECO_ROUTED) eco/region_picture.py
	$(PYTHON_EXE) eco/region_picture.py $(ECO_ROUTED_DEF) $@ $(ECO_PICTURE_LISTS)

eco-picture: doc/eco_region.png
include eco/bench.mk
