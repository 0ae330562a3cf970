.PHONY: partition-scan top-scan scan-sim

partition-scan: $(PARTITION_DIR)/3_scan.odb
top-scan:       $(TOP_DIR)/3_scan.odb

$(PARTITION_DIR)/3_scan.odb $(PARTITION_DIR)/3_scan.v $(PARTITION_DIR)/reports/scan_chains.rpt &: \
    $(PARTITION_DIR)/3_place.odb $(call stamped,$(FLOW_DIR)/scan.tcl) $(call stamped,$(FLOW_DIR)/setup.tcl)
	$(call run_stage,smb_partition,3_scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

# the top sizes its segments against the partition's own
$(TOP_DIR)/3_scan.odb $(TOP_DIR)/3_scan.v $(TOP_DIR)/reports/scan_chains.rpt &: \
    $(TOP_DIR)/3_place.odb $(PARTITION_DIR)/reports/scan_chains.rpt $(call stamped,$(FLOW_DIR)/scan.tcl) \
    $(call stamped,$(FLOW_DIR)/setup.tcl)
	$(call run_stage,smb_top,3_scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)

scan-sim: $(TOP_DIR)/3_scan.v $(PARTITION_DIR)/3_scan.v $(TOP_DIR)/reports/scan_chains.rpt
	python3 scripts/scan_shift_sim.py --top $(TOP_DIR)/3_scan.v --partition $(PARTITION_DIR)/3_scan.v \
	  --report $(TOP_DIR)/reports/scan_chains.rpt --out build/scan_sim
