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

# the change restated over nets of release 2.0 and synthesized alone from the kinds of the spare
# cells, the RVT cells that flow/settings.tcl names; every other cell of the RVT libraries is left out
export ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH_DIR)/sfe_eco_patch.v
ECO_PATCH_LIBS := $(call ss_libs,R)
ECO_SPARE_CELLS := INVx1 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x2 BUFx4
ECO_PATCH_DONT_USE = $(filter-out $(ECO_SPARE_CELLS:%=%_ASAP7_75t_R),$(shell for lib in $(ECO_PATCH_LIBS); do \
    gzip -cdf $$lib | sed -n 's/^ *cell *( *"*\([A-Za-z0-9_]*\)"* *).*/\1/p'; done))

$(ECO_DIR)/patch.hash: FORCE
	$(call inputs_hash,eco/patch.v eco/patch.sdc $(SYNTH_SCRIPTS),$(ECO_PATCH_LIBS) $(ECO_SPARE_CELLS) $(SYNTH_EFFORT))

$(ECO_PATCH_NETLIST): $(ECO_DIR)/patch.hash
	rm -rf $(ECO_PATCH_DIR)
	mkdir -p $(ECO_PATCH_DIR)
	DESIGN_NAME=sfe_eco_patch SYNTH_DIR=$(ECO_PATCH_DIR) SYNTH_FILES=eco/patch.v SYNTH_SDC=eco/patch.sdc \
	    SYNTH_LIBS="$(ECO_PATCH_LIBS)" SYNTH_DONT_USE="$(ECO_PATCH_DONT_USE)" \
	    $(call SYNTH,$(ECO_PATCH_DIR)/synth) || { tail -20 $(ECO_PATCH_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(ECO_PATCH_DIR)/synth.log)

.PHONY: eco-patch
eco-patch: $(ECO_PATCH_NETLIST)

# layout: the patch mapped onto the spare cells of release 2.0's routed database, and only the
# changed nets routed
export ECO_START_DB := $(ROUTED)
export ECO_FLOW := $(ECO_DIR)/flow
export ECO_MAP_DIR := $(ECO_FLOW)/map
ECO_SCRIPTS := eco/settings.tcl $(FLOW_COMMON) $(LATE_COMMON) $(HOOKS)

$(ECO_FLOW)/map.hash: $(ROUTED) $(ECO_PATCH_NETLIST) FORCE
	$(call inputs_hash,$(ROUTED_DEF) $(FLOW_DIR)/handoff/$(DESIGN_NAME).v $(ECO_PATCH_NETLIST) eco/map_spares.py,)

$(ECO_MAP_DIR)/mapping.tsv: $(ECO_FLOW)/map.hash $(FLOW_DIR)/handoff/views.done
	rm -rf $(ECO_MAP_DIR)
	mkdir -p $(ECO_MAP_DIR)
	python3 eco/map_spares.py $(FLOW_DIR)/handoff/$(DESIGN_NAME).v $(ROUTED_DEF) $(ECO_PATCH_NETLIST) $(ECO_MAP_DIR) \
	    > $(ECO_MAP_DIR)/map.log 2>&1 || { cat $(ECO_MAP_DIR)/map.log; exit 1; }
	@cat $(ECO_MAP_DIR)/map.log

$(ECO_FLOW)/metal_route.hash: $(ECO_MAP_DIR)/mapping.tsv FORCE
	$(call inputs_hash,$(ROUTED) $(ECO_MAP_DIR)/mapping.tsv $(ECO_MAP_DIR)/takes.tsv eco/metal.tcl $(ECO_SCRIPTS),$(PLATFORM_TEXT))

$(ECO_FLOW)/metal_route.odb: $(ECO_FLOW)/metal_route.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/metal.tcl,$(ECO_FLOW)/logs/metal_route) \
	    || { tail -20 $(ECO_FLOW)/logs/metal_route.log; exit 1; }

.PHONY: eco-map eco-route
eco-map: $(ECO_MAP_DIR)/mapping.tsv
eco-route: $(ECO_FLOW)/metal_route.odb

# timing on the extracted routes, one corner a session, the fast one first
$(ECO_FLOW)/metal_fast.odb: export REPAIR_CORNER := fast
$(ECO_FLOW)/metal_slow.odb: export REPAIR_CORNER := slow

$(ECO_FLOW)/metal_fast.hash: $(ECO_FLOW)/metal_route.odb FORCE
	$(call inputs_hash,$(ECO_FLOW)/metal_route.odb eco/metal_timing.tcl $(ECO_SCRIPTS),$(PLATFORM_TEXT))

