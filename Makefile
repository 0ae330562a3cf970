SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

.PHONY: ci model-test function early-partition early-top

-include flow/flow.mk

ci: model-test function partition-global-place early-partition early-top floorplan-check

model-test:
	python3 -m unittest discover -s model -p 'test_*.py' -v

function:
	signoff run signoff/smb_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/function

early-partition: partition-global-place
	signoff run signoff/smb_partition.toml --early build/smb_partition/3_1_place_gp.odb --out build/ci/early_partition

early-top: top-synth
	signoff run signoff/smb_top.toml --early build/smb_top/1_synth.v --out build/ci/early_top
