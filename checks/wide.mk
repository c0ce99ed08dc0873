.PHONY: check-wide-lockstep check-wide-lockstep-bad check-wide-assertions-bad wide-lockstep-bad-runs wide-drop-run \
    wide-bank-accesses wide-bank-accesses-bad eq-wide eq-wide-bad

# release 3.1, beside which the derivative is proved
WIDE_RELEASE_COMMIT := 46a44a8
WIDE_DESIGN := design_wide.json
WIDE_MODEL_LIST := models/files_wide.f
WIDE_CHECK_DIR := build/wide_checks
WIDE_PERIOD := 1.0

wide_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_DESIGN)"))["files"]))')
wide_release_sources = rm -rf $(1) && mkdir -p $(1) && git archive $(WIDE_RELEASE_COMMIT) rtl models | tar -x -C $(1)

# the derivative's RTL and models flat in the folder $(1), with file lists laid out as release 3.1's,
# so that the lockstep's renaming and the bad copies' patches see one rtl/ and one models/
define wide_sources
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/models
	cp $(wide_rtl_files) $(1)/rtl/
	test $$(ls $(1)/rtl | wc -l) -eq $(words $(wide_rtl_files))
	for file in $(notdir $(wide_rtl_files)); do echo rtl/$$file; done > $(1)/rtl/files.f
	cp $$(grep -v '^-' $(WIDE_MODEL_LIST)) $(1)/models/
	{ grep -v '^-' $(WIDE_MODEL_LIST) | xargs -n 1 basename | sed 's|^|models/|'; grep '^-v ' $(WIDE_MODEL_LIST); } > $(1)/models/files.f
endef

# lockstep of the derivative beside release 3.1: the testbench in sfe_tb and the drop run in
# sfe_drop_tb, each around the same two designs
WIDE_LOCKSTEP_DIR := $(WIDE_CHECK_DIR)/lockstep
WIDE_LOCKSTEP_FLAGS := $(subst -j 8,-j 3,$(BENCH_FLAGS))
WIDE_DROP_FLAGS := $(subst --top-module sfe_tb,--top-module sfe_drop_tb,$(WIDE_LOCKSTEP_FLAGS))
WIDE_DROP_BENCH := checks/tb/sfe_drop_tb.sv
WIDE_DROP_SIZES := 2,6,10
WIDE_DROP_PROBES := 3,7,11
WIDE_DROP_RUN = +seed=21 +drop_sizes=$(WIDE_DROP_SIZES) +probe_sizes=$(WIDE_DROP_PROBES) +period_ns=$(WIDE_PERIOD)
WIDE_DROP_SECONDS ?= 600

# the build of LANES $(2) in the folder $(1), from the derivative with the patch $(3) if one is given
define wide_lockstep_build
	rm -rf $(1)
	$(call wide_sources,$(1)/current)
	$(if $(3),patch -s -p1 -d $(1)/current < $(3))
	$(call wide_release_sources,$(1)/release)
	$(call lockstep_rename,$(1)/release,release)
	$(call lockstep_rename,$(1)/current,current)
	grep '^-v ' models/files.f > $(1)/cells.f
	verilator $(WIDE_LOCKSTEP_FLAGS) +define+SFE_LANES=$(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) -Mdir $(1)/obj -o sfe_tb > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
	verilator $(WIDE_DROP_FLAGS) +define+SFE_LANES=$(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) $(WIDE_DROP_BENCH) -Mdir $(1)/drop_obj -o sfe_drop_tb > $(1)/drop_build.log 2>&1 \
	    || { tail -40 $(1)/drop_build.log; exit 1; }
endef

# both LANES builds side by side in the folder $(1), three compile jobs each
define wide_lockstep_builds
	@mkdir -p $(1)
	@for lanes in 4 3; do \
	    $(call in_background,$(1)/build_$$lanes,$(MAKE) --no-print-directory wide-lockstep-build WIDE_BUILD_DIR=$(1)/lanes$$lanes \
	        WIDE_BUILD_LANES=$$lanes WIDE_BUILD_PATCH=$(2)) \
	done; \
	wait; \
	status=0; \
	for lanes in 4 3; do $(call passed,$(1)/build_$$lanes) || { tail -20 $(1)/build_$$lanes.log; status=1; }; done; \
	exit $$status
