.PHONY: check-wide-lockstep check-wide-lockstep-bad check-wide-assertions-bad wide-drop-run \
    wide-bank-accesses wide-bank-accesses-bad eq-wide eq-wide-bad

# release 3.1 with the port mend, release 3.2's RTL (check-port-mend), beside which the derivative is proved
WIDE_RELEASE_COMMIT := 46a44a8
WIDE_DESIGN := design_wide.json
WIDE_MODEL_LIST := models/files_wide.f
WIDE_CHECK_DIR := build/wide_checks
WIDE_PERIOD := 1.0

wide_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WIDE_DESIGN)"))["files"]))')
wide_release_sources = rm -rf $(1) && mkdir -p $(1) && git archive $(WIDE_RELEASE_COMMIT) rtl models | tar -x -C $(1) \
    && $(call port_mend,$(1))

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

# lockstep of the derivative beside release 3.2's RTL: the testbench in sfe_tb and the drop run in
# sfe_drop_tb, each around the same two designs
WIDE_LOCKSTEP_DIR := $(WIDE_CHECK_DIR)/lockstep
WIDE_JOBS ?= 3
WIDE_LOCKSTEP_FLAGS = $(subst -j 8,-j $(WIDE_JOBS),$(BENCH_FLAGS))
WIDE_DROP_FLAGS = $(subst --top-module sfe_tb,--top-module sfe_drop_tb,$(WIDE_LOCKSTEP_FLAGS))
WIDE_DROP_BENCH := checks/tb/sfe_drop_tb.sv
WIDE_DROP_SIZES := 2,6,10
WIDE_DROP_PROBES := 3,7,11
WIDE_DROP_RUN = +seed=21 +drop_sizes=$(WIDE_DROP_SIZES) +probe_sizes=$(WIDE_DROP_PROBES) +period_ns=$(WIDE_PERIOD)
WIDE_DROP_SECONDS ?= 600
WIDE_ACCESS_PROBE := checks/tb/fakeram_accesses.sv

# the build of LANES $(2) in the folder $(1), from the derivative with the patch $(3) if one is given;
# the drop run is left out when $(4) is given, and both designs' IQ macros count their accesses
# when $(5) is given
define wide_lockstep_build
	rm -rf $(1)
	$(call wide_sources,$(1)/current)
	$(if $(3),patch -s -p1 -d $(1)/current < $(3))
	$(call wide_release_sources,$(1)/release)
	$(if $(5),cp $(WIDE_ACCESS_PROBE) $(1)/current/models/fakeram7_256x256.v)
	$(if $(5),cp $(WIDE_ACCESS_PROBE) $(1)/release/models/fakeram_256x128.v)
	$(call lockstep_rename,$(1)/release,release)
	$(call lockstep_rename,$(1)/current,current)
	grep '^-v ' models/files.f > $(1)/cells.f
	verilator $(WIDE_LOCKSTEP_FLAGS) +define+SFE_LANES=$(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) -Mdir $(1)/obj -o sfe_tb > $(1)/build.log 2>&1 \
	    || { tail -40 $(1)/build.log; exit 1; }
	$(if $(4),,verilator $(WIDE_DROP_FLAGS) +define+SFE_LANES=$(2) -f $(1)/release/design.f -f $(1)/current/design.f -f $(1)/cells.f \
	    $(LOCKSTEP_WRAPPER) $(BENCH_SOURCES) $(WIDE_DROP_BENCH) -Mdir $(1)/drop_obj -o sfe_drop_tb > $(1)/drop_build.log 2>&1 \
	    || { tail -40 $(1)/drop_build.log; exit 1; })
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
	$(call wide_lockstep_build,$(WIDE_BUILD_DIR),$(WIDE_BUILD_LANES),$(WIDE_BUILD_PATCH),$(WIDE_BUILD_SKIP_DROP),$(WIDE_BUILD_PROBE))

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
	if [ $$status = 0 ]; then echo "wide-lockstep: PASS every run of design.json, the wrap run and the drop run in step with release 3.2 at LANES 4 and 3 in $$seconds s"; \
	else echo "wide-lockstep: FAIL in $$seconds s"; fi; \
	exit $$status

