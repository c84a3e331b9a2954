# Grouse-CRR functional ECO on release 1.1

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_START := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
ECO_NETLIST := $(ECO_BUILD)/synth/$(FLOW_TOP).v
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-src eco-synth eco-cones eco-hold eco-trial eco-repair eco-function eco-vt eco-final eco-gds eco-flow eco-signoff eco-verify eco-stage1 eco-si-hold

# copy the release 1.1 sources and apply the patches
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@python3 eco/scripts/eco_design.py --copy $(ECO_SRC) --out $(ECO_DESIGN)

# synthesize the patched RTL with the release 1.1 script
eco-synth: eco-src flow-kit
	@mkdir -p $(ECO_BUILD)/synth
	@$(FLOW_STAMP) run --name "eco synth" --stamp $(ECO_BUILD)/synth/synth.stamp --log $(ECO_BUILD)/synth/synth.log \
	  --output $(ECO_NETLIST) --output $(ECO_BUILD)/synth/synth.rpt \
	  --input $(FLOW_DIR)/scripts/synth.tcl --input $(FLOW_KIT)/lib --input $(FLOW_KIT)/map --input $(ECO_DESIGN) \
	  $(addprefix --input ,$(ECO_RTL)) \
	  -- env TMPDIR=/tmp FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(ECO_BUILD)/synth FLOW_TOP=$(FLOW_TOP) FLOW_LANES=4 \
	     FLOW_ABC_DELAY=$(FLOW_ABC_DELAY) FLOW_ADDER=$(FLOW_ADDER) "FLOW_RTL_FILES=$(ECO_RTL)" \
	     "FLOW_RTL_INCLUDES=" yosys -c $(FLOW_DIR)/scripts/synth.tcl

# list the changed registers' fan-in cones in the new netlist
ECO_CONES := $(ECO_BUILD)/cones/cones.json

eco-cones: eco-synth
	@mkdir -p $(ECO_BUILD)/cones
	@$(FLOW_STAMP) run --name "eco cones" --stamp $(ECO_BUILD)/cones/cones.stamp --log $(ECO_BUILD)/cones/cones.log \
	  --output $(ECO_CONES) --output $(ECO_BUILD)/cones/cones.rpt \
	  --input eco/scripts/eco_cones.py --input eco/changed_registers.txt --input $(ECO_NETLIST) --input $(FLOW_KIT)/lib \
	  -- bash -c 'set -e; \
	     yosys -q -p "$(foreach lib,$(sort $(wildcard $(FLOW_KIT)/lib/*_SS_*.lib) $(wildcard $(FLOW_KIT)/lib/fake*.lib)),read_liberty -lib $(lib);) \
	       read_verilog $(ECO_NETLIST); hierarchy -top $(FLOW_TOP); write_json $(ECO_BUILD)/cones/netlist.json"; \
	     python3 eco/scripts/eco_cones.py $(ECO_BUILD)/cones/netlist.json --top $(FLOW_TOP) \
	       --registers eco/changed_registers.txt --out $(ECO_CONES) --report $(ECO_BUILD)/cones/cones.rpt'

# copy the cones into release 1.1's final database, place and route them
ECO_ENV = FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_TOP=$(FLOW_TOP) FLOW_THREADS=$(FLOW2_THREADS) \
  FLOW_SDC=$(FLOW_SDC) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SCRIPTS=$(abspath $(FLOW_DIR)/scripts) \
  FLOW_CHECKS=$(abspath scripts) FLOW_GUIDES=$(FLOW2_BUILD)/drt/guides.txt

# The function stage runs twice on the same placed cones: a trial without edits, routed and extracted for the repair,
# and the final run, which applies the repair's edits before its one route.
ECO_FUNCTION_INPUTS = --input eco/scripts/eco_function.tcl --input eco/scripts/eco_route.tcl \
  --input eco/scripts/eco_route_attempt.tcl \
  --input eco/scripts/trunk_nets.py --input eco/scripts/wire_type.py \
  $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
  --input $(FLOW_DIR)/scripts/eco_trunk.tcl --input $(FLOW_DIR)/scripts/trunk_windows.py --input scripts/check_rules.py \
  --input $(ECO_CONES) --input $(ECO_START) --input $(FLOW_RULES) --input $(FLOW2_BUILD)/drt/guides.txt
