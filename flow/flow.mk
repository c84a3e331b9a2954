# Grouse-CRR implementation flow

FLOW_DIR := flow
FLOW_BUILD := build/flow
FLOW_TOP := grouse_crr
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_STAMP := python3 $(FLOW_DIR)/stamp.py
FLOW_KIT := $(FLOW_BUILD)/kit
FLOW_RULES := $(FLOW_BUILD)/rules
FLOW_SDC ?= constraints/grouse_crr_func.sdc
FLOW_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# synthesis settings
LANES ?= 4
FLOW_ABC_DELAY ?= 560
FLOW_ADDER ?= han-carlson
FLOW_SLVT_AREA_FACTOR ?= 1.0

# floorplan and placement settings
FLOW_UTILIZATION ?= 0.56
FLOW_ASPECT ?= 1.25
FLOW_PLACE_DENSITY ?= 0.60

FLOW_SYNTH := $(FLOW_BUILD)/synth$(if $(filter 4,$(LANES)),,_lanes$(LANES))
FLOW_NETLIST := $(FLOW_SYNTH)/$(FLOW_TOP).v
FLOW_STAGE_SCRIPTS := $(FLOW_DIR)/scripts/load.tcl $(FLOW_DIR)/scripts/checks.tcl
FLOW_RTL = $(shell $(FLOW_STAMP) rtl)
FLOW_RTL_INCLUDES = $(shell $(FLOW_STAMP) includes)

.PHONY: flow-kit flow-rules synth synth-count floorplan pdn taps place flow-place

flow-kit:
	@$(FLOW_STAMP) run --name kit --stamp $(FLOW_KIT)/kit.stamp \
	  --input $(FLOW_DIR)/scripts/prepare_kit.py \
	  $(addprefix --input ,$(shell python3 $(FLOW_DIR)/scripts/prepare_kit.py --platform $(FLOW_PLATFORM) --list)) \
	  -- python3 $(FLOW_DIR)/scripts/prepare_kit.py --platform $(FLOW_PLATFORM) --out $(FLOW_KIT) \
	     --slvt-area-factor $(FLOW_SLVT_AREA_FACTOR)

flow-rules: flow-kit
	@$(FLOW_STAMP) run --name rules --stamp $(FLOW_RULES)/rules.stamp --output $(FLOW_RULES)/rules.json \
	  --input $(FLOW_DIR)/rules/setup_rules.py --input $(FLOW_KIT)/openroad --input $(FLOW_KIT)/lef \
	  --input $(FLOW_KIT)/lib \
	  -- python3 $(FLOW_DIR)/rules/setup_rules.py --kit $(FLOW_KIT) --out $(FLOW_RULES)

synth: flow-kit
	@mkdir -p $(FLOW_SYNTH)
	@$(FLOW_STAMP) run --name "synth LANES=$(LANES)" --stamp $(FLOW_SYNTH)/synth.stamp --log $(FLOW_SYNTH)/synth.log \
	  --output $(FLOW_NETLIST) --output $(FLOW_SYNTH)/synth.rpt \
	  --input $(FLOW_DIR)/scripts/synth.tcl --input $(FLOW_KIT)/lib --input $(FLOW_KIT)/map \
	  $(addprefix --input ,$(wildcard design.json) $(FLOW_RTL)) \
	  -- env TMPDIR=/tmp FLOW_KIT=$(FLOW_KIT) FLOW_OUT=$(FLOW_SYNTH) FLOW_TOP=$(FLOW_TOP) FLOW_LANES=$(LANES) \
	     FLOW_ABC_DELAY=$(FLOW_ABC_DELAY) FLOW_ADDER=$(FLOW_ADDER) "FLOW_RTL_FILES=$(FLOW_RTL)" \
	     "FLOW_RTL_INCLUDES=$(FLOW_RTL_INCLUDES)" yosys -c $(FLOW_DIR)/scripts/synth.tcl

synth-count:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth LANES=4
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth LANES=2
	@python3 $(FLOW_DIR)/scripts/synth_count.py $(FLOW_BUILD)/synth/synth.rpt $(FLOW_BUILD)/synth_lanes2/synth.rpt \
	  | tee $(FLOW_BUILD)/synth_count.rpt

floorplan: synth flow-rules
	@$(FLOW_STAMP) run --name floorplan --stamp $(FLOW_BUILD)/floorplan/floorplan.stamp \
	  --log $(FLOW_BUILD)/floorplan/floorplan.log --output $(FLOW_BUILD)/floorplan/floorplan.odb \
	  --input $(FLOW_DIR)/scripts/floorplan.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_NETLIST) --input $(FLOW_SDC) --input $(FLOW_RULES) --input $(FLOW_KIT)/lef \
	  -- env FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_OUT=$(FLOW_BUILD)/floorplan FLOW_TOP=$(FLOW_TOP) \
	     FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_UTILIZATION=$(FLOW_UTILIZATION) \
	     FLOW_ASPECT=$(FLOW_ASPECT) $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl

pdn: floorplan
	@$(FLOW_STAMP) run --name pdn --stamp $(FLOW_BUILD)/pdn/pdn.stamp \
	  --log $(FLOW_BUILD)/pdn/pdn.log --output $(FLOW_BUILD)/pdn/pdn.odb \
	  --input $(FLOW_DIR)/scripts/pdn.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_BUILD)/floorplan/floorplan.odb \
	  -- env FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_OUT=$(FLOW_BUILD)/pdn FLOW_TOP=$(FLOW_TOP) \
	     FLOW_IN=$(FLOW_BUILD)/floorplan/floorplan.odb $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl

taps: pdn
	@$(FLOW_STAMP) run --name taps --stamp $(FLOW_BUILD)/taps/taps.stamp \
	  --log $(FLOW_BUILD)/taps/taps.log --output $(FLOW_BUILD)/taps/taps.odb \
	  --input $(FLOW_DIR)/scripts/taps.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_BUILD)/pdn/pdn.odb \
	  -- env FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_OUT=$(FLOW_BUILD)/taps FLOW_TOP=$(FLOW_TOP) \
	     FLOW_IN=$(FLOW_BUILD)/pdn/pdn.odb $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/taps.tcl

place: taps
	@$(FLOW_STAMP) run --name place --stamp $(FLOW_BUILD)/place/place.stamp \
	  --log $(FLOW_BUILD)/place/place.log --output $(FLOW_BUILD)/place/place.odb \
	  --input $(FLOW_DIR)/scripts/place.tcl --input $(FLOW_DIR)/scripts/scan_swap.tcl \
	  $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) --input $(FLOW_BUILD)/taps/taps.odb --input $(FLOW_SDC) \
	  --input $(FLOW_RULES) --input $(FLOW_KIT)/openroad \
	  -- env FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_OUT=$(FLOW_BUILD)/place FLOW_TOP=$(FLOW_TOP) \
	     FLOW_IN=$(FLOW_BUILD)/taps/taps.odb FLOW_SDC=$(FLOW_SDC) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/place.tcl

flow-place: place
