SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 6

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/scan.mk
include flow/backend.mk
include flow/signoff.mk
include flow/handoff.mk
include tests/four_state/four_state.mk
include tests/formal/formal.mk

.PHONY: ci model-test function mutants early-partition early-top

ci: model-test function four-state mutants partition-check early-partition early-top

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

function:
	signoff run signoff/smb_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/ci/function

mutants:
	signoff run signoff/smb_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/ci/mutants

early-partition: $(PARTITION_DIR)/3_place.odb
	signoff run signoff/smb_partition.toml --early $(PARTITION_DIR)/3_place.odb --out build/ci/early_partition

early-top: $(TOP_DIR)/1_synth.v partition-place-views
	signoff run signoff/smb_top.toml --early $(TOP_DIR)/1_synth.v -D partition=$(PLACE_VIEWS) --out build/ci/early_top