ECO_HOLD := $(ECO_BUILD)/hold/hold_nets.txt

# place the copied cones once, and list the routed nets to hold FIXED: every trunk net, and every other net whose M1
# and M2 wires cross no new cell
eco-hold: eco-cones flow-final
	@$(FLOW_STAMP) run --name "eco hold" --stamp $(ECO_BUILD)/hold/hold.stamp \
	  --log $(ECO_BUILD)/hold/hold.log --output $(ECO_HOLD) --input eco/scripts/hold_nets.py $(ECO_FUNCTION_INPUTS) \
	  -- bash -c 'set -e; env $(ECO_ENV) FLOW_OUT=$(ECO_BUILD)/hold FLOW_IN=$(ECO_START) ECO_CONES=$(ECO_CONES) \
	     ECO_EDITS= ECO_PLACE_ONLY=1 $(FLOW_OPENROAD) eco/scripts/eco_function.tcl; \
	     openroad -exit -no_init -python eco/scripts/hold_nets.py $(ECO_START) $(ECO_BUILD)/hold/place.odb \
	       --trunks $(ECO_BUILD)/hold/trunk_nets.txt --out $(ECO_HOLD)'

eco-trial: eco-hold
	@$(FLOW_STAMP) run --name "eco trial" --stamp $(ECO_BUILD)/trial/trial.stamp \
	  --log $(ECO_BUILD)/trial/trial.log --output $(ECO_BUILD)/trial/route.odb \
	  --output $(ECO_BUILD)/trial/eco_function.rpt $(ECO_FUNCTION_INPUTS) --input $(ECO_HOLD) \
	  -- env $(ECO_ENV) FLOW_OUT=$(ECO_BUILD)/trial FLOW_IN=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_EDITS= \
	     ECO_HOLD_LIST=$(ECO_HOLD) \
	     $(FLOW_OPENROAD) eco/scripts/eco_function.tcl

# repair setup and hold on the trial's extracted wires, and write the changes as edits
eco-repair: eco-trial
	@$(FLOW_STAMP) run --name "eco repair" --stamp $(ECO_BUILD)/repair/repair.stamp \
	  --log $(ECO_BUILD)/repair/repair.log --output $(ECO_BUILD)/repair/edits.tcl \
	  --output $(ECO_BUILD)/repair/eco_repair.rpt \
	  --input eco/scripts/eco_repair.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_DIR)/scripts/extract.tcl --input $(ECO_BUILD)/trial/route.odb --input $(FLOW_SDC) \
	  --input $(FLOW_RULES) --input $(FLOW_KIT)/lib \
	  -- bash -c 'set -e; export $(ECO_ENV) FLOW_OUT=$(ECO_BUILD)/repair FLOW_IN=$(ECO_BUILD)/trial/route.odb \
	     FLOW_SPEF=$(ECO_BUILD)/repair/route.spef ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=5; \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/extract.tcl; $(FLOW_OPENROAD) eco/scripts/eco_repair.tcl'

# copy, place and repair the cones again, and route them once
eco-function: eco-repair
	@$(FLOW_STAMP) run --name "eco function" --stamp $(ECO_BUILD)/function/function.stamp \
	  --log $(ECO_BUILD)/function/function.log --output $(ECO_BUILD)/function/route.odb \
	  --output $(ECO_BUILD)/function/eco_function.rpt --output $(ECO_BUILD)/function/removed_cells.txt \
	  $(ECO_FUNCTION_INPUTS) --input $(ECO_BUILD)/repair/edits.tcl --input $(ECO_HOLD) \
	  -- env $(ECO_ENV) FLOW_OUT=$(ECO_BUILD)/function FLOW_IN=$(ECO_START) ECO_CONES=$(ECO_CONES) ECO_HOLD_LIST=$(ECO_HOLD) \
	     ECO_EDITS=$(ECO_BUILD)/repair/edits.tcl $(FLOW_OPENROAD) eco/scripts/eco_function.tcl

