include tools/sim.mk

.PHONY: check-reset-x check-reset-x-bad check-divider check-divider-bad spare-report spare-report-bad \
    check-divider-timed check-divider-timed-bad check-scan check-scan-bad \
    check-slvt check-slvt-bad

CHECK_DIR = $(LAYOUT_BUILD)/checks
CHECK_SECONDS ?= 300
CHECK_TCL = CHECK_SIM=$(CHECK_SIM) PLATFORM_DIR=$(PLATFORM_DIR) tclsh

# inputs from the flow, which the checks never build
CHECK_SYNTH_NETLIST = $(NETLIST)
CHECK_PLACED_NETLIST = $(FLOW_DIR)/9_place.v
CHECK_SCAN_NETLIST = $(CHECK_PLACED_NETLIST)
CHECK_SCAN_REPORT = $(FLOW_DIR)/reports/scan_chains.txt
SLVT_DESIGN ?= $(FLOW_DIR)/9_place.def
SLVT_LIMIT_PCT := 28

# a bad case passes only when its check fails, and for the reason given
define expect_failure
	@if $(2) > $(strip $(3)) 2>&1; then cat $(strip $(3)); echo "$(1)-bad: FAIL the check passed on $(strip $(5))"; exit 1; fi
	@grep -Eq '$(4)' $(strip $(3)) || { cat $(strip $(3)); echo "$(1)-bad: FAIL the check failed on $(strip $(5)) for another reason"; exit 1; }
	@grep "^$(1): FAIL" $(strip $(3))
	@echo "$(1)-bad: PASS the check failed on $(strip $(5))"
endef

# reset-x: the rtl, and a gate netlist only when NETLIST is given on the command line
RESET_X_NETLIST ?= $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
RESET_X_START ?= unknown

check-reset-x: $(LAYOUT_SOURCES)
	$(CHECK_TCL) checks/check_reset_x.tcl -out $(CHECK_DIR)/reset_x/rtl -root $(LAYOUT_RTL) -seconds $(CHECK_SECONDS)
ifneq ($(RESET_X_NETLIST),)
	$(CHECK_TCL) checks/check_reset_x.tcl -out $(CHECK_DIR)/reset_x/netlist -netlist $(RESET_X_NETLIST) \
	    -start $(RESET_X_START) -seconds $(CHECK_SECONDS)
endif

# the mac output stage of the bad copy leaves mac_tlast out of its reset
check-reset-x-bad: $(LAYOUT_SOURCES)
	@mkdir -p $(CHECK_DIR)/reset_x_bad
	patch -s -r - -o - $(LAYOUT_RTL)/rtl/sfe_packer.v tests/cases/reset_x_bad.patch > $(CHECK_DIR)/reset_x_bad/sfe_packer.v
	$(call expect_failure,reset-x,$(CHECK_TCL) checks/check_reset_x.tcl -out $(CHECK_DIR)/reset_x_bad -root $(LAYOUT_RTL) \
	    -seconds $(CHECK_SECONDS) -replace "rtl/sfe_packer.v $(CHECK_DIR)/reset_x_bad/sfe_packer.v",\
	    $(CHECK_DIR)/reset_x_bad/check.log,unknown mac_tlast in [1-9],the rtl without the reset of mac_tlast)

# divider: the rtl, the synthesized netlist and the placed netlist
DIVIDER_START ?= random

check-divider: $(LAYOUT_SOURCES)
	$(CHECK_TCL) checks/check_divider.tcl -out $(CHECK_DIR)/divider -rtl 1 -root $(LAYOUT_RTL) -start $(DIVIDER_START) \
	    -netlists "$(CHECK_SYNTH_NETLIST) $(CHECK_PLACED_NETLIST)" -seconds $(CHECK_SECONDS)

