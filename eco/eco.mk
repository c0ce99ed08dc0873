# release 2.1: counters cleared by a write, as a metal-only ECO on release 2.0's routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth

# patched copies of the RTL and the testbench; rtl/ and tb/ stay those of release 2.0
$(ECO_DIR)/src.hash: FORCE
	$(call inputs_hash,$(RTL_FILES) rtl/files.f $(sort $(wildcard tb/*)) $(ECO_PATCHES),)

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

eco-synth: $(ECO_NETLIST_SYNTH)
include eco/bench.mk
