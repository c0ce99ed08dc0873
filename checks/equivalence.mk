.PHONY: check-lockstep check-lockstep-bad

# the bad copy: the gate of the APB read word opens in every cycle of the wait for the core's
# answer instead of at the acknowledge, so apb_prdata takes the new word a cycle or two early, while
# apb_pready is low
GATING_BAD_PATCH := tests/cases/gating_bad.patch
gating_bad_copy = cp -r rtl $(1)/ && patch -s -d $(1) -p1 < $(GATING_BAD_PATCH)

# The mend of the two port faults (latency after a paused PRB at LANES 3, and the words at the MAC
# port in the quiesce phase) is applied to every earlier release that a lockstep or an equivalence
# check sets beside the working tree, so that each still judges only the change that it was written
# for. It is the diff of rtl/sfe_packer.v, rtl/sfe_ingress.v and rtl/patna_sfe.v from commit 387772a
# to 609155e, which mended them, written by git diff; check-port-mend holds it to the working tree.
PORT_MEND_PATCH := tests/cases/port_mend.patch
port_mend = patch -s -p1 -d $(1) < $(PORT_MEND_PATCH)

# the port mend on release 3.1's RTL must give the working tree's three files; the bad case compares
# it with a copy whose withdraw starts one quiesce cycle later
PORT_MEND_DIR := build/port_mend
PORT_MEND_FILES := rtl/sfe_packer.v rtl/sfe_ingress.v rtl/patna_sfe.v
port_mend_compare = status=0; \
    for file in $(PORT_MEND_FILES); do \
        cmp -s $(PORT_MEND_DIR)/release/$$file $(1)/$$file || { echo "port-mend: FAIL $$file of release 3.1 with the mend differs from $(1)/$$file"; status=1; }; \
    done; \
    [ $$status = 0 ] && echo "port-mend: PASS release 3.1 with the mend equals $(1) in $(words $(PORT_MEND_FILES)) files"

.PHONY: check-port-mend check-port-mend-bad
check-port-mend:
	rm -rf $(PORT_MEND_DIR)/release && mkdir -p $(PORT_MEND_DIR)/release
	git archive 46a44a8 rtl | tar -x -C $(PORT_MEND_DIR)/release
	$(call port_mend,$(PORT_MEND_DIR)/release)
	@$(call port_mend_compare,.)

check-port-mend-bad: check-port-mend
	rm -rf $(PORT_MEND_DIR)/bad && mkdir -p $(PORT_MEND_DIR)/bad
	cp -r rtl $(PORT_MEND_DIR)/bad/
	sed -i 's/(quiesce_count >= 3.d5)/(quiesce_count >= 3'"'"'d6)/' $(PORT_MEND_DIR)/bad/rtl/sfe_packer.v
	$(call expect_failure,port-mend,( $(call port_mend_compare,$(PORT_MEND_DIR)/bad) ),$(PORT_MEND_DIR)/bad.log,\
	    rtl/sfe_packer.v of release 3.1 with the mend differs,a packer whose withdraw starts a cycle later)

# release 2.1, built at run time from its commit: release 2.0's RTL with the metal change's RTL patch
# applied, and the port mend
RELEASE_COMMIT_ID := 2fe9943
release_sources = rm -rf $(1) && mkdir -p $(1) && git archive $(RELEASE_COMMIT_ID) rtl models eco/rtl.patch | tar -x -C $(1) \
    && patch -s -p1 -d $(1) < $(1)/eco/rtl.patch && $(call port_mend,$(1))

# lockstep: the working tree's design and release 2.1 side by side under the testbench, each
# under its own module names, with the wrapper in place of the design under test
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_WRAPPER := checks/tb/sfe_lockstep.sv
LOCKSTEP_FLAGS := $(subst -j 8,-j 4,$(BENCH_FLAGS))
LOCKSTEP_SECONDS ?= 300

# every module of a design's rtl and models takes the prefix, and its file list follows
define lockstep_rename
	modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(1)/rtl/*.v $(1)/models/*.v | paste -sd '|'); \
	sed -E -i "s/\b($$modules)\b/$(2)_\1/g" $(1)/rtl/*.v $(1)/models/*.v
	cat $(1)/rtl/files.f $(1)/models/files.f | grep -v '^-' | sed 's|^|$(1)/|' > $(1)/design.f
endef

# the folder $(1) holds current/, the design under test, when this runs; $(2) takes more options of
# the build, such as the LANES value
define lockstep_build
	$(call release_sources,$(1)/release)
	$(call lockstep_rename,$(1)/release,release)
	$(call lockstep_rename,$(1)/current,current)
	grep '^-v ' models/files.f > $(1)/cells.f
	verilator $(LOCKSTEP_FLAGS) $(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) -Mdir $(1)/obj -o sfe_tb > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
endef

# the runs of design.json; a run passes when its last line, before the simulator's own report,
# is BENCH PASS and no output differed. The build is in $(1), and the logs go to $(2) if given.
LOCKSTEP_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

define lockstep_runs
	@mkdir -p $(or $(2),$(1)/log); \
	$(LOCKSTEP_RUNS) | { \
	passed=0; failed=0; \
	while read -r args; do \
	    log=$(or $(2),$(1)/log)/$$(echo $$args | sed 's/ +verilator.*//; s/^+//; s/ +/_/g; s/=/_/g').log; \
	    start=$$(date +%s%N); \
	    timeout $(LOCKSTEP_SECONDS) $(1)/obj/sfe_tb $$args $(BENCH_ARGS) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && grep -q "^LOCKSTEP comparing" $$log \
	        && ! grep -q "LOCKSTEP MISMATCH\|^BENCH FAIL\|%Error" $$log; then \
	        passed=$$((passed + 1)); printf "PASS  %-45s %6.1f s\n" "$$args" $$seconds; \
	    else \
	        failed=$$((failed + 1)); printf "FAIL  %-45s %6.1f s  %s\n" "$$args" $$seconds "$$log"; \
	        grep -m 1 "LOCKSTEP MISMATCH" $$log; \
	    fi; \
	done; \
	echo "lockstep: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]; }
endef

# every run of design.json at the clk_core periods of both grades and at both LANES values, by the
# matrix of checks/decision.mk without its wrap run
check-lockstep:
	$(call lockstep_matrix,$(LOCKSTEP_DIR)/good,no)

check-lockstep-bad:
	rm -rf $(LOCKSTEP_DIR)/bad
	mkdir -p $(LOCKSTEP_DIR)/bad/current
	cp -r models $(LOCKSTEP_DIR)/bad/current/
	$(call gating_bad_copy,$(LOCKSTEP_DIR)/bad/current)
	$(call lockstep_build,$(LOCKSTEP_DIR)/bad)
	@if $(MAKE) --no-print-directory lockstep-bad-runs > $(LOCKSTEP_DIR)/bad/runs.log 2>&1; then \
	    cat $(LOCKSTEP_DIR)/bad/runs.log; echo "lockstep-bad: FAIL every run passed on the bad copy"; exit 1; fi
	@cat $(LOCKSTEP_DIR)/bad/runs.log
	@grep -q "LOCKSTEP MISMATCH" $(LOCKSTEP_DIR)/bad/runs.log \
	    || { echo "lockstep-bad: FAIL the runs failed, but on no output difference"; exit 1; }
	@echo "lockstep-bad: PASS the lockstep failed on the bad copy"

.PHONY: lockstep-bad-runs
lockstep-bad-runs:
	$(call lockstep_runs,$(LOCKSTEP_DIR)/bad)