# mend the last setup misses on the routed database by Vt swaps of like size
eco-vt: eco-function
	@$(FLOW_STAMP) run --name "eco vt" --stamp $(ECO_BUILD)/vt/vt.stamp \
	  --log $(ECO_BUILD)/vt/vt.log --output $(ECO_BUILD)/vt/vt.odb --output $(ECO_BUILD)/vt/eco_vt.rpt \
	  --input eco/scripts/eco_vt.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_DIR)/scripts/extract.tcl --input $(ECO_BUILD)/function/route.odb --input $(ECO_BUILD)/repair/edits.tcl \
	  --input $(FLOW_SDC) --input $(FLOW_RULES) --input $(FLOW_KIT)/lib \
	  -- bash -c 'set -e; export $(ECO_ENV) FLOW_OUT=$(ECO_BUILD)/vt FLOW_IN=$(ECO_BUILD)/function/route.odb \
	     FLOW_SPEF=$(ECO_BUILD)/vt/route.spef ECO_EDITS=$(ECO_BUILD)/repair/edits.tcl ECO_VT_MARGIN=5 \
	     ECO_VT_HOLD_FLOOR=8; \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/extract.tcl; $(FLOW_OPENROAD) eco/scripts/eco_vt.tcl'

# fill and write the final views with the release 1.1 script
ECO_FINAL := $(ECO_BUILD)/final

eco-final: eco-vt
	@$(FLOW_STAMP) run --name "eco final" --stamp $(ECO_FINAL)/final.stamp \
	  --log $(ECO_FINAL)/final.log --output $(ECO_FINAL)/$(FLOW_TOP).odb \
	  --output $(ECO_FINAL)/$(FLOW_TOP).def --output $(ECO_FINAL)/$(FLOW_TOP).v \
	  --output $(ECO_FINAL)/$(FLOW_TOP).spef --output $(ECO_FINAL)/final.rpt \
	  --input $(FLOW_DIR)/scripts/final.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(ECO_BUILD)/vt/vt.odb \
	  -- env $(ECO_ENV) FLOW_OUT=$(ECO_FINAL) FLOW_IN=$(ECO_BUILD)/vt/vt.odb \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/final.tcl

eco-gds: eco-final
	@$(FLOW_STAMP) run --name "eco gds" --stamp $(ECO_FINAL)/gds.stamp \
	  --log $(ECO_FINAL)/gds.log --output $(ECO_FINAL)/$(FLOW_TOP).gds \
	  --input $(ECO_FINAL)/$(FLOW_TOP).def --input $(FLOW_KIT)/lef \
	  -- bash -c 'set -eo pipefail; \
	     python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	       --output $(ECO_FINAL)/klayout.lyt --reference-dir $(abspath $(ECO_FINAL)) \
	       --lef-files $(abspath $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef) \
	       $(abspath $(filter-out %tech_1x_201209.lef,$(wildcard $(FLOW_KIT)/lef/*.lef))); \
	     GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(FLOW_TOP) \
	       -rd in_def=$(abspath $(ECO_FINAL)/$(FLOW_TOP).def) -rd in_files="$(FLOW_GDS_CELLS)" \
	       -rd seal_file="" -rd out_file=$(abspath $(ECO_FINAL)/$(FLOW_TOP).gds) \
	       -rd tech_file=$(abspath $(ECO_FINAL)/klayout.lyt) -rd layer_map="" \
	       -r $(FLOW_HOME)/util/def2stream.py'

eco-flow: eco-gds

# judge the ECO's final database with the own checks and its sign-off configuration
ECO_CONFIG := signoff/grouse_crr_eco.toml

