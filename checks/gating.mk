.PHONY: kept-loads kept-groups kept-groups-bad check-gating-lockstep check-gating-lockstep-bad eq-gating eq-gating-bad

# release 3.0, whose kept groups' loads were measured as released, and against which the gating is
# proved with the port mend
GATING_REFERENCE_COMMIT := 94d3cba
GATING_DIR := build/gating

gating_released_sources = rm -rf $(1) && mkdir -p $(1) && git archive $(GATING_REFERENCE_COMMIT) rtl models | tar -x -C $(1)
gating_reference_sources = $(call gating_released_sources,$(1)) && $(call port_mend,$(1))

# loads of release 3.0's kept groups in the power window of each grade, each group counted at the
# edges of its own clock
KEPT_LOADS_DIR := $(GATING_DIR)/kept_loads
KEPT_LOADS_PROBE := checks/tb/measure_window.sv checks/tb/power_window_tb.sv checks/tb/kept_loads.sv
window_of = +window_from_ns=$(shell sed -n 's/^from_ns *= *\([0-9.]*\).*/\1/p' $(1)) \
    +window_to_ns=$(shell sed -n 's/^to_ns *= *\([0-9.]*\).*/\1/p' $(1))

$(KEPT_LOADS_DIR)/kept_loads_tb: $(BENCH_SOURCES) $(KEPT_LOADS_PROBE)
	$(call gating_released_sources,$(KEPT_LOADS_DIR)/release)
	cd $(KEPT_LOADS_DIR)/release && verilator $(subst -j 8,-j 4,$(POWER_SIM_FLAGS:power_window_tb=kept_loads_tb)) \
	    -f rtl/files.f -f models/files.f $(addprefix $(CURDIR)/,$(BENCH_SOURCES) $(KEPT_LOADS_PROBE)) \
	    -Mdir obj -o ../../kept_loads_tb > ../build.log 2>&1 || { tail -40 ../build.log; exit 1; }

kept-loads: $(KEPT_LOADS_DIR)/kept_loads_tb
	-timeout 300 $< +test=workload +seed=1 +period_ns=1.0 $(call window_of,$(SIGNOFF_CONFIG)) > $(KEPT_LOADS_DIR)/loads_1000.log 2>&1
	-timeout 300 $< +test=workload +seed=1 +period_ns=0.8 $(call window_of,$(GRADE_SIGNOFF_CONFIG)) > $(KEPT_LOADS_DIR)/loads_1250.log 2>&1
	@grep -c "^kept " $(KEPT_LOADS_DIR)/loads_1000.log $(KEPT_LOADS_DIR)/loads_1250.log

# the table of the run record: loads, and from the build folder of release 3.0's release run
# (KEPT_GROUPS_RUN, with flow/ and signoff/) the power of the 1.0 GHz window, the leaf buffers of the
# routed layout and the feedback muxes of the synthesized netlist, with the gates that each group needs
KEPT_GROUPS_RUN ?=
KEPT_GROUPS_TABLE ?= runs/gating-1.tables.rst
KEPT_GROUPS_GATES := {u_llr.entry_seq, entry_closed_seq, entry_closed_valid} 42

kept-groups: kept-loads
	@test -n "$(KEPT_GROUPS_RUN)" || { echo "kept-groups: FAIL give KEPT_GROUPS_RUN, the build folder of release 3.0's release run"; exit 1; }
	tclsh checks/kept_groups.tcl -loads $(KEPT_LOADS_DIR)/loads_1000.log -loads_1250 $(KEPT_LOADS_DIR)/loads_1250.log \
	    -power $(KEPT_GROUPS_RUN)/signoff/patna_sfe/power/instances.tsv -def $(KEPT_GROUPS_RUN)/flow/16_eco.def \
	    -netlist $(KEPT_GROUPS_RUN)/flow/synth/$(DESIGN_NAME).v -gates '$(KEPT_GROUPS_GATES)' -out $(KEPT_GROUPS_TABLE)

# lockstep of the working tree beside release 3.0 under every testbench run, at both
# grades' clk_core periods and both LANES values, every output port compared at every edge
GATING_LOCKSTEP_DIR := $(GATING_DIR)/lockstep

# the folder $(1) holds current/ when this runs; $(2) is the LANES value
define gating_lockstep_build
	$(call gating_reference_sources,$(1)/release)
	$(call lockstep_rename,$(1)/release,release)
	$(call lockstep_rename,$(1)/current,current)
	grep '^-v ' models/files.f > $(1)/cells.f
	verilator $(LOCKSTEP_FLAGS) +define+SFE_LANES=$(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) -Mdir $(1)/obj -o sfe_tb > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