# the bad copy decodes the clk_div4 enable from divider state 3, where the clk_div2 gate is closed
check-divider-bad: $(LAYOUT_SOURCES)
	@mkdir -p $(CHECK_DIR)/divider_bad
	patch -s -r - -o - $(LAYOUT_RTL)/rtl/sfe_clocks.v tests/cases/divider_bad.patch > $(CHECK_DIR)/divider_bad/sfe_clocks.v
	$(call expect_failure,divider,$(CHECK_TCL) checks/check_divider.tcl -out $(CHECK_DIR)/divider_bad -rtl 1 -root $(LAYOUT_RTL) \
	    -seconds $(CHECK_SECONDS) -replace "rtl/sfe_clocks.v $(CHECK_DIR)/divider_bad/sfe_clocks.v",\
	    $(CHECK_DIR)/divider_bad/check.log,^divider: FAIL [1-9][0-9]* clk_div4 edges checked. [1-9],\
	    the rtl with the clk_div4 enable decoded from divider state 3)

# divider with the delays of the layout: the hand-off netlist with the SDF of each corner, clocked at
# the period of the grade that GRADE names, with its SDF
DIVIDER_TIMED_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_NAME).v
DIVIDER_TIMED_SDF_DIR ?= $(SDF_DIR)
DIVIDER_TIMED_SDF = $(DIVIDER_TIMED_SDF_DIR)/$(DESIGN_NAME)_$(1).sdf
DIVIDER_TIMED_SECONDS ?= 900
DIVIDER_TIMED = CHECK_SIM_SDF='$(CHECK_SIM_SDF)' CHECK_SIM_SDF_COUNTS='$(CHECK_SIM_SDF_COUNTS)' \
    $(CHECK_TCL) checks/check_divider_timed.tcl -cells $(CHECK_DIR)/cells -netlist $(DIVIDER_TIMED_NETLIST) \
    -period '$(GRADE_PERIOD_PS)' -seconds $(DIVIDER_TIMED_SECONDS)

check-divider-timed:
	$(DIVIDER_TIMED) -out $(CHECK_DIR)/divider_timed$(GRADE_SUFFIX) \
	    -corners "slow $(call DIVIDER_TIMED_SDF,slow) fast $(call DIVIDER_TIMED_SDF,fast)"

# the bad delay file has 100 ps more on the wire into the clk_div4 gate, so clk_div4 must come
# out late against another clock; how late depends on its lead in the layout
DIVIDER_TIMED_BAD_DIR = $(CHECK_DIR)/divider_timed_bad$(GRADE_SUFFIX)

check-divider-timed-bad:
	@mkdir -p $(DIVIDER_TIMED_BAD_DIR)
	@test -f $(call DIVIDER_TIMED_SDF,slow) || { echo "divider-timed-bad: FAIL no $(call DIVIDER_TIMED_SDF,slow)"; exit 1; }
	awk -v pin='u_clocks\\.u_div4_gate\\.u_icg.CLK' -v late=100 \
	    '$$1 == "(INTERCONNECT" && $$3 == pin { \
	        for (i = 4; i <= NF; i++) { \
	            split($$i, value, "::"); early = value[1]; sub(/^\(/, "", early); \
	            tail = value[2]; sub(/^[0-9.]+/, "", tail); sub(/\)+$$/, "", value[2]); \
	            $$i = sprintf("(%.3f::%.3f%s", early + late, value[2] + late, tail) } \
	        changed++ } \
	    { print } END { exit changed != 1 }' $(call DIVIDER_TIMED_SDF,slow) > $(DIVIDER_TIMED_BAD_DIR)/late_gate.sdf
	$(call expect_failure,divider-timed,$(DIVIDER_TIMED) -out $(DIVIDER_TIMED_BAD_DIR) \
	    -corners "slow $(DIVIDER_TIMED_BAD_DIR)/late_gate.sdf",\
	    $(DIVIDER_TIMED_BAD_DIR)/check.log,^divider-timed: FAIL slow. clk_core [0-9.]+ ns. largest difference [0-9.]+ ps. clk_div4 at [^ ]+ [0-9.]+ ps against .* over the 80 ps limit,\
	    the slow SDF with 100 ps more ahead of the clk_div4 gate)

