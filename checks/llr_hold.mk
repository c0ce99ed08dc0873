# hold buffers of the llr inputs in release 1.2 and release 2.0, and the timing behind them
# It reads the databases as they stand: release 2.0's from this checkout's flow, release 1.2's
# from the build folder of a checkout of its commit (0d42c74), whose ECO layout is eco/flow.

.PHONY: llr-hold-trace llr-hold-trace-bad

LLR_HOLD_DIR := build/llr_hold
LLR_NEW_FLOW ?= $(FLOW_DIR)
LLR_OLD_BUILD ?= build/release-1.2
LLR_OLD_FLOW = $(LLR_OLD_BUILD)/flow
LLR_OLD_ECO = $(LLR_OLD_BUILD)/eco/flow
LLR_HOLD_SESSION = FLOW_DIR=$(LLR_HOLD_DIR) $(call PNR,checks/llr_hold.tcl,$(LLR_HOLD_DIR)/logs/$(1))

LLR_NEW_STAGES = tree $(LLR_NEW_FLOW)/11_cts_repair.def groute $(LLR_NEW_FLOW)/12_global_route.def \
    eco_fast $(LLR_NEW_FLOW)/16_eco_fast.def
LLR_OLD_STAGES = tree $(LLR_OLD_FLOW)/11_cts_repair.def groute $(LLR_OLD_FLOW)/12_global_route.def \
    eco $(LLR_OLD_FLOW)/16_eco.def

# one corner a session on each routed database, then the repair's own session on the global routes
llr-hold-trace:
	@mkdir -p $(LLR_HOLD_DIR)/logs
	set -e; for corner in fast slow; do \
	    LLR_RELEASE=2.0 LLR_PART=routed LLR_CORNER=$$corner LLR_DB=$(LLR_NEW_FLOW)/16_eco.odb \
	        LLR_SPEF=$(LLR_NEW_FLOW)/16_eco.spef LLR_STAGES="$(LLR_NEW_STAGES)" LLR_LAST_STAGE=eco \
	        LLR_OUT=$(LLR_HOLD_DIR)/new_$$corner $(call LLR_HOLD_SESSION,new_$$corner) \
	        || { grep "FLOW FAIL" $(LLR_HOLD_DIR)/logs/new_$$corner.log; exit 1; }; \
	    LLR_RELEASE=1.2 LLR_PART=routed LLR_CORNER=$$corner LLR_DB=$(LLR_OLD_ECO)/eco.odb \
	        LLR_SPEF=$(LLR_OLD_ECO)/eco.spef LLR_STAGES="$(LLR_OLD_STAGES)" LLR_LAST_STAGE=eco1 \
	        LLR_OUT=$(LLR_HOLD_DIR)/old_$$corner $(call LLR_HOLD_SESSION,old_$$corner) \
	        || { grep "FLOW FAIL" $(LLR_HOLD_DIR)/logs/old_$$corner.log; exit 1; }; \
	done
	LLR_RELEASE=2.0 LLR_PART=global_route LLR_PICK=routes LLR_DB=$(LLR_NEW_FLOW)/11_cts_repair.odb LLR_LAST_STAGE=tree \
	    LLR_OUT=$(LLR_HOLD_DIR)/new_groute $(call LLR_HOLD_SESSION,new_groute) \
	    || { grep "FLOW FAIL" $(LLR_HOLD_DIR)/logs/new_groute.log; exit 1; }
	LLR_RELEASE=1.2 LLR_PART=global_route LLR_PICK=bare LLR_DB=$(LLR_OLD_FLOW)/11_cts_repair.odb LLR_LAST_STAGE=tree \
	    LLR_OUT=$(LLR_HOLD_DIR)/old_groute $(call LLR_HOLD_SESSION,old_groute) \
	    || { grep "FLOW FAIL" $(LLR_HOLD_DIR)/logs/old_groute.log; exit 1; }
	@# the sessions on the global routes must see what each flow's repair saw before it ran
	cmp $(LLR_HOLD_DIR)/reports/new_groute_timing.txt $(LLR_NEW_FLOW)/reports/global_route_before_repair_timing.txt
	cmp $(LLR_HOLD_DIR)/reports/old_groute_timing.txt $(LLR_OLD_FLOW)/reports/global_route_before_repair_timing.txt
	tclsh checks/llr_hold_table.tcl $(LLR_HOLD_DIR) > $(LLR_HOLD_DIR)/llr_hold.txt
	@cat $(LLR_HOLD_DIR)/llr_hold.txt

# release 2.0's database timed on release 1.2's SPEF must be refused
llr-hold-trace-bad:
	@mkdir -p $(LLR_HOLD_DIR)/logs
	@if LLR_RELEASE=2.0 LLR_PART=routed LLR_CORNER=fast LLR_DB=$(LLR_NEW_FLOW)/16_eco.odb LLR_SPEF=$(LLR_OLD_ECO)/eco.spef \
	        LLR_LAST_STAGE=eco LLR_OUT=$(LLR_HOLD_DIR)/bad $(call LLR_HOLD_SESSION,bad); then \
	    echo "llr-hold-trace-bad: FAIL the trace took release 1.2's SPEF for release 2.0's database"; exit 1; fi
	@grep -q "FLOW FAIL: eco.spef names 1340 hold buffers and 16_eco.odb holds 627" $(LLR_HOLD_DIR)/logs/bad.log \
	    || { tail -5 $(LLR_HOLD_DIR)/logs/bad.log; echo "llr-hold-trace-bad: FAIL the trace failed for another reason"; exit 1; }
	@echo "llr-hold-trace-bad: PASS the trace refused release 1.2's SPEF for release 2.0's database"