eco-signoff: eco-flow
	@status=0; \
	$(MAKE) --no-print-directory run-own-checks FINAL=$(ECO_FINAL) CHECKS=build/checks/eco OWN_RTL=$(ECO_SRC)/rtl \
	  || status=1; \
	signoff run $(ECO_CONFIG) -j $(JOBS) --record --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory clock-slew FINAL=$(ECO_FINAL) SLEW_SIGNOFF=build/signoff/eco CHECKS=build/checks/eco \
	  || status=1; \
	$(MAKE) --no-print-directory eco-stage1 || status=1; \
	$(MAKE) --no-print-directory eco-si-hold || status=1; \
	exit $$status

# judge the patched RTL, model and testbench
eco-verify: eco-src
	python3 $(ECO_SRC)/model/test_crr_model.py
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

# report each lane's worst stage-1 path and take-flag path before and after the ECO
eco-stage1: eco-flow
	@mkdir -p $(ECO_BUILD)/stage1
	@for side in before after; do \
	  if [ $$side = before ]; then final=$(FINAL); else final=$(ECO_FINAL); fi; \
	  echo "eco-stage1: $$side, $$final"; \
	  STAGE_DB=$$final/$(FLOW_TOP).odb STAGE_SPEF=$$final/$(FLOW_TOP).spef STAGE_KIT=$(FLOW_KIT) STAGE_SDC=$(FLOW_SDC) \
	    STAGE_REPORT=$(ECO_BUILD)/stage1/$$side.txt openroad -no_init -exit eco/scripts/report_stage1.tcl \
	    > $(ECO_BUILD)/stage1/$$side.log 2>&1 || exit 1; \
	  grep -q "slack" $(ECO_BUILD)/stage1/$$side.txt || { echo "eco-stage1: no paths in $$side.txt"; exit 1; }; \
	done

# read the hold repair on the ECO's scan inputs again (run record: Hold on scan inputs)
# It reads sign-off's parasitics of the ECO's run, so it follows make eco-signoff or make signoff.
SI_HOLD_FINAL ?= $(ECO_FINAL)
SI_HOLD_PARASITICS ?= build/signoff/eco/parasitics
SI_HOLD_OUT ?= $(ECO_BUILD)/si_hold

eco-si-hold:
	@for f in $(SI_HOLD_FINAL)/$(FLOW_TOP).odb $(SI_HOLD_PARASITICS)/SS.spef $(SI_HOLD_PARASITICS)/FF.spef; do \
	  test -s $$f || { echo "eco-si-hold: $$f is missing"; exit 1; }; done
	@mkdir -p $(SI_HOLD_OUT)
	@env $(ECO_ENV) FLOW_OUT=$(SI_HOLD_OUT) FLOW_IN=$(SI_HOLD_FINAL)/$(FLOW_TOP).odb \
	  PROBE_SPEF_SS=$(SI_HOLD_PARASITICS)/SS.spef PROBE_SPEF_FF=$(SI_HOLD_PARASITICS)/FF.spef \
	  $(FLOW_OPENROAD) eco/scripts/probe_si_hold.tcl \
	  > $(SI_HOLD_OUT)/probe.log 2>&1 || { echo "eco-si-hold: the probe failed (see $(SI_HOLD_OUT)/probe.log)"; exit 1; }
	@grep "^probe:" $(SI_HOLD_OUT)/probe.log
	@printf 'eco-si-hold: %s hold buffers tried, %s roll-backs of the journal, %s buffers kept\n' \
	  "$$(grep -c 'repair_hold\]  insert ' $(SI_HOLD_OUT)/probe.log)" \
	  "$$(grep -c 'journal restore starts' $(SI_HOLD_OUT)/probe.log)" \
	  "$$(awk '/repair_hold\] inserted -?[0-9]+$$/ {n += $$NF} END {print n + 0}' $(SI_HOLD_OUT)/probe.log)"
	@test "$$(grep -c '^probe:' $(SI_HOLD_OUT)/probe.log)" = 2 || { echo "eco-si-hold: the probe's figures are missing"; exit 1; }