# bad copies of the derivative, each a patch of its flat copy; each must fail the lockstep or the drop
# run on an output difference at LANES 4 and 1.0 ns:
#   stale_high    the kept high half of the read word loads a cycle late, so an odd RE is served
#                 from the pair before
#   previous_low  a pair is written with the low half of the bank's previous pair
#   join_stall    the join holds an even RE while its bank's pair waits (the ingress, the buffer and
#                 the top change)
# A copy that keeps the pending flag past an even RE, while the odd RE's set still wins, was taken
# off this list. It writes the next pair once with the dropped PRB's high half and again whole after
# the odd RE, so every word ends as the buffer's, which is no fault. The lost_pair copy is not listed
# either, because an even RE never meets a pending pair from the ports and that copy passes every
# run here. The unit drop bench fails it.
WIDE_BAD_DIR := $(WIDE_CHECK_DIR)/bad
WIDE_BAD_COPIES := stale_high previous_low join_stall

# the runs of one copy: $(1) is its folder, with the build in lanes4/
define wide_bad_runs
	$(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_BUILD=$(1)/lanes4 LOCKSTEP_CELL_PERIOD=$(WIDE_PERIOD) \
	    LOCKSTEP_CELL_LOGS=$(1)/log > $(1)/cell.log 2>&1; \
	$(MAKE) --no-print-directory wide-drop-run WIDE_DROP_BUILD=$(1)/lanes4 WIDE_DROP_LOG=$(1)/log/drops.log > $(1)/drop.log 2>&1
endef

# which runs failed, on what, and whether an assertion of the derivative fired, from the logs in $(1)
define wide_failures
	for log in $(1)/*.log; do \
	    run=$$(basename $$log .log); \
	    if grep -q "LOCKSTEP MISMATCH" $$log; then echo "  $$run: $$(grep -m 1 -o 'LOCKSTEP MISMATCH [a-z_.]* at the [a-z_ ]* edge at [0-9]* ps' $$log)"; \
	    elif grep -q "^ERROR\|%Error" $$log; then echo "  $$run: $$(grep -m 1 '^ERROR\|%Error' $$log | cut -c 1-160)"; fi; \
	    grep -h -m 1 "Assertion failed in [a-z_]*tb\.dut\.u_current\." $$log | sed "s/^/  $$run: assertion of the derivative: /" | cut -c 1-200; \
	done
endef

check-wide-lockstep-bad-%: WIDE_JOBS = 6
check-wide-lockstep-bad-%:
	rm -rf $(WIDE_BAD_DIR)/$*
	$(call wide_lockstep_build,$(WIDE_BAD_DIR)/$*/lanes4,4,tests/cases/wide_$*_bad.patch)
	@start=$$(date +%s); \
	$(call wide_bad_runs,$(WIDE_BAD_DIR)/$*); \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E "^(PASS|FAIL) " $(WIDE_BAD_DIR)/$*/cell.log $(WIDE_BAD_DIR)/$*/drop.log; \
	$(call wide_failures,$(WIDE_BAD_DIR)/$*/log); \
	if grep -q "LOCKSTEP MISMATCH" $(WIDE_BAD_DIR)/$*/log/*.log; then \
	    echo "wide-lockstep-bad-$*: PASS the lockstep failed on the bad copy in $$seconds s of runs"; \
	elif grep -q "^FAIL " $(WIDE_BAD_DIR)/$*/cell.log $(WIDE_BAD_DIR)/$*/drop.log; then \
	    echo "wide-lockstep-bad-$*: FAIL the runs failed, but on no output difference"; exit 1; \
	else echo "wide-lockstep-bad-$*: FAIL every run passed on the bad copy"; exit 1; fi

check-wide-lockstep-bad:
	@status=0; \
	for copy in $(WIDE_BAD_COPIES); do \
	    $(MAKE) --no-print-directory check-wide-lockstep-bad-$$copy > $(WIDE_BAD_DIR).$$copy.log 2>&1 || status=1; \
	    grep -v "^rm \|^verilator \|^patch \|^cp \|^test \|^for \|^{ \|^grep \|^modules=\|^cat \|^mkdir \|^sed \|^git \|^	" $(WIDE_BAD_DIR).$$copy.log; \
	done; \
	if [ $$status = 0 ]; then echo "wide-lockstep-bad: PASS every bad copy failed the lockstep"; \
	else echo "wide-lockstep-bad: FAIL"; exit 1; fi

