# Grouse-CRR build

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF_CONFIG := signoff/grouse_crr.toml
PLACED_DB := build/flow/place/place.odb
JOBS ?= 8

.PHONY: all test ci function early check-place check-rules check-scan selftest model signoff own-checks run-own-checks \
  clock-slew leaf-slew crossings \
  own-scan own-clocks own-clocks-test own-rules own-floorplan own-vt own-xprop

all: flow-place

include flow/flow.mk
include flow/flow2.mk
include flow/handoff.mk
include model/murphi/model.mk
include eco/eco.mk

# run the checks that every landing must pass
test: ci

ci: flow-place function eco-verify selftest early check-place check-rules check-scan

# judge the RTL and the testbench
function:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# judge constraints and taps on the placed database
early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DB) --out build/signoff/early

# hold the placed design to the floorplan and scan targets
check-place: $(PLACED_DB) stitch
	openroad -exit -no_init -python scripts/check_floorplan.py $(PLACED_DB)
	openroad -exit -no_init -python scripts/check_floorplan.py build/flow2/stitch/stitch.odb

# shift through every stitched chain, and see the simulation fail on a broken chain
check-scan: stitch
	bash scripts/test_scan_shift_sim.sh build/flow2/stitch/stitch.odb build/flow2/stitch/chains.txt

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
	bash scripts/test_handoff_abstract.sh
	bash scripts/test_check_xprop.sh
	bash scripts/test_flow_checks.sh

# rebuild release 1.1 and the functional ECO to GDS and judge both
# Every own check runs even when an earlier one fails, and the target fails at the end if any did.
FINAL := build/flow/final
CHECKS ?= build/checks
OWN_CHECKS = $(CHECKS)/own

# The ECO's stages read only release 1.1's final database, so they run beside release 1.1's checks, with their
# messages in build/eco/flow.log.
signoff: flow-final
	@status=0; mkdir -p $(ECO_BUILD); \
	echo "signoff: the ECO's stages run beside release 1.1's checks (build/eco/flow.log)"; \
	$(MAKE) --no-print-directory eco-flow > $(ECO_BUILD)/flow.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory clock-slew || status=1; \
	if wait $$eco; then echo "signoff: the ECO's stages ended"; \
	else echo "signoff: the ECO's stages FAILED (see build/eco/flow.log)"; status=1; fi; \
	grep -E "^(stamp|eco):" $(ECO_BUILD)/flow.log; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

own-checks: flow-final
	@$(MAKE) --no-print-directory run-own-checks

# run every own check on one final database, named by FINAL, CHECKS and OWN_RTL
OWN_RTL ?= rtl

run-own-checks:
	@mkdir -p $(OWN_CHECKS); status=0; \
	for check in scan clocks clocks-test rules floorplan vt xprop; do \
	  echo "own-checks: running $$check"; \
	  if $(MAKE) --no-print-directory own-$$check > $(OWN_CHECKS)/$$check.log 2>&1; then \
	    echo "own-checks: $$check passed"; \
	  else \
	    echo "own-checks: $$check FAILED (see $(OWN_CHECKS)/$$check.log)"; status=1; \
	  fi; \
	done; exit $$status

own-scan:
	bash scripts/scan_shift_sim.sh $(FINAL)/$(FLOW_TOP).v build/flow2/stitch/chains.txt $(CHECKS)/scan_final

own-clocks:
	bash scripts/check_clocks.sh $(FINAL)/$(FLOW_TOP).odb --spef ss=$(FINAL)/$(FLOW_TOP).spef \
	  --spef ff=$(FINAL)/$(FLOW_TOP).spef --out $(CHECKS)/clocks_final

# report clock-pin slew at TT and SS with sign-off's extraction, after make signoff
SLEW_SIGNOFF ?= build/signoff/full

clock-slew:
	bash scripts/report_clock_slew.sh $(FINAL)/$(FLOW_TOP).odb $(SLEW_SIGNOFF)/parasitics $(CHECKS)/clock_slew

# bound the offset between the clock pins by the crossings' slack at SS and FF, on each release's final database
crossings:
	bash scripts/report_crossings.sh $(FINAL)/$(FLOW_TOP).odb build/signoff/full/parasitics $(CHECKS)/crossings/1.1
	bash scripts/report_crossings.sh $(ECO_FINAL)/$(FLOW_TOP).odb build/signoff/eco/parasitics $(CHECKS)/crossings/1.2
	bash scripts/test_report_crossings.sh $(FINAL)/$(FLOW_TOP).odb build/signoff/full/parasitics $(CHECKS)/crossings/test

# tabulate each leaf's slew at SS, the clock tree stage's estimate against the sign-off extraction
leaf-slew:
	mkdir -p build/checks/leaf_slew
	LEAF_DB=$(FINAL)/$(FLOW_TOP).odb LEAF_SPEF=build/signoff/full/parasitics/SS.spef LEAF_KIT=$(FLOW_KIT) \
	  LEAF_SDC=$(FLOW_SDC) LEAF_REPORT=build/checks/leaf_slew/leaf_slew_ss.tsv \
	  openroad -no_init -exit scripts/report_leaf_slew.tcl

own-clocks-test:
	bash scripts/test_check_clocks.sh $(FINAL)/$(FLOW_TOP).odb $(PLACED_DB) $(FINAL)/$(FLOW_TOP).spef

own-rules:
	openroad -exit -no_init -python scripts/check_rules.py build/flow/pdn/pdn.odb --rules build/flow/rules/rules.json
	openroad -exit -no_init -python scripts/check_rules.py $(FINAL)/$(FLOW_TOP).odb --rules build/flow/rules/rules.json

own-floorplan:
	openroad -exit -no_init -python scripts/check_floorplan.py $(FINAL)/$(FLOW_TOP).odb

own-vt:
	python3 scripts/check_vt_mix.py $(FINAL)/$(FLOW_TOP).v

own-xprop:
	bash scripts/check_xprop.sh $(OWN_RTL) $(CHECKS)/xprop
