SIGNOFF_JOBS ?= 8
# make signoff RELEASE=1 applies the release bars, under which an open item fails. A release run compares
# its figures with runs/signoff.csv and cannot write them, so only the other runs record.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
CHECKS_DIR   := build/signoff/checks

PARTITION_FINAL := $(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.v $(PARTITION_DIR)/6_final.spef \
                   $(PARTITION_DIR)/6_final.gds
TOP_FINAL       := $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.gds
# the top's sign-off waits for the partition's views, not for its own, which build alongside
TOP_SIGNOFF_VIEWS := partition-abstract $(PARTITION_DIR)/6_final.png $(TOP_DIR)/6_final.png

SIGNOFF_CHECKS := check-scan-shift check-four-state check-netlist-bench check-flat-timing check-vt-share \
                  check-partition-floorplan check-ir-drop

.PHONY: signoff signoff-all signoff-partition signoff-top $(SIGNOFF_CHECKS)

# Every check runs, whatever an earlier one gave, and the target fails if any failed. Two jobs let the
# partition's sign-off run beside the top's stages, which saves about 22 minutes of a serial build.
signoff:
	$(MAKE) -k -j 2 signoff-all

signoff-all: signoff-partition signoff-top $(SIGNOFF_CHECKS) handoff

# the top's levels check reads the partition's run from build/signoff
signoff-partition: $(PARTITION_FINAL) partition-abstract
	signoff run signoff/smb_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/smb_partition

signoff-top: $(TOP_FINAL) $(TOP_SIGNOFF_VIEWS) signoff-partition
	signoff run signoff/smb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/smb_top

# own checks on the final layouts, each with its report in build/signoff/checks
check-vt-share: $(PARTITION_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	$(OPENROAD) -python -no_splash -exit scripts/check_vt_share.py --report $(CHECKS_DIR)/vt_share.rpt \
	  $(PARTITION_DIR)/6_final.odb $(TOP_DIR)/6_final.odb

check-partition-floorplan: $(PARTITION_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$(PARTITION_DIR)/6_final.odb STAGE=final \
	  PIN_ORDER_FILE=$(FLOW_DIR)/smb_partition.pins MAX_ROUTING_LAYER=M6 REPORT=$(CHECKS_DIR)/partition_floorplan.rpt \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

check-scan-shift: $(PARTITION_DIR)/6_final.v $(TOP_DIR)/6_final.v
	python3 scripts/scan_shift_sim.py --top $(TOP_DIR)/6_final.v --partition $(PARTITION_DIR)/6_final.v \
	  --report $(TOP_DIR)/reports/scan_chains.rpt --partition-report $(PARTITION_DIR)/reports/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan_shift

check-four-state: $(PARTITION_DIR)/6_final.v $(TOP_DIR)/6_final.v
	python3 scripts/four_state_sim.py --netlist $(TOP_DIR)/6_final.v $(PARTITION_DIR)/6_final.v \
	  --out $(CHECKS_DIR)/four_state

# MBIST and the read latency on the final netlists, with the activity of both workloads for the IR check
# (windows of bench cycles in the busy part of each run, as scripts/ir_drop.py expects them)
NETLIST_BENCH_DIR := $(CHECKS_DIR)/netlist_bench
check-netlist-bench: $(PARTITION_DIR)/6_final.v $(TOP_DIR)/6_final.v
	python3 scripts/netlist_bench.py --top $(TOP_DIR)/6_final.v --partition $(PARTITION_DIR)/6_final.v \
	  --test mbist --test workload --activity workload 700 1060 --activity mbist 2400 3400 \
	  --jobs 4 --out $(NETLIST_BENCH_DIR)

check-flat-timing: $(PARTITION_FINAL) $(TOP_FINAL)
	python3 scripts/flat_timing.py --top-netlist $(TOP_DIR)/6_final.v --top-spef $(TOP_DIR)/6_final.spef \
	  --partition-netlist $(PARTITION_DIR)/6_final.v --partition-spef $(PARTITION_DIR)/6_final.spef \
	  --out $(CHECKS_DIR)/flat_timing

check-ir-drop: $(PARTITION_FINAL) $(TOP_FINAL) partition-abstract check-netlist-bench
	python3 scripts/ir_drop.py --partition-odb $(PARTITION_DIR)/6_final.odb --partition-spef $(PARTITION_DIR)/6_final.spef \
	  --partition-netlist $(PARTITION_DIR)/6_final.v --partition-views $(PARTITION_DIR) \
	  --top-odb $(TOP_DIR)/6_final.odb --top-spef $(TOP_DIR)/6_final.spef --top-netlist $(TOP_DIR)/6_final.v \
	  --vcd mbist=$(NETLIST_BENCH_DIR)/activity_mbist_2400_3400.vcd \
	  --vcd workload=$(NETLIST_BENCH_DIR)/activity_workload_700_1060.vcd \
	  --scale 1.25 --out $(CHECKS_DIR)/ir_drop
