.PHONY: congestion-map

# use of the gcells of the global route, each signal layer, and the violations of the detailed
# route, with the IQ channel apart; the global route is made again from the placement of
# 12_global_route, as the detailed route makes it
CONGESTION_DIR = $(FLOW_DIR)/reports
CONGESTION_RUN = CONGESTION_STAGE=12_global_route CONGESTION_MAP=$(CONGESTION_DIR)/congestion_map.tsv \
    CONGESTION_REPORT=$(CONGESTION_DIR)/congestion_map.txt CONGESTION_DRC=$(1) \
    $(call PNR,checks/congestion_map.tcl,$(FLOW_DIR)/logs/congestion_map) \
    || { grep "FLOW FAIL" $(FLOW_DIR)/logs/congestion_map.log || tail -5 $(FLOW_DIR)/logs/congestion_map.log; exit 1; }

congestion-map: $(FLOW_DIR)/13_route.odb checks/congestion_map.tcl
	@mkdir -p $(CONGESTION_DIR) $(FLOW_DIR)/logs
	$(call CONGESTION_RUN,$(CONGESTION_DIR)/route_drc.rpt)
	@cat $(CONGESTION_DIR)/congestion_map.txt
