PARTITION_BACKEND_DIR ?= $(PARTITION_DIR)
ROUTE_THREADS ?= 8

BACKEND_SETUP := $(FLOW_DIR)/setup.tcl $(PARTITION_SDC) $(PARTITION_SDC_FILES)

export ROUTE_THREADS

# $(1) stage, then the command; like run_stage, but the database folder may differ from build/LEVEL
define backend_stage
	@mkdir -p $(PARTITION_BACKEND_DIR)/logs $(PARTITION_BACKEND_DIR)/reports
	@echo "smb_partition: $(1)"
	@start=$$(date +%s); \
	if LEVEL=smb_partition BUILD_DIR=$(PARTITION_BACKEND_DIR) SDC_FILE=$(PARTITION_SDC) $(2) \
	    > $(PARTITION_BACKEND_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PARTITION_BACKEND_DIR)/logs/runtime.txt; \
	else \
	  tail -n 40 $(PARTITION_BACKEND_DIR)/logs/$(1).log; rm -f $@; exit 1; \
	fi
endef

.PHONY: partition-cts partition-global-route partition-route partition-final partition-abstract

partition-cts:          $(PARTITION_BACKEND_DIR)/4_cts.odb
partition-global-route: $(PARTITION_BACKEND_DIR)/5_1_grt.odb
partition-route:        $(PARTITION_BACKEND_DIR)/5_route.odb
partition-final:        $(PARTITION_BACKEND_DIR)/6_final.odb $(PARTITION_BACKEND_DIR)/6_final.gds \
                        $(PARTITION_BACKEND_DIR)/6_final.png
partition-abstract:     $(PARTITION_BACKEND_DIR)/smb_partition.lef $(PARTITION_BACKEND_DIR)/smb_partition_ss.lib \
                        $(PARTITION_BACKEND_DIR)/smb_partition_tt.lib $(PARTITION_BACKEND_DIR)/smb_partition_ff.lib

$(PARTITION_BACKEND_DIR)/4_cts.odb: $(PARTITION_BACKEND_DIR)/3_place.odb $(FLOW_DIR)/cts.tcl $(BACKEND_SETUP)
	$(call backend_stage,4_cts,$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl)

$(PARTITION_BACKEND_DIR)/5_1_grt.odb: $(PARTITION_BACKEND_DIR)/4_cts.odb $(FLOW_DIR)/global_route.tcl $(BACKEND_SETUP)
	$(call backend_stage,5_1_grt,$(OPENROAD_RUN) $(FLOW_DIR)/global_route.tcl)

$(PARTITION_BACKEND_DIR)/5_route.odb: $(PARTITION_BACKEND_DIR)/5_1_grt.odb $(FLOW_DIR)/route.tcl
	$(call backend_stage,5_2_route,$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(FLOW_DIR)/route.tcl)

$(PARTITION_BACKEND_DIR)/6_final.png: $(PARTITION_BACKEND_DIR)/6_final.def $(FLOW_DIR)/layout_image.py
	$(call backend_stage,6_final_image,\
	  klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$< -rd png_file=$@)

$(PARTITION_BACKEND_DIR)/6_final.odb $(PARTITION_BACKEND_DIR)/6_final.gds \
$(PARTITION_BACKEND_DIR)/6_final.def $(PARTITION_BACKEND_DIR)/6_final.spef &: \
                        $(PARTITION_BACKEND_DIR)/5_route.odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/stream_gds.py \
                        $(BACKEND_SETUP)
	$(call backend_stage,6_final,$(OPENROAD_RUN) $(FLOW_DIR)/finish.tcl)

# hand-off views, one session a corner
$(PARTITION_BACKEND_DIR)/smb_partition.lef $(PARTITION_BACKEND_DIR)/smb_partition_ss.lib &: \
                        $(PARTITION_BACKEND_DIR)/6_final.odb $(FLOW_DIR)/abstract.tcl $(BACKEND_SETUP)
	$(call backend_stage,7_abstract_ss,CORNER=ss $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)

$(PARTITION_BACKEND_DIR)/smb_partition_%.lib: $(PARTITION_BACKEND_DIR)/6_final.odb $(FLOW_DIR)/abstract.tcl \
                                             $(BACKEND_SETUP)
	$(call backend_stage,7_abstract_$*,CORNER=$* $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)
