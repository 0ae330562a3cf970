ROUTE_THREADS ?= 12

export ROUTE_THREADS

BACKEND_SCRIPTS = $(call stamped,$(FLOW_DIR)/setup.tcl) $(call stamped,$(FLOW_DIR)/$(1))
PARTITION_CONSTRAINTS := $(call stamped,$(PARTITION_SDC)) $(call stamped,$(PARTITION_SDC_FILES))
TOP_CONSTRAINTS       := $(call stamped,$(TOP_SDC)) $(call stamped,$(TOP_SDC_FILES))
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: partition-cts partition-global-route partition-route partition-eco partition-final partition-abstract \
        top-cts top-global-route top-route top-eco top-final top-abstract

partition-cts:          $(PARTITION_DIR)/4_cts.odb
partition-global-route: $(PARTITION_DIR)/5_1_grt.odb
partition-route:        $(PARTITION_DIR)/5_route.odb
partition-eco:          $(PARTITION_DIR)/5_4_eco.odb
partition-final:        $(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.png
partition-abstract:     $(PARTITION_DIR)/smb_partition.lef $(PARTITION_DIR)/smb_partition_ss.lib \
                        $(PARTITION_DIR)/smb_partition_tt.lib $(PARTITION_DIR)/smb_partition_ff.lib
top-cts:                $(TOP_DIR)/4_cts.odb
top-global-route:       $(TOP_DIR)/5_1_grt.odb
top-route:              $(TOP_DIR)/5_route.odb
top-eco:                $(TOP_DIR)/5_4_eco.odb
top-final:              $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.png
top-abstract:           $(TOP_DIR)/smb_top.lef $(TOP_DIR)/smb_top_ss.lib $(TOP_DIR)/smb_top_tt.lib $(TOP_DIR)/smb_top_ff.lib

# partition
$(PARTITION_DIR)/4_cts.odb: $(PARTITION_DIR)/3_scan.odb $(call BACKEND_SCRIPTS,cts.tcl) $(call stamped,$(FLOW_DIR)/clock_tree.tcl) \
                            $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,4_cts,SDC_FILE=$(PARTITION_SDC) $(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl)

$(PARTITION_DIR)/5_1_grt.odb: $(PARTITION_DIR)/4_cts.odb $(call BACKEND_SCRIPTS,global_route.tcl) $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,5_1_grt,\
	  SDC_FILE=$(PARTITION_SDC) MAX_ROUTING_LAYER=M6 $(OPENROAD_RUN) $(FLOW_DIR)/global_route.tcl)

$(PARTITION_DIR)/5_route.odb: $(PARTITION_DIR)/5_1_grt.odb $(call BACKEND_SCRIPTS,route.tcl)
	$(call run_stage,smb_partition,5_2_route,MAX_ROUTING_LAYER=M6 $(ROUTE_RUN) $(FLOW_DIR)/route.tcl)

$(PARTITION_DIR)/5_3_eco.odb: $(PARTITION_DIR)/5_route.odb $(call BACKEND_SCRIPTS,eco.tcl) $(call stamped,$(FLOW_DIR)/extract.tcl) \
                              $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,5_3_eco,\
	  SDC_FILE=$(PARTITION_SDC) MAX_ROUTING_LAYER=M6 ECO_PASS=1 $(ROUTE_RUN) $(FLOW_DIR)/eco.tcl)

$(PARTITION_DIR)/5_4_eco.odb: $(PARTITION_DIR)/5_3_eco.odb $(call BACKEND_SCRIPTS,eco.tcl) $(call stamped,$(FLOW_DIR)/extract.tcl) \
                              $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,5_4_eco,\
	  SDC_FILE=$(PARTITION_SDC) MAX_ROUTING_LAYER=M6 ECO_PASS=2 $(ROUTE_RUN) $(FLOW_DIR)/eco.tcl)

$(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.gds $(PARTITION_DIR)/6_final.def $(PARTITION_DIR)/6_final.v \
$(PARTITION_DIR)/6_final.spef &: $(PARTITION_DIR)/5_4_eco.odb $(call BACKEND_SCRIPTS,finish.tcl) \
                                 $(call stamped,$(FLOW_DIR)/stream_gds.py) $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,6_final,SDC_FILE=$(PARTITION_SDC) $(OPENROAD_RUN) $(FLOW_DIR)/finish.tcl)

$(PARTITION_DIR)/6_final.png: $(PARTITION_DIR)/6_final.def $(call stamped,$(FLOW_DIR)/layout_image.py)
	$(call run_stage,smb_partition,6_final_image,\
	  klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$< -rd png_file=$@)

# hand-off views, one session a corner
$(PARTITION_DIR)/smb_partition.lef $(PARTITION_DIR)/smb_partition_ss.lib $(PARTITION_DIR)/smb_partition_ss_clock.rpt &: $(PARTITION_DIR)/6_final.odb \
                                   $(call BACKEND_SCRIPTS,abstract.tcl) $(call stamped,$(FLOW_DIR)/timing_model.tcl) $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,7_abstract_ss,SDC_FILE=$(PARTITION_SDC) CORNER=ss $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)

$(PARTITION_DIR)/smb_partition_%.lib: $(PARTITION_DIR)/6_final.odb $(call BACKEND_SCRIPTS,abstract.tcl) $(call stamped,$(FLOW_DIR)/timing_model.tcl) \
                                     $(PARTITION_CONSTRAINTS)
	$(call run_stage,smb_partition,7_abstract_$*,SDC_FILE=$(PARTITION_SDC) CORNER=$* $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)