endef

# the build of LANES $(2) in the folder $(1), from rtl/ with the patch $(3) if one is given
define gating_lockstep_lanes
	rm -rf $(1)
	mkdir -p $(1)/current
	cp -r rtl models $(1)/current/
	$(if $(3),patch -s -p1 -d $(1)/current < $(3))
	$(call gating_lockstep_build,$(1),$(2))
endef

# the four cells side by side in the folder $(1), from the builds in $(1)/lanes4 and $(1)/lanes3, with
# the counter wrap run after the runs of design.json
define gating_lockstep_cells
	@for cell in $(LOCKSTEP_CELLS); do \
	    lanes=$${cell%_*}; period=$${cell#*_}; \
	    $(call in_background,$(1)/cell_$$cell,$(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_WRAP=yes \
	        LOCKSTEP_CELL_BUILD=$(1)/lanes$$lanes LOCKSTEP_CELL_PERIOD=$$period LOCKSTEP_CELL_LOGS=$(1)/cell_$$cell/log) \
	done; \
	wait
	@status=0; \
	for cell in $(LOCKSTEP_CELLS); do \
	    lanes=$${cell%_*}; period=$${cell#*_}; \
	    echo "== LANES $$lanes, clk_core $$period ns"; \
	    grep -E "^(PASS|FAIL) |LOCKSTEP MISMATCH|^lockstep:" $(1)/cell_$$cell.log; \
	    $(call passed,$(1)/cell_$$cell) || status=1; \
	done; \
	exit $$status
endef

check-gating-lockstep:
	rm -rf $(GATING_LOCKSTEP_DIR)/good
	$(call gating_lockstep_lanes,$(GATING_LOCKSTEP_DIR)/good/lanes4,4)
	$(call gating_lockstep_lanes,$(GATING_LOCKSTEP_DIR)/good/lanes3,3)
	$(call gating_lockstep_cells,$(GATING_LOCKSTEP_DIR)/good)
	@echo "gating-lockstep: PASS every run of design.json and the wrap run in step with release 3.0 at LANES 4 and 3, 1.0 and 0.8 ns"

# the bad copy: the gate of the LLR write queue's word opens on llr_write & ~llr_read and misses the
# beats that arrive in a cycle of an LLR bank read, so such a beat is written from the word before it.
# It must fail the lockstep on an output difference at both periods.
GATING_ENABLE_BAD_PATCH := tests/cases/gating_enable_bad.patch

check-gating-lockstep-bad:
	rm -rf $(GATING_LOCKSTEP_DIR)/bad
	$(call gating_lockstep_lanes,$(GATING_LOCKSTEP_DIR)/bad/lanes4,4,$(GATING_ENABLE_BAD_PATCH))
	@status=0; \
	for period in $(DECISION_PERIODS); do \
	    $(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_BUILD=$(GATING_LOCKSTEP_DIR)/bad/lanes4 \
	        LOCKSTEP_CELL_PERIOD=$$period LOCKSTEP_CELL_LOGS=$(GATING_LOCKSTEP_DIR)/bad/period_$$period \
	        > $(GATING_LOCKSTEP_DIR)/bad/period_$$period.log 2>&1 \
	        && { echo "$$period ns: every run passed on the bad copy"; status=1; continue; }; \
	    grep -E "^FAIL " $(GATING_LOCKSTEP_DIR)/bad/period_$$period.log | sed "s/^/$$period ns: /"; \
	    grep -q "LOCKSTEP MISMATCH" $(GATING_LOCKSTEP_DIR)/bad/period_$$period/*.log \
	        || { echo "$$period ns: the runs failed, but on no output difference"; status=1; }; \
	    grep -h -m 1 "LOCKSTEP MISMATCH" $(GATING_LOCKSTEP_DIR)/bad/period_$$period/*.log | head -1 | sed "s/^/$$period ns: /"; \
	done; \
	if [ $$status = 0 ]; then echo "gating-lockstep-bad: PASS the lockstep failed on the bad copy at both periods"; \
	else echo "gating-lockstep-bad: FAIL"; exit 1; fi

# every unit but those that the gating changed against release 3.0: the equivalence check on the
# whole top with sfe_llr_ingress and sfe_prb_buffer black boxes on both sides, compared at their pins
EQ_GATING_BOXES := sfe_llr_ingress sfe_prb_buffer
EQ_GATING_DIR = $(realpath build)/gating/eq
EQ_GATING_BAD_DIR = $(realpath build)/gating/eq_bad

define eq_gating_netlist
	sed -E -e 's/, scan_out\);$$/);/' -e '/^  output \[15:0\] scan_out;$$/d' -e 's/\.Y\(scan_out\[[0-9]+\]\)/.Y()/' $(1) > $(2)
	test $$(diff $(1) $(2) | grep -c '^<') -eq 18
endef

# the folder $(1) takes the proof of the RTL in the folder $(2)
define eq_gating
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/synth
	$(call gating_reference_sources,$(1)/release)
	$(call RELEASE_REFERENCE,$(1)/in/reference.v,$(1)/release/rtl/*.v,$(EQ_GATING_BOXES)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	SYNTH_DIR=$(1)/synth SYNTH_THREADS=4 SYNTH_BLACKBOX="$(EQ_GATING_BOXES)" SYNTH_FILES="$$(ls $(2)/*.v | sort)" \
	    $(call SYNTH,$(1)/synth/synth) || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(call eq_gating_netlist,$(1)/synth/$(DESIGN_NAME).v,$(1)/in/placed.v)
	cp -r $(1)/synth/stages $(1)/in/stages
	$(call EQUIV_SETUP,$(1),$(SS_LIBS) $(MACRO_LIBS))
endef

eq-gating: EQUIV_THREADS = 4
eq-gating:
	$(call eq_gating,$(EQ_GATING_DIR),$(realpath rtl))
	$(call EQUIV,$(EQ_GATING_DIR)) || { tail -20 $(EQ_GATING_DIR)/equivalence.log; echo "eq-gating: FAIL"; exit 1; }
	@$(call EQUIV_VERDICT,$(EQ_GATING_DIR))
	@echo "eq-gating: PASS every unit but $(EQ_GATING_BOXES) is equivalent to release 3.0"

# the bad copy gives the LLR ingress box llr_tvalid ANDed with llr_tlast, a difference at a pin of
# a box; it must come out not equivalent, with the difference at that pin
EQ_GATING_BAD_PATCH := tests/cases/gating_wiring_bad.patch

eq-gating-bad: EQUIV_THREADS = 4
eq-gating-bad:
	rm -rf $(EQ_GATING_BAD_DIR).source
	mkdir -p $(EQ_GATING_BAD_DIR).source
	cp -r rtl $(EQ_GATING_BAD_DIR).source/
	patch -s -p1 -d $(EQ_GATING_BAD_DIR).source < $(EQ_GATING_BAD_PATCH)
	$(call eq_gating,$(EQ_GATING_BAD_DIR),$(EQ_GATING_BAD_DIR).source/rtl)
	@status=0; ( $(call EQUIV,$(EQ_GATING_BAD_DIR)) ) || status=$$?; \
	$(call EQUIV_VERDICT,$(EQ_GATING_BAD_DIR)); \
	if [ $$status -ne 1 ]; then echo "eq-gating-bad: FAIL exit $$status on the bad copy, not 1"; exit 1; fi; \
	$(call EQUIV_DIFFERENCE,$(EQ_GATING_BAD_DIR)) | grep "u_llr.llr_tvalid" \
	    || { echo "eq-gating-bad: FAIL the difference is not at the LLR ingress's llr_tvalid"; exit 1; }
	@echo "eq-gating-bad: PASS the bad copy is not equivalent to release 3.0"

# a probe log without the count of the packer's output word must fail
KEPT_GROUPS_BAD = tclsh checks/kept_groups.tcl -loads $(KEPT_LOADS_DIR)/bad/loads_1000.log \
    -loads_1250 $(KEPT_LOADS_DIR)/loads_1250.log -power $(KEPT_GROUPS_RUN)/signoff/patna_sfe/power/instances.tsv \
    -def $(KEPT_GROUPS_RUN)/flow/16_eco.def -netlist $(KEPT_GROUPS_RUN)/flow/synth/$(DESIGN_NAME).v \
    -gates '$(KEPT_GROUPS_GATES)' -out $(KEPT_LOADS_DIR)/bad/table.rst

kept-groups-bad: kept-loads
	@test -n "$(KEPT_GROUPS_RUN)" || { echo "kept-groups-bad: FAIL give KEPT_GROUPS_RUN, the build folder of release 3.0's release run"; exit 1; }
	@mkdir -p $(KEPT_LOADS_DIR)/bad
	grep -v '^kept u_packer.out_data ' $(KEPT_LOADS_DIR)/loads_1000.log > $(KEPT_LOADS_DIR)/bad/loads_1000.log
	$(call expect_failure,kept-groups,$(KEPT_GROUPS_BAD),$(KEPT_LOADS_DIR)/bad/check.log,^kept-groups: FAIL no count of u_packer.out_data,\
	    a probe log without the count of u_packer.out_data)