# scan: every chain of the stitched netlist, against the flow's chain report where there is one
check-scan:
	$(CHECK_TCL) checks/check_scan.tcl -out $(CHECK_DIR)/scan -netlist $(CHECK_SCAN_NETLIST) \
	    -report "$(CHECK_SCAN_REPORT)" -seconds $(CHECK_SECONDS)

# the bad copy has the scan input of its 3000th scan flop left open
check-scan-bad:
	@mkdir -p $(CHECK_DIR)/scan_bad
	@test -f $(CHECK_SCAN_NETLIST) || { echo "scan-bad: FAIL no netlist $(CHECK_SCAN_NETLIST)"; exit 1; }
	awk '/\.SI\(/ && ++count == 3000 { sub(/\.SI\([^)]*\)/, ".SI()") } 1' $(CHECK_SCAN_NETLIST) \
	    > $(CHECK_DIR)/scan_bad/netlist.v
	@test $$(diff $(CHECK_SCAN_NETLIST) $(CHECK_DIR)/scan_bad/netlist.v | grep -c '^>') -eq 1
	$(call expect_failure,scan,$(CHECK_TCL) checks/check_scan.tcl -out $(CHECK_DIR)/scan_bad \
	    -netlist $(CHECK_DIR)/scan_bad/netlist.v -report "$(CHECK_SCAN_REPORT)" -seconds $(CHECK_SECONDS),\
	    $(CHECK_DIR)/scan_bad/check.log,^scan: FAIL .* 15 of 16 chains shifted,a netlist with one scan input cut)

# slvt: the share among standard cells, macros, taps, fillers and decaps left out
check-slvt:
	$(CHECK_TCL) checks/check_slvt.tcl -design $(SLVT_DESIGN) -limit $(SLVT_LIMIT_PCT)

# the bad case holds 3 SLVT cells among 8 standard cells and 6 physical ones, fillers of the SLVT
# and LVT flavors among them, so its message reads 3 of 8 only if every physical cell is left out
check-slvt-bad:
	@mkdir -p $(CHECK_DIR)/slvt_bad
	$(call expect_failure,slvt,$(CHECK_TCL) checks/check_slvt.tcl -design tests/cases/slvt_bad.v -limit $(SLVT_LIMIT_PCT),\
	    $(CHECK_DIR)/slvt_bad/check.log,^slvt: FAIL 3 of 8 standard cells,tests/cases/slvt_bad.v)

# spares: the local set by kind, Vt and distance from the register file and the decision unit
# against release 2.1's change, every spare on its planned cell, every register against its
# nearest whole grid group, and the used spares by kind against SPARE_REPORT_USED (pairs of kind and
# count, or a file of them; empty for a layout of base layers alone), on the routed layout
SPARE_REPORT_DEF ?= $(LAYOUT_DEF)
# the routed layout of the base layers, which gives the clock and scan nets of the free spares
SPARE_REPORT_BASE ?= $(ROUTED_DEF)
SPARE_REPORT_USED ?=
SPARE_REPORT = SPARE_REPORT_BASE=$(SPARE_REPORT_BASE) openroad -no_splash -exit checks/spare_report.tcl
SPARE_REPORT_BAD = $(CHECK_DIR)/spare_report_bad

spare-report:
	@mkdir -p $(CHECK_DIR)/spare_report
	SPARE_REPORT_DEF=$(SPARE_REPORT_DEF) SPARE_REPORT_USED='$(SPARE_REPORT_USED)' \
	    SPARE_REPORT_OUT=$(CHECK_DIR)/spare_report/report.txt $(SPARE_REPORT)