# top, balanced to the partition's clock insertion from its routed database
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_scan.odb $(call BACKEND_SCRIPTS,top_cts.tcl) $(call stamped,$(FLOW_DIR)/clock_tree.tcl) \
                      $(call stamped,$(FLOW_DIR)/top_clock.tcl) $(TOP_CONSTRAINTS) \
                      $(call stamped,$(PARTITION_VIEWS)/smb_partition_ss.lib $(PARTITION_VIEWS)/smb_partition_ff.lib)
	$(call run_stage,smb_top,4_cts,SDC_FILE=$(TOP_SDC) $(OPENROAD_RUN) $(FLOW_DIR)/top_cts.tcl)

$(TOP_DIR)/4_1_balance.odb: $(TOP_DIR)/4_cts.odb $(call BACKEND_SCRIPTS,top_balance.tcl) $(call stamped,$(FLOW_DIR)/clock_tree.tcl) \
                             $(call stamped,$(FLOW_DIR)/top_clock.tcl) $(TOP_CONSTRAINTS) $(call stamped,$(PARTITION_VIEWS)/smb_partition_ss.lib)
	$(call run_stage,smb_top,4_1_balance,\
	  SDC_FILE=$(TOP_SDC) MAX_ROUTING_LAYER=M7 $(OPENROAD_RUN) $(FLOW_DIR)/top_balance.tcl)

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_1_balance.odb $(call BACKEND_SCRIPTS,global_route.tcl) $(call stamped,$(FLOW_DIR)/top_clock.tcl) \
                        $(TOP_CONSTRAINTS)
	$(call run_stage,smb_top,5_1_grt,\
	  SDC_FILE=$(TOP_SDC) MAX_ROUTING_LAYER=M7 $(OPENROAD_RUN) $(FLOW_DIR)/global_route.tcl)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_1_grt.odb $(call BACKEND_SCRIPTS,route.tcl)
	$(call run_stage,smb_top,5_2_route,MAX_ROUTING_LAYER=M7 $(ROUTE_RUN) $(FLOW_DIR)/route.tcl)

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/5_route.odb $(call BACKEND_SCRIPTS,eco.tcl) $(call stamped,$(FLOW_DIR)/extract.tcl) \
                        $(TOP_CONSTRAINTS) $(call stamped,$(PARTITION_VIEWS)/smb_partition_ss.lib $(PARTITION_VIEWS)/smb_partition_ff.lib)
	$(call run_stage,smb_top,5_3_eco,\
	  SDC_FILE=$(TOP_SDC) MAX_ROUTING_LAYER=M7 ECO_PASS=1 $(ROUTE_RUN) $(FLOW_DIR)/eco.tcl)

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_3_eco.odb $(call BACKEND_SCRIPTS,eco.tcl) $(call stamped,$(FLOW_DIR)/extract.tcl) \
                        $(TOP_CONSTRAINTS) $(call stamped,$(PARTITION_VIEWS)/smb_partition_ss.lib $(PARTITION_VIEWS)/smb_partition_ff.lib)
	$(call run_stage,smb_top,5_4_eco,\
	  SDC_FILE=$(TOP_SDC) MAX_ROUTING_LAYER=M7 ECO_PASS=2 $(ROUTE_RUN) $(FLOW_DIR)/eco.tcl)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
$(TOP_DIR)/6_final.spef &: $(TOP_DIR)/5_4_eco.odb $(call BACKEND_SCRIPTS,finish.tcl) \
                           $(call stamped,$(FLOW_DIR)/stream_gds.py) $(TOP_CONSTRAINTS) $(PARTITION_VIEWS)/6_final.gds
	$(call run_stage,smb_top,6_final,SDC_FILE=$(TOP_SDC) $(OPENROAD_RUN) $(FLOW_DIR)/finish.tcl)

# the partitions drawn with their cells, from the partition's own DEF
$(TOP_DIR)/6_final.png: $(TOP_DIR)/6_final.def $(PARTITION_DIR)/6_final.def $(call stamped,$(FLOW_DIR)/layout_image.py)
	$(call run_stage,smb_top,6_final_image,\
	  klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$< \
	  -rd extra_lef=$(PARTITION_VIEWS)/smb_partition.lef -rd block_def=$(PARTITION_DIR)/6_final.def -rd png_file=$@)

# top hand-off views
$(TOP_DIR)/smb_top.lef: $(TOP_DIR)/6_final.odb $(call BACKEND_SCRIPTS,abstract.tcl)
	$(call run_stage,smb_top,7_abstract,CORNER=ss $(OPENROAD_RUN) $(FLOW_DIR)/abstract.tcl)

# timing model from the netlists and parasitics of both levels, one session a corner
$(TOP_DIR)/smb_top_%.lib: $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(PARTITION_DIR)/6_final.v $(PARTITION_DIR)/6_final.spef \
                          $(call stamped,$(FLOW_DIR)/top_model.tcl) $(call stamped,$(FLOW_DIR)/timing_model.tcl) \
                          $(call stamped,$(FLOW_DIR)/cell_views.tcl) $(TOP_CONSTRAINTS)
	$(call run_stage,smb_top,7_model_$*,SDC_FILE=$(TOP_SDC) CORNER=$* $(STA) -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/top_model.tcl)
