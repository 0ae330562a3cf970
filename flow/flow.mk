FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR  := flow
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

OPENROAD ?= openroad
YOSYS    ?= yosys
STA      ?= sta

PARTITION_DIR := build/smb_partition
TOP_DIR       := build/smb_top

# The top reads the partition's hand-off views, written from its routed database. The views written from
# its placement serve the early check of the top in CI, which does not route the partition.
PARTITION_VIEWS ?= $(PARTITION_DIR)
PLACE_VIEWS     := $(PARTITION_DIR)/place_views

COMMON_RTL    := $(sort $(wildcard rtl/common/*.sv))
PARTITION_RTL := $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL       := $(sort $(wildcard rtl/top/*.sv))

# synthesis
CLOCK_PERIOD_PS ?= 1000

# floorplan
# The clock tree, hold buffers and repairs of the routed partition of acb4530 took 0.199 um2 for each flop
# beyond the scan and repair allowances (its final layout held 9,956 um2 against 9,107 um2 of synthesized
# cells, taps and macros). The die may not exceed the specification's 18,750 um2.
CORE_UTILIZATION ?= 0.53
PARTITION_MAX_DIE_AREA ?= 18750
TAP_SHARE        ?= 0.005
REPAIR_GROWTH    ?= 0.05
CLOCK_HOLD_AREA  ?= 0.199
PARTITION_ROWS   ?= 320
CHANNEL_WIDTH    ?= 12.0

# placement
PLACE_DENSITY ?= 0.62

PARTITION_SDC ?= $(firstword $(wildcard constraints/smb_partition/flow.sdc) $(PARTITION_DIR)/flow_temporary.sdc)
TOP_SDC       ?= $(firstword $(wildcard constraints/smb_top/flow.sdc) $(TOP_DIR)/flow_temporary.sdc)
PARTITION_SDC_FILES := $(wildcard constraints/smb_partition/*.sdc)
TOP_SDC_FILES       := $(wildcard constraints/smb_top/*.sdc)

export FLOW_HOME FLOW_DIR PARTITION_DIR PARTITION_VIEWS CLOCK_PERIOD_PS CORE_UTILIZATION TAP_SHARE REPAIR_GROWTH CLOCK_HOLD_AREA PARTITION_ROWS \
       PARTITION_MAX_DIE_AREA \
       CHANNEL_WIDTH PLACE_DENSITY

# arguments: level, stage name, command. The wall time of each stage goes to logs/runtime.txt.
define run_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if LEVEL=$(1) BUILD_DIR=build/$(1) $(3) > build/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/runtime.txt; \
	else \
	  tail -n 40 build/$(1)/logs/$(2).log; rm -f $@; exit 1; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit

# A source enters a rule through its stamp, whose date changes only with the file's content, so a checkout
# laid anew with fresh dates does not redo a stage whose inputs are unchanged
STAMP_DIR := build/stamps
stamped = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $* | cut -c1-64); if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; fi

FORCE:

# The top reads the partition's views through stamps as well, to avoid rerunning its stages when the
# partition is rebuilt to the same views.
PARTITION_VIEW_FILES := $(addprefix $(PARTITION_VIEWS)/,smb_partition.lef smb_partition_ss.lib smb_partition_ff.lib)
$(call stamped,$(PARTITION_VIEW_FILES)): $(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $* | cut -c1-64); if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; fi

.PHONY: FORCE partition-synth partition-floorplan partition-place partition-place-views partition-check \
        top-synth top-floorplan top-place top-check flow-place flow-check flow-clean

partition-synth:     $(PARTITION_DIR)/1_synth.v
partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-place:     $(PARTITION_DIR)/3_place.odb $(PARTITION_DIR)/3_place.png
partition-place-views: $(PLACE_VIEWS)/smb_partition.lef $(PLACE_VIEWS)/smb_partition_ss.lib \
                     $(PLACE_VIEWS)/smb_partition_tt.lib $(PLACE_VIEWS)/smb_partition_ff.lib
partition-check:     $(PARTITION_DIR)/reports/check_floorplan.rpt
top-synth:           $(TOP_DIR)/1_synth.v
top-floorplan:       $(TOP_DIR)/2_floorplan.odb
top-place:           $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.png
top-check:           $(TOP_DIR)/reports/check_floorplan.rpt
flow-place:          partition-place top-place
flow-check:          partition-check top-check

# run-time copies of the slow corner views, since abc reads no compressed Liberty
%/lib/.done:
	@mkdir -p $(dir $@)
	for file in $(PLATFORM_LIB)/asap7sc7p5t_*_SS_nldm_*.lib*; do \
	  case $$file in *FAKE*) continue ;; esac; \
	  name=$$(basename $$file .gz); \
	  if [ "$${file%.gz}" != "$$file" ]; then gzip -dc $$file > $(dir $@)$$name; else cp $$file $(dir $@)$$name; fi; \
	done
	touch $@

# partition
$(PARTITION_DIR)/1_synth.v: $(call stamped,$(COMMON_RTL)) $(call stamped,$(PARTITION_RTL)) $(call stamped,$(FLOW_DIR)/synth.tcl) $(PARTITION_DIR)/lib/.done
	$(call run_stage,smb_partition,1_synth,\
	  RTL_FILES="$(COMMON_RTL) $(PARTITION_RTL)" LIB_COPY_DIR=$(PARTITION_DIR)/lib $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/1_synth.v $(call stamped,$(FLOW_DIR)/floorplan.tcl) $(call stamped,$(FLOW_DIR)/setup.tcl) \
                                  $(call stamped,$(FLOW_DIR)/smb_partition.pins)
	$(call run_stage,smb_partition,2_floorplan,\
	  PIN_ORDER_FILE=$(FLOW_DIR)/smb_partition.pins $(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)

$(PARTITION_DIR)/3_place.odb: $(PARTITION_DIR)/2_floorplan.odb $(call stamped,$(FLOW_DIR)/place.tcl) $(call stamped,$(FLOW_DIR)/setup.tcl) \
                              $(call stamped,$(PARTITION_SDC)) $(call stamped,$(PARTITION_SDC_FILES))
	$(call run_stage,smb_partition,3_place,\
	  SDC_FILE=$(PARTITION_SDC) MAX_ROUTING_LAYER=M6 $(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)

$(PARTITION_DIR)/3_place.png: $(PARTITION_DIR)/3_place.odb $(call stamped,$(FLOW_DIR)/layout_image.py)
	$(call run_stage,smb_partition,3_place_image,\
	  klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(PARTITION_DIR)/3_place.def -rd png_file=$@)

# views from the placement, one session a corner
$(PLACE_VIEWS)/smb_partition.lef $(PLACE_VIEWS)/smb_partition_ss.lib &: $(PARTITION_DIR)/3_place.odb \
                                   $(call stamped,$(FLOW_DIR)/views.tcl) $(call stamped,$(PARTITION_SDC)) $(call stamped,$(PARTITION_SDC_FILES))
	@mkdir -p $(PLACE_VIEWS)
	$(call run_stage,smb_partition,3_place_views_ss,\
	  SDC_FILE=$(PARTITION_SDC) CORNER=ss VIEWS_DIR=$(PLACE_VIEWS) $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)

$(PLACE_VIEWS)/smb_partition_%.lib: $(PARTITION_DIR)/3_place.odb $(call stamped,$(FLOW_DIR)/views.tcl) \
                                    $(call stamped,$(PARTITION_SDC)) $(call stamped,$(PARTITION_SDC_FILES))
	@mkdir -p $(PLACE_VIEWS)
	$(call run_stage,smb_partition,3_place_views_$*,\
	  SDC_FILE=$(PARTITION_SDC) CORNER=$* VIEWS_DIR=$(PLACE_VIEWS) $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)

$(PARTITION_DIR)/reports/check_floorplan.rpt: $(PARTITION_DIR)/3_place.odb $(call stamped,scripts/check_floorplan.tcl) \
                                              $(call stamped,$(FLOW_DIR)/smb_partition.pins)
	$(call run_stage,smb_partition,check_floorplan,\
	  DATABASE=$(PARTITION_DIR)/3_place.odb PIN_ORDER_FILE=$(FLOW_DIR)/smb_partition.pins \
	  MAX_ROUTING_LAYER=M6 REPORT=$@.new $(OPENROAD_RUN) scripts/check_floorplan.tcl)
	mv $@.new $@

# top
$(TOP_DIR)/1_synth.v: $(call stamped,$(COMMON_RTL)) $(call stamped,$(PARTITION_RTL)) $(call stamped,$(TOP_RTL)) $(call stamped,$(FLOW_DIR)/synth.tcl) $(TOP_DIR)/lib/.done
	$(call run_stage,smb_top,1_synth,\
	  RTL_FILES="$(COMMON_RTL) $(TOP_RTL)" PARTITION_RTL_FILES="$(COMMON_RTL) $(PARTITION_RTL)" \
	  LIB_COPY_DIR=$(TOP_DIR)/lib $(YOSYS) -c $(FLOW_DIR)/synth.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(call stamped,$(FLOW_DIR)/floorplan.tcl) $(call stamped,$(FLOW_DIR)/setup.tcl) \
                            $(call stamped,$(FLOW_DIR)/smb_top.pins) $(call stamped,$(PARTITION_VIEWS)/smb_partition.lef)
	$(call run_stage,smb_top,2_floorplan,\
	  PIN_ORDER_FILE=$(FLOW_DIR)/smb_top.pins $(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_floorplan.odb $(call stamped,$(FLOW_DIR)/place.tcl) $(call stamped,$(FLOW_DIR)/setup.tcl) \
                        $(call stamped,$(TOP_SDC)) $(call stamped,$(TOP_SDC_FILES)) \
                        $(call stamped,$(PARTITION_VIEWS)/smb_partition_ss.lib $(PARTITION_VIEWS)/smb_partition_ff.lib)
	$(call run_stage,smb_top,3_place,\
	  SDC_FILE=$(TOP_SDC) MAX_ROUTING_LAYER=M7 $(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)

$(TOP_DIR)/3_place.png: $(TOP_DIR)/3_place.odb $(call stamped,$(FLOW_DIR)/layout_image.py)
	$(call run_stage,smb_top,3_place_image,\
	  klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def_file=$(TOP_DIR)/3_place.def \
	  -rd extra_lef=$(PARTITION_VIEWS)/smb_partition.lef -rd png_file=$@)

$(TOP_DIR)/reports/check_floorplan.rpt: $(TOP_DIR)/3_place.odb $(call stamped,scripts/check_floorplan.tcl) $(call stamped,$(FLOW_DIR)/smb_top.pins)
	$(call run_stage,smb_top,check_floorplan,\
	  DATABASE=$(TOP_DIR)/3_place.odb PIN_ORDER_FILE=$(FLOW_DIR)/smb_top.pins \
	  MAX_ROUTING_LAYER=M7 PARTITION_DATABASE=$(PARTITION_DIR)/3_place.odb REPORT=$@.new \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl)
	mv $@.new $@

flow-clean:
	rm -rf $(PARTITION_DIR) $(TOP_DIR)