$(ECO_FLOW)/metal_slow.hash: $(ECO_FLOW)/metal_fast.odb FORCE
	$(call inputs_hash,$(ECO_FLOW)/metal_fast.odb eco/metal_timing.tcl $(ECO_SCRIPTS),$(PLATFORM_TEXT))

$(ECO_FLOW)/metal_%.odb: $(ECO_FLOW)/metal_%.hash
	@mkdir -p $(ECO_FLOW)/logs
	FLOW_DIR=$(ECO_FLOW) $(call PNR,eco/metal_timing.tcl,$(ECO_FLOW)/logs/metal_$*) \
	    || { tail -20 $(ECO_FLOW)/logs/metal_$*.log; exit 1; }
	@grep -E "ends fail|limits:" $(ECO_FLOW)/logs/metal_$*.log

.PHONY: eco-timing
eco-timing: $(ECO_FLOW)/metal_slow.odb

# the last stage of the ECO, which the views and checks of LAYOUT=eco read
ECO_FINAL := $(ECO_FLOW)/metal_slow.odb

# picture of the changed region: the used spares, the moved tie cells and the wires of the
# rerouted nets
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_PICTURE_LISTS = $(addprefix $(ECO_REPORTS)/,metal_used_spares.txt metal_tie_cells.txt metal_changed_nets.txt)

doc/metal_region.png: $(ECO_FINAL) flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_FINAL:.odb=.def) $@ $(ECO_PICTURE_LISTS)

.PHONY: eco-picture
eco-picture: doc/metal_region.png

include eco/bench.mk

# the workload of the patched testbench keeps decisions 1 and 220 at the edges of the power window
# of the ECO's configuration
ECO_WINDOW_CONFIG ?= $(ECO_SIGNOFF_CONFIG)
ECO_WINDOW_DIR := $(ECO_DIR)/window
eco_window_ns = $(shell sed -n 's/^$(1) *= *\([0-9.]*\).*/\1/p' $(ECO_WINDOW_CONFIG))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

$(ECO_WINDOW_DIR)/power_window_tb: $(ECO_SRC)/applied $(POWER_PROBE) models/files.f
	@mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(@D)/rtl.f
	verilator $(POWER_SIM_FLAGS) -f $(@D)/rtl.f -f models/files.f $(ECO_BENCH_FILES) $(POWER_PROBE) \
	    -Mdir $(@D)/obj -o ../power_window_tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

.PHONY: eco-window eco-window-bad
eco-window: $(ECO_WINDOW_DIR)/power_window_tb
	-timeout 300 $< $(POWER_WORKLOAD) > $(ECO_WINDOW_DIR)/run.log 2>&1
	tclsh checks/power_window.tcl -log $(ECO_WINDOW_DIR)/run.log -decisions $(POWER_DECISIONS)
	@first=$$(sed -n 's/^decision 1 at \([0-9.]*\) ns$$/\1/p' $(ECO_WINDOW_DIR)/run.log); \
	last=$$(sed -n 's/^decision $(POWER_DECISIONS) at \([0-9.]*\) ns$$/\1/p' $(ECO_WINDOW_DIR)/run.log); \
	from="$(call eco_window_ns,from_ns)"; to="$(call eco_window_ns,to_ns)"; \
	if [ -n "$$from" ] && [ -n "$$to" ] && awk "BEGIN { exit !($$first == $$from && $$last == $$to) }"; then \
	    echo "eco-window: PASS decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, as in $(ECO_WINDOW_CONFIG)"; \
	else \
	    echo "eco-window: FAIL decisions 1 and $(POWER_DECISIONS) at $$first and $$last ns, window of $(ECO_WINDOW_CONFIG) '$$from' to '$$to' ns"; \
	    exit 1; \
	fi

# a window that starts one clk_core cycle late must fail
eco-window-bad: $(ECO_WINDOW_DIR)/power_window_tb
	@mkdir -p $(ECO_WINDOW_DIR)
	$(call expect_failure,eco-window,$(MAKE) --no-print-directory eco-window ECO_WINDOW_CONFIG=tests/cases/eco_window_bad.toml,\
	    $(ECO_WINDOW_DIR)/bad.log,^eco-window: FAIL decisions 1 and 220 at 1569.500 and 4197.500 ns,\
	    tests/cases/eco_window_bad.toml)
