# Grouse-CRR build

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/grouse_crr.toml
PLACED_DB := build/flow/place/place.odb
JOBS ?= 8

.PHONY: all test ci function early check-place check-rules selftest model

all: flow-place

include flow/flow.mk
include model/murphi/model.mk

# run the checks that every landing must pass
test: ci

ci: flow-place function selftest early check-place check-rules

# judge the RTL and the testbench
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/function

# judge constraints and taps on the placed database
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DB) --out build/signoff/early

# hold the placed design to the floorplan and scan targets
check-place: $(PLACED_DB)
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED_DB)

# count rule violations after the power grid and after placement
check-rules: $(PLACED_DB)
	openroad -exit -no_init -python scripts/check_rules.py build/flow/pdn/pdn.odb --rules build/flow/rules/rules.json
	openroad -exit -no_init -python scripts/check_rules.py $(PLACED_DB) --rules build/flow/rules/rules.json

# test the project's own checks and models
selftest:
	python3 model/test_crr_model.py
	bash tb/unit/run_lane_test.sh
	bash scripts/test_check_floorplan.sh
	bash scripts/test_check_vt_mix.sh
	bash scripts/test_check_rules.sh
	bash scripts/test_check_xprop.sh
	bash scripts/test_flow_checks.sh
