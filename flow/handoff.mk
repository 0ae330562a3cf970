PYTHON_EXE ?= python3
HANDOFF_DIR     := build/handoff
CORRELATION_DIR := build/correlation

HANDOFF_VIEWS := $(foreach dir,$(PARTITION_DIR) $(TOP_DIR),$(addprefix $(dir)/6_final.,gds v spef def)) \
                 $(PARTITION_DIR)/smb_partition.lef $(foreach corner,ss tt ff,$(PARTITION_DIR)/smb_partition_$(corner).lib) \
                 $(TOP_DIR)/smb_top.lef $(foreach corner,ss tt ff,$(TOP_DIR)/smb_top_$(corner).lib)

.PHONY: handoff correlate-model

handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# The kit has no layout for the fakeram macros, so both GDS files carry them as empty cells under their LEF
# names. They are accepted empty by name, and every other cell must have layout.
$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_VIEWS) $(call stamped,$(FLOW_DIR)/handoff.py) \
                             $(call stamped,$(FLOW_DIR)/smb_partition.pins) $(call stamped,$(FLOW_DIR)/smb_top.pins) \
                             $(call stamped,signoff/smb_partition.toml) $(call stamped,signoff/smb_top.toml) \
                             $(PARTITION_CONSTRAINTS) $(TOP_CONSTRAINTS)
	$(PYTHON_EXE) $(FLOW_DIR)/handoff.py --partition $(PARTITION_DIR) --top $(TOP_DIR) --pins $(FLOW_DIR) \
	  --black-box fakeram_256x64 --black-box fakeram_256x128 --out $(HANDOFF_DIR)

# the top's timing model against flat timing of the same layout, not part of sign-off
correlate-model: $(PARTITION_DIR)/6_final.v $(PARTITION_DIR)/6_final.spef $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef \
                 $(TOP_DIR)/smb_top_ss.lib $(TOP_DIR)/smb_top_ff.lib
	python3 scripts/model_correlation.py --top-netlist $(TOP_DIR)/6_final.v --top-spef $(TOP_DIR)/6_final.spef \
	  --partition-netlist $(PARTITION_DIR)/6_final.v --partition-spef $(PARTITION_DIR)/6_final.spef \
	  --views $(TOP_DIR) --out $(CORRELATION_DIR)