# bad copies of the layout: the local set's NAND2 cells in RVT, as a repair that swapped their
# Vt would leave them, and the first local group moved 25 um east; then the layout itself is held
# to a count of one used inverter
spare-report-bad:
	@mkdir -p $(SPARE_REPORT_BAD)
	tclsh tests/cases/spare_edit_bad.tcl $(SPARE_REPORT_DEF) $(SPARE_REPORT_BAD)/flavor.def 'spare_local*_nand2_*' flavor R
	$(call expect_failure,spare-report,SPARE_REPORT_DEF=$(SPARE_REPORT_BAD)/flavor.def \
	    SPARE_REPORT_USED='$(SPARE_REPORT_USED)' SPARE_REPORT_OUT=$(SPARE_REPORT_BAD)/flavor.txt $(SPARE_REPORT),\
	    $(SPARE_REPORT_BAD)/flavor.log,^spare-report: FAIL short .*: nand2 0 of [0-9]+.*off their planned cell: spare_local,\
	    a layout with the local set's NAND2 cells in RVT)
	tclsh tests/cases/spare_edit_bad.tcl $(SPARE_REPORT_DEF) $(SPARE_REPORT_BAD)/moved.def 'spare_local00_*' move 25 0
	$(call expect_failure,spare-report,SPARE_REPORT_DEF=$(SPARE_REPORT_BAD)/moved.def \
	    SPARE_REPORT_USED='$(SPARE_REPORT_USED)' SPARE_REPORT_OUT=$(SPARE_REPORT_BAD)/moved.txt $(SPARE_REPORT),\
	    $(SPARE_REPORT_BAD)/moved.log,^spare-report: FAIL short .*; local spares out of reach: spare_local00_,\
	    a layout with one local group 25 um east of its place)
	$(call expect_failure,spare-report,SPARE_REPORT_DEF=$(SPARE_REPORT_BASE) SPARE_REPORT_USED='inv 1' \
	    SPARE_REPORT_OUT=$(SPARE_REPORT_BAD)/used.txt $(SPARE_REPORT),\
	    $(SPARE_REPORT_BAD)/used.log,^spare-report: FAIL used spares differ from the reference: inv 0 used. 1 expected$$,\
	    the layout of the base layers against one used inverter)

# spares open to repair in the routed database: every spare but the flops, each tie-low net and
# the version tie cells with their nets must be dont_touch, and every scan flop master dont_use
SPARE_PROTECTION_DIR = $(CHECK_DIR)/spare_protection
SPARE_PROTECTION_CELL := spare_local00_nand2_0

.PHONY: check-spare-protection check-spare-protection-bad

check-spare-protection:
	@mkdir -p $(SPARE_PROTECTION_DIR)
	SPARE_PROTECTION_DB=$(LAYOUT_ROUTED) $(call PNR,checks/spare_protection.tcl,$(SPARE_PROTECTION_DIR)/check) \
	    || { grep "spare-protection" $(SPARE_PROTECTION_DIR)/check.log; exit 1; }
	@grep "^spare-protection" $(SPARE_PROTECTION_DIR)/check.log

# a copy of the routed database in which one spare of the local set has lost its dont_touch
check-spare-protection-bad:
	@mkdir -p $(SPARE_PROTECTION_DIR)
	SPARE_EDIT_DB=$(LAYOUT_ROUTED) SPARE_EDIT_OUT=$(SPARE_PROTECTION_DIR)/bad.odb SPARE_EDIT_CELL=$(SPARE_PROTECTION_CELL) \
	    $(call PNR,tests/cases/spare_protection_bad.tcl,$(SPARE_PROTECTION_DIR)/bad_case) \
	    || { tail -3 $(SPARE_PROTECTION_DIR)/bad_case.log; exit 1; }
	! SPARE_PROTECTION_DB=$(SPARE_PROTECTION_DIR)/bad.odb $(call PNR,checks/spare_protection.tcl,$(SPARE_PROTECTION_DIR)/bad)
	@grep -q "^spare-protection: FAIL 1 open to repair: $(SPARE_PROTECTION_CELL) " $(SPARE_PROTECTION_DIR)/bad.log \
	    || { tail -3 $(SPARE_PROTECTION_DIR)/bad.log; echo "check-spare-protection-bad: FAIL not caught for its own reason"; exit 1; }
	@grep "^spare-protection: FAIL" $(SPARE_PROTECTION_DIR)/bad.log
	@echo "check-spare-protection-bad: PASS the check failed on a database with $(SPARE_PROTECTION_CELL) open to repair"

# for check-floorplan-bad: a copy of the counted layout in which one NAND2 of the local set has
# the SLVT cell of its footprint, as a repair that swapped its Vt would leave it
BAD_FLAVOR_SPARE := spare_local00_nand2_0

define floorplan_bad_flavor
	tclsh tests/cases/spare_edit_bad.tcl $(COUNTED_DEF) $(BAD_ROUTED)/flavor.def '$(BAD_FLAVOR_SPARE)' flavor SL
	! CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(LAYOUT_PLACED_DEF) \
	    CHECK_ROUTED_DEF=$(BAD_ROUTED)/flavor.def CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	    $(CHECK_FLOORPLAN) > $(BAD_ROUTED)/flavor.log 2>&1
	@grep -q "^FAIL spare_vt:" $(BAD_ROUTED)/flavor.log || { echo "not caught: the spare of another Vt"; exit 1; }
	@! grep "^FAIL" $(BAD_ROUTED)/flavor.log | grep -v -E "^FAIL (spare_vt|spares|spare_place):" \
	    || { echo "failed for another reason: the spare of another Vt"; exit 1; }
	@grep -E "^FAIL (spare_vt|spares|spare_place):" $(BAD_ROUTED)/flavor.log
endef

# a copy of the layout of the base layers with one spare inverter rewired and the tie pairs of
# version bits 0 and 1 swapped: the spare report must count that inverter alone as used, and the
# floorplan check, which takes the copy as placed and as routed layout, must pass
METAL_EDIT_DIR = $(CHECK_DIR)/metal_edit
METAL_EDIT_INVERTER := spare_local02_inv_0
METAL_EDIT_NET := apb_paddr[2]

.PHONY: metal-edit-case spare-report-edited check-floorplan-edited

metal-edit-case:
	@mkdir -p $(METAL_EDIT_DIR)
	tclsh tests/cases/metal_edit.tcl $(SPARE_REPORT_BASE) $(METAL_EDIT_DIR)/layout.def $(METAL_EDIT_INVERTER) '$(METAL_EDIT_NET)'

spare-report-edited: metal-edit-case
	SPARE_REPORT_DEF=$(METAL_EDIT_DIR)/layout.def SPARE_REPORT_USED='inv 1' SPARE_REPORT_OUT=$(METAL_EDIT_DIR)/spare_report.txt \
	    $(SPARE_REPORT) > $(METAL_EDIT_DIR)/spare_report.log 2>&1 || { grep "^spare-report" $(METAL_EDIT_DIR)/spare_report.log; exit 1; }
	@grep -F "  $(METAL_EDIT_INVERTER) " $(METAL_EDIT_DIR)/spare_report.txt \
	    | grep -F " inv " | grep -qF "A on $(METAL_EDIT_NET), Y on rewired_inverter_out" \
	    || { cat $(METAL_EDIT_DIR)/spare_report.txt; echo "spare-report-edited: FAIL $(METAL_EDIT_INVERTER) is not listed as used"; exit 1; }
	@grep -A 2 "^used spare" $(METAL_EDIT_DIR)/spare_report.txt
	@grep "^spare-report" $(METAL_EDIT_DIR)/spare_report.txt

check-floorplan-edited: metal-edit-case
	CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(METAL_EDIT_DIR)/layout.def \
	CHECK_ROUTED_DEF=$(METAL_EDIT_DIR)/layout.def CHECK_SPARES_DEF=$(CHECK_SPARES_DEF) \
	$(CHECK_FLOORPLAN) > $(METAL_EDIT_DIR)/check_floorplan.log 2>&1 \
	    || { grep -E "^(FAIL|CHECK)" $(METAL_EDIT_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(PASS (spares|spare_vt|tie_pairs|spare_place)|CHECK)" $(METAL_EDIT_DIR)/check_floorplan.log
