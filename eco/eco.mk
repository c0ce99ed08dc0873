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

include eco/bench.mk