endef

.PHONY: wide-lockstep-build
wide-lockstep-build:
	$(call wide_lockstep_build,$(WIDE_BUILD_DIR),$(WIDE_BUILD_LANES),$(WIDE_BUILD_PATCH))

# the drop run of the build in WIDE_DROP_BUILD, logged to WIDE_DROP_LOG; it passes on BENCH PASS with
# the lockstep armed and no output difference
wide-drop-run:
	@mkdir -p $(dir $(WIDE_DROP_LOG))
	@start=$$(date +%s); \
	timeout $(WIDE_DROP_SECONDS) $(WIDE_DROP_BUILD)/drop_obj/sfe_drop_tb $(WIDE_DROP_RUN) > $(WIDE_DROP_LOG) 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^DROP" $(WIDE_DROP_LOG); \
	if [ "$$(grep -v '^- ' $(WIDE_DROP_LOG) | tail -n 1)" = "BENCH PASS" ] && grep -q "^LOCKSTEP comparing" $(WIDE_DROP_LOG) \
	    && ! grep -q "LOCKSTEP MISMATCH\|^BENCH FAIL\|%Error" $(WIDE_DROP_LOG); then \
	    echo "PASS  drops $(WIDE_DROP_RUN) $$seconds s"; \
	else \
	    echo "FAIL  drops $(WIDE_DROP_RUN) $$seconds s  $(WIDE_DROP_LOG)"; \
	    grep -m 3 "LOCKSTEP MISMATCH\|^ERROR\|%Error" $(WIDE_DROP_LOG); \
	    exit 1; \
	fi

# every run of design.json and the wrap run at 1.0 ns, and the drop run, at LANES 4 and 3
check-wide-lockstep: WIDE_START := $(shell date +%s)
check-wide-lockstep:
	rm -rf $(WIDE_LOCKSTEP_DIR)/good
	$(call wide_lockstep_builds,$(WIDE_LOCKSTEP_DIR)/good)
	@dir=$(WIDE_LOCKSTEP_DIR)/good; \
	for lanes in 4 3; do \
	    $(call in_background,$$dir/cell_$$lanes,$(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_WRAP=yes \
	        LOCKSTEP_CELL_BUILD=$$dir/lanes$$lanes LOCKSTEP_CELL_PERIOD=$(WIDE_PERIOD) LOCKSTEP_CELL_LOGS=$$dir/cell_$$lanes/log) \
	    $(call in_background,$$dir/drop_$$lanes,$(MAKE) --no-print-directory wide-drop-run \
	        WIDE_DROP_BUILD=$$dir/lanes$$lanes WIDE_DROP_LOG=$$dir/drop_$$lanes/drops.log) \
	done; \
	wait; \
	status=0; \
	for lanes in 4 3; do \
	    echo "== LANES $$lanes, clk_core $(WIDE_PERIOD) ns"; \
	    grep -E "^(PASS|FAIL) |LOCKSTEP MISMATCH|^lockstep:" $$dir/cell_$$lanes.log; \
	    $(call passed,$$dir/cell_$$lanes) || status=1; \
	    grep -E "^(PASS|FAIL) |^DROP|LOCKSTEP MISMATCH|^ERROR" $$dir/drop_$$lanes.log; \
	    $(call passed,$$dir/drop_$$lanes) || status=1; \
	done; \
	seconds=$$(( $$(date +%s) - $(WIDE_START) )); \
	if [ $$status = 0 ]; then echo "wide-lockstep: PASS every run of design.json, the wrap run and the drop run in step with release 3.1 at LANES 4 and 3 in $$seconds s"; \
	else echo "wide-lockstep: FAIL in $$seconds s"; fi; \
	exit $$status