# the two assertions of the derivative's buffer, each broken by a copy; a run of design.json must
# fail on it:
#   odd_address   the compressor asks for an odd RE at the address after its even partner's, which the
#                 buffer serves from the read word all the same
#   pair_stuck    a written pair stays pending until its bank's next even RE, so the reads of the
#                 last PRB before a pause meet it
WIDE_ASSERTION_COPIES := odd_address:without.its.even.partner pair_stuck:meets.a.pending.pair

check-wide-assertions-bad: WIDE_JOBS = 6
check-wide-assertions-bad:
	@status=0; \
	for entry in $(WIDE_ASSERTION_COPIES); do \
	    copy=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); dir=$(WIDE_BAD_DIR)/$$copy; \
	    rm -rf $$dir; \
	    $(MAKE) --no-print-directory wide-lockstep-build WIDE_BUILD_DIR=$$dir/lanes4 WIDE_BUILD_LANES=4 \
	        WIDE_BUILD_PATCH=tests/cases/wide_$${copy}_bad.patch WIDE_BUILD_SKIP_DROP=yes > $$dir.build.log 2>&1 \
	        || { tail -20 $$dir.build.log; status=1; continue; }; \
	    $(MAKE) --no-print-directory lockstep-cell LOCKSTEP_CELL_BUILD=$$dir/lanes4 LOCKSTEP_CELL_PERIOD=$(WIDE_PERIOD) \
	        LOCKSTEP_CELL_LOGS=$$dir/log > $$dir/cell.log 2>&1; \
	    grep -h -E "^(PASS|FAIL) " $$dir/cell.log | sed "s/^/$$copy: /"; \
	    fired=$$(grep -l "Assertion failed.*$$message" $$dir/log/*.log | wc -l); \
	    echo "$$copy: the assertion on \"$$message\" fired in $$fired runs"; \
	    [ $$fired -gt 0 ] || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "wide-assertions-bad: PASS each assertion failed a run on its bad copy"; \
	else echo "wide-assertions-bad: FAIL"; exit 1; fi

# IQ bank accesses of both designs in the workload run at 1.0 ns, counted by their macro models.
# Every joined PRB writes six pairs and every IQ packet reads six, so the derivative must show one
# write per joined pair and one read per pair read; release 3.1 shows the same per RE. The workload
# drops no PRB, and the rule fails if it did, because the pairs of a dropped PRB are written but not
# counted in the log.
WIDE_ACCESS_DIR := $(WIDE_CHECK_DIR)/accesses
WIDE_ACCESS_RUN = +test=workload +seed=1 +period_ns=$(WIDE_PERIOD)

# the counts of the build in $(1), logged to $(1)/workload.log, checked as above
define wide_bank_accesses
	@start=$$(date +%s); \
	timeout 300 $(1)/obj/sfe_tb $(WIDE_ACCESS_RUN) > $(1)/workload.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(1)/workload.log; \
	grep -q "^BENCH PASS" $$log && grep -q "^LOCKSTEP comparing" $$log && ! grep -q "LOCKSTEP MISMATCH\|%Error" $$log \
	    || { echo "wide-bank-accesses: FAIL the workload run failed, $$log"; exit 1; }; \
	decided=$$(sed -n 's/.* \([0-9]*\) PRBs decided.*/\1/p' $$log); \
	iq=$$(sed -n 's/^counters \[workload\] iq \([0-9]*\) .*/\1/p' $$log); \
	malformed=$$(sed -n 's/^counters \[workload\] .* malformed \([0-9]*\) .*/\1/p' $$log); \
	[ -n "$$decided" ] && [ -n "$$iq" ] && [ "$$malformed" = 0 ] \
	    || { echo "wide-bank-accesses: FAIL no PRB count, or PRBs dropped ($$malformed), in $$log"; exit 1; }; \
	echo "workload: $$decided PRBs joined, $$iq IQ packets, $$((decided * 6)) pairs written, $$((iq * 6)) pairs read, in $$seconds s"; \
	status=0; \
	for bank in 0 1; do \
	    line=$$(grep "^sram .*u_current\.u_buffer\.u_iq_bank$$bank\.u_macro " $$log); \
	    reads=$$(echo "$$line" | sed -n 's/.* reads \([0-9]*\) writes.*/\1/p'); \
	    writes=$$(echo "$$line" | sed -n 's/.* writes \([0-9]*\)$$/\1/p'); \
	    echo "derivative u_iq_bank$$bank: $$reads reads, $$writes writes, $$((iq * 3)) pairs read, $$((decided * 3)) pairs written"; \
	    [ "$$reads" = $$((iq * 3)) ] && [ "$$writes" = $$((decided * 3)) ] || status=1; \
	done; \
	for bank in 0 1 2 3; do \
	    line=$$(grep "^sram .*u_release\.u_buffer\.u_iq_bank$$bank\.u_macro " $$log); \
	    echo "release 3.1 u_iq_bank$$bank: $$(echo "$$line" | sed 's/.* reads \([0-9]*\) writes \([0-9]*\)$$/\1 reads, \2 writes/'), $$((iq * 3)) REs read, $$((decided * 3)) REs written"; \
	done; \
	if [ $$status = 0 ]; then echo "wide-bank-accesses: PASS one read and one write per IQ pair in each bank"; \
	else echo "wide-bank-accesses: FAIL the derivative's IQ banks are not accessed once per pair"; exit 1; fi
endef

wide-bank-accesses: WIDE_JOBS = 6
wide-bank-accesses:
	$(call wide_lockstep_build,$(WIDE_ACCESS_DIR)/good,4,,yes,yes)
	$(call wide_bank_accesses,$(WIDE_ACCESS_DIR)/good)

# the bad copy reads the bank for the odd RE as well, as the plan first had it; its outputs are the
# same, but its reads are twice the pairs
WIDE_ACCESS_BAD_PATCH := tests/cases/wide_odd_read_bad.patch

wide-bank-accesses-bad: WIDE_JOBS = 6
wide-bank-accesses-bad:
	$(call wide_lockstep_build,$(WIDE_ACCESS_DIR)/bad,4,$(WIDE_ACCESS_BAD_PATCH),yes,yes)
	$(call expect_failure,wide-bank-accesses,$(MAKE) --no-print-directory wide-bank-accesses-count WIDE_ACCESS_BUILD=$(WIDE_ACCESS_DIR)/bad,\
	    $(WIDE_ACCESS_DIR)/bad/check.log,not accessed once per pair,a copy that reads the bank for odd REs)

.PHONY: wide-bank-accesses-count
wide-bank-accesses-count:
	$(call wide_bank_accesses,$(WIDE_ACCESS_BUILD))

# every unit but the PRB buffer against release 3.1: the equivalence check on the whole top with
# sfe_prb_buffer a black box on both sides, compared at its pins
EQ_WIDE_BOX := sfe_prb_buffer
EQ_WIDE_DIR = $(realpath build)/wide_checks/eq
EQ_WIDE_BAD_DIR = $(realpath build)/wide_checks/eq_bad

# the folder $(1) takes the proof of the derivative's flat copy in $(1).source, with the patch $(2) if
# one is given
define eq_wide
	rm -rf $(1) $(1).source
	mkdir -p $(1)/in $(1)/synth
	$(call wide_sources,$(1).source)
	$(if $(2),patch -s -p1 -d $(1).source < $(2))
	$(call wide_release_sources,$(1)/release)
	$(call RELEASE_REFERENCE,$(1)/in/reference.v,$(1)/release/rtl/*.v,$(EQ_WIDE_BOX)) > $(1)/reference.log 2>&1 \
	    || { tail -20 $(1)/reference.log; exit 1; }
	SYNTH_DIR=$(1)/synth SYNTH_THREADS=4 SYNTH_BLACKBOX="$(EQ_WIDE_BOX)" SYNTH_FILES="$$(ls $(1).source/rtl/*.v | sort)" \
	    $(call SYNTH,$(1)/synth/synth) || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(call eq_gating_netlist,$(1)/synth/$(DESIGN_NAME).v,$(1)/in/placed.v)
	cp -r $(1)/synth/stages $(1)/in/stages
	$(call EQUIV_SETUP,$(1),$(SS_LIBS) $(MACRO_LIBS))
endef

eq-wide: EQUIV_THREADS = 4
eq-wide:
	@mkdir -p $(WIDE_CHECK_DIR); start=$$(date +%s); echo $$start > $(WIDE_CHECK_DIR)/eq.start
	$(call eq_wide,$(EQ_WIDE_DIR))
	$(call EQUIV,$(EQ_WIDE_DIR)) || { tail -20 $(EQ_WIDE_DIR)/equivalence.log; echo "eq-wide: FAIL"; exit 1; }
	@$(call EQUIV_VERDICT,$(EQ_WIDE_DIR))
	@echo "eq-wide: PASS every unit but $(EQ_WIDE_BOX) is equivalent to release 3.2, in $$(( $$(date +%s) - $$(cat $(WIDE_CHECK_DIR)/eq.start) )) s"

# the bad copy gives the buffer's box re_index with its low bit inverted; it must come out not
# equivalent, with the difference at that pin
EQ_WIDE_BAD_PATCH := tests/cases/wide_wiring_bad.patch

eq-wide-bad: EQUIV_THREADS = 4
eq-wide-bad:
	$(call eq_wide,$(EQ_WIDE_BAD_DIR),$(EQ_WIDE_BAD_PATCH))
	@status=0; ( $(call EQUIV,$(EQ_WIDE_BAD_DIR)) ) || status=$$?; \
	$(call EQUIV_VERDICT,$(EQ_WIDE_BAD_DIR)); \
	if [ $$status -ne 1 ]; then echo "eq-wide-bad: FAIL exit $$status on the bad copy, not 1"; exit 1; fi; \
	$(call EQUIV_DIFFERENCE,$(EQ_WIDE_BAD_DIR)) | grep "u_buffer.re_index" \
	    || { echo "eq-wide-bad: FAIL the difference is not at the buffer's re_index"; exit 1; }
	@echo "eq-wide-bad: PASS the bad copy is not equivalent to release 3.2"

# the root mux in scan mode: clk_core runs while scan_mode is high and scan_clk is low, and the
# forwarded clocks must stay still, then follow scan_clk alone. Sign-off's mutants left the mux's
# functional select stuck at 1 alive, since no run of the locked testbench clocks clk_core in scan
# mode; this testbench catches it and can join sign-off as an extra bench.
WIDE_SCAN_ROOT_DIR := $(WIDE_CHECK_DIR)/scan_root
WIDE_SCAN_ROOT_BENCH := checks/tb/sfe_scan_root_tb.sv
WIDE_SCAN_ROOT_FLAGS = $(subst --top-module sfe_tb,--top-module sfe_scan_root_tb,$(WIDE_LOCKSTEP_FLAGS))

# the bench on the flat copy in the folder $(1), with the patch $(2) if one is given
define wide_scan_root
	$(call wide_sources,$(1)/design)
	$(if $(2),patch -s -p1 -d $(1)/design < $(2))
	{ cat $(1)/design/rtl/files.f $(1)/design/models/files.f | grep -v '^-' | sed 's|^|$(1)/design/|'; \
	    grep '^-v ' $(1)/design/models/files.f; } > $(1)/design.f
	verilator $(WIDE_SCAN_ROOT_FLAGS) -f $(1)/design.f $(WIDE_SCAN_ROOT_BENCH) \
	    -Mdir $(1)/obj -o sfe_scan_root_tb > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	@timeout 60 $(1)/obj/sfe_scan_root_tb +period_ns=$(WIDE_PERIOD) > $(1)/run.log 2>&1; \
	grep "^ERROR\|^summary" $(1)/run.log; \
	if [ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" $(1)/run.log; then \
	    echo "wide-scan-root: PASS the core took no clk_core edge in scan mode"; \
	else echo "wide-scan-root: FAIL $(1)/run.log"; exit 1; fi
endef

wide-scan-root: WIDE_JOBS = 6
wide-scan-root:
	rm -rf $(WIDE_SCAN_ROOT_DIR)/good
	$(call wide_scan_root,$(WIDE_SCAN_ROOT_DIR)/good)

WIDE_SCAN_ROOT_BAD_PATCH := tests/cases/wide_root_mux_bad.patch

wide-scan-root-bad: WIDE_JOBS = 6
wide-scan-root-bad:
	rm -rf $(WIDE_SCAN_ROOT_DIR)/bad
	$(call expect_failure,wide-scan-root,$(MAKE) --no-print-directory wide-scan-root-copy WIDE_SCAN_ROOT_COPY=$(WIDE_SCAN_ROOT_DIR)/bad,\
	    $(WIDE_SCAN_ROOT_DIR)/bad.log,mac_clk edges from clk_core while scan_mode is high,the root mux with its functional select stuck at 1)

.PHONY: wide-scan-root wide-scan-root-bad wide-scan-root-copy
wide-scan-root-copy:
	$(call wide_scan_root,$(WIDE_SCAN_ROOT_COPY),$(WIDE_SCAN_ROOT_BAD_PATCH))

# the derivative's buffer alone, driven at its ports: PRBs of 2, 6 and 10 REs dropped with their
# last pair waiting in bank 0 behind a compressor read, the next PRB's RE 0 in the cycle of that
# read, normal PRBs between, and every read compared with the bench's own copy of the contents.
# The top cannot bring an even RE onto a pending pair, so this bench carries the requirement.
WIDE_BUFFER_DROP_DIR := $(WIDE_CHECK_DIR)/buffer_drop
WIDE_BUFFER_DROP_BENCH := checks/tb/sfe_buffer_drop_tb.sv
# loops are left rolled, because unrolling the schedule's loops into the bench's initial block
# made one C++ file of 11 MB that took about 3 minutes to compile
WIDE_BUFFER_DROP_FLAGS = $(subst --top-module sfe_tb,--top-module sfe_buffer_drop_tb,$(WIDE_LOCKSTEP_FLAGS)) --unroll-count 1
WIDE_BUFFER_DROP_RUN := +seed=1 +rounds=4

# the bench on the flat copy in the folder $(1), with the patch $(2) if one is given
define wide_buffer_drop
	rm -rf $(1)
	$(call wide_sources,$(1)/design)
	$(if $(2),patch -s -p1 -d $(1)/design < $(2))
	{ cat $(1)/design/rtl/files.f $(1)/design/models/files.f | grep -v '^-' | sed 's|^|$(1)/design/|'; \
	    grep '^-v ' $(1)/design/models/files.f; } > $(1)/design.f
	verilator $(WIDE_BUFFER_DROP_FLAGS) -f $(1)/design.f $(WIDE_BUFFER_DROP_BENCH) \
	    -Mdir $(1)/obj -o sfe_buffer_drop_tb > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	@start=$$(date +%s); \
	timeout 120 $(1)/obj/sfe_buffer_drop_tb $(WIDE_BUFFER_DROP_RUN) > $(1)/run.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep "^BUFFER\|^ERROR\|^summary\|%Error" $(1)/run.log | head -24; \
	if [ "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error" $(1)/run.log; then \
	    echo "wide-buffer-drop: PASS every read matched the bench's contents and every drop size met a pending pair, in $$seconds s"; \
	else echo "wide-buffer-drop: FAIL $(1)/run.log"; exit 1; fi
endef

.PHONY: check-wide-buffer-drop check-wide-buffer-drop-bad wide-buffer-drop-copy

check-wide-buffer-drop: WIDE_JOBS = 6
check-wide-buffer-drop:
	$(call wide_buffer_drop,$(WIDE_BUFFER_DROP_DIR)/good)

# bad copies of the buffer for the unit bench; each must fail it on a data difference:
#   lost_pair     the even RE keeps a pending pair and the write's clear wins over the odd RE's set,
#                 so the new pair (0, 1) is written once with the dropped PRB's high half and then
#                 never again
#   previous_low  a pair is written with the low half of the bank's previous pair
WIDE_BUFFER_DROP_COPIES := lost_pair previous_low

check-wide-buffer-drop-bad-%: WIDE_JOBS = 6
check-wide-buffer-drop-bad-%:
	$(call expect_failure,wide-buffer-drop,$(MAKE) --no-print-directory wide-buffer-drop-copy WIDE_BUFFER_DROP_COPY=$*,\
	    $(WIDE_BUFFER_DROP_DIR)/$*.log,^ERROR read of slot,the bad copy $*)

check-wide-buffer-drop-bad:
	@status=0; \
	for copy in $(WIDE_BUFFER_DROP_COPIES); do \
	    $(MAKE) --no-print-directory check-wide-buffer-drop-bad-$$copy > $(WIDE_BUFFER_DROP_DIR).$$copy.log 2>&1 || status=1; \
	    grep "^wide-buffer-drop" $(WIDE_BUFFER_DROP_DIR).$$copy.log; \
	done; \
	if [ $$status = 0 ]; then echo "wide-buffer-drop-bad: PASS every bad copy failed the unit bench on a data difference"; \
	else echo "wide-buffer-drop-bad: FAIL"; exit 1; fi

wide-buffer-drop-copy:
	$(call wide_buffer_drop,$(WIDE_BUFFER_DROP_DIR)/$(WIDE_BUFFER_DROP_COPY),tests/cases/wide_$(WIDE_BUFFER_DROP_COPY)_bad.patch)

# the derivative alone under the locked testbench in reset_random, from ten random start states at
# 1.0 ns; the bad copy guards the buffer's read order assertions with ~core_reset alone, as before
# they waited for the first reset, and must fail some seed on them
WIDE_RESET_RANDOM_DIR := $(WIDE_CHECK_DIR)/reset_random
WIDE_RESET_RANDOM_RUN := +test=reset_random +seed=11 +verilator+rand+reset+2 +period_ns=$(WIDE_PERIOD)
WIDE_RESET_RANDOM_SEEDS := 1 2 3 4 5 6 7 8 9 10

# the build and runs in the folder $(1), with the patch $(2) if one is given
define wide_reset_random
	rm -rf $(1)
	$(call wide_sources,$(1)/design)
	$(if $(2),patch -s -p1 -d $(1)/design < $(2))
	{ cat $(1)/design/rtl/files.f $(1)/design/models/files.f | grep -v '^-' | sed 's|^|$(1)/design/|'; \
	    grep '^-v ' $(1)/design/models/files.f; } > $(1)/design.f
	verilator $(WIDE_LOCKSTEP_FLAGS) +define+SFE_LANES=4 -f $(1)/design.f $(BENCH_SOURCES) \
	    -Mdir $(1)/obj -o sfe_tb > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
	@status=0; \
	for seed in $(WIDE_RESET_RANDOM_SEEDS); do \
	    log=$(1)/seed$$seed.log; \
	    timeout 120 $(1)/obj/sfe_tb $(WIDE_RESET_RANDOM_RUN) +verilator+seed+$$seed > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "%Error\|^BENCH FAIL" $$log; then \
	        echo "PASS  reset_random +verilator+seed+$$seed"; \
	    else \
	        echo "FAIL  reset_random +verilator+seed+$$seed  $$log"; grep -m 1 "%Error\|^ERROR" $$log; status=1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "wide-reset-random: PASS every seed"; \
	else echo "wide-reset-random: FAIL"; exit 1; fi
endef

.PHONY: wide-reset-random wide-reset-random-bad wide-reset-random-copy

wide-reset-random: WIDE_JOBS = 6
wide-reset-random:
	$(call wide_reset_random,$(WIDE_RESET_RANDOM_DIR)/good)

WIDE_RESET_RANDOM_BAD_PATCH := tests/cases/wide_unarmed_checks_bad.patch

wide-reset-random-bad: WIDE_JOBS = 6
wide-reset-random-bad:
	$(call expect_failure,wide-reset-random,$(MAKE) --no-print-directory wide-reset-random-copy,\
	    $(WIDE_RESET_RANDOM_DIR)/bad.log,Assertion failed,read order assertions armed before the first reset)

wide-reset-random-copy:
	$(call wide_reset_random,$(WIDE_RESET_RANDOM_DIR)/bad,$(WIDE_RESET_RANDOM_BAD_PATCH))
