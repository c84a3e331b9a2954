# Grouse-CRR flow after placement

FLOW2_BUILD := build/flow2
FLOW2_THREADS ?= 8
FLOW2_PLACED := $(FLOW_BUILD)/place/place.odb
FLOW2_ENV = FLOW_KIT=$(FLOW_KIT) FLOW_RULES=$(FLOW_RULES) FLOW_TOP=$(FLOW_TOP) FLOW_SDC=$(FLOW_SDC) \
  FLOW_THREADS=$(FLOW2_THREADS)

.PHONY: stitch cts grt drt eco final gds flow-final

stitch: place
	@$(FLOW_STAMP) run --name stitch --stamp $(FLOW2_BUILD)/stitch/stitch.stamp \
	  --log $(FLOW2_BUILD)/stitch/stitch.log --output $(FLOW2_BUILD)/stitch/stitch.odb \
	  --output $(FLOW2_BUILD)/stitch/chains.txt \
	  --input $(FLOW_DIR)/scripts/scan_stitch.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW2_PLACED) --input $(FLOW_SDC) --input $(FLOW_RULES) \
	  -- env $(FLOW2_ENV) FLOW_OUT=$(FLOW2_BUILD)/stitch FLOW_IN=$(FLOW2_PLACED) \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/scan_stitch.tcl

cts: stitch
	@$(FLOW_STAMP) run --name cts --stamp $(FLOW2_BUILD)/cts/cts.stamp \
	  --log $(FLOW2_BUILD)/cts/cts.log --output $(FLOW2_BUILD)/cts/cts.odb --output $(FLOW2_BUILD)/cts/cts.rpt \
	  --input $(FLOW_DIR)/scripts/cts.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW2_BUILD)/stitch/stitch.odb --input $(FLOW_SDC) --input $(FLOW_RULES) --input $(FLOW_KIT)/lib \
	  -- env $(FLOW2_ENV) FLOW_OUT=$(FLOW2_BUILD)/cts FLOW_IN=$(FLOW2_BUILD)/stitch/stitch.odb \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/cts.tcl

grt: cts
	@$(FLOW_STAMP) run --name grt --stamp $(FLOW2_BUILD)/grt/grt.stamp \
	  --log $(FLOW2_BUILD)/grt/grt.log --output $(FLOW2_BUILD)/grt/grt.odb --output $(FLOW2_BUILD)/grt/grt.rpt \
	  --input $(FLOW_DIR)/scripts/grt.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW2_BUILD)/cts/cts.odb --input $(FLOW_SDC) --input $(FLOW_RULES) --input $(FLOW_KIT)/lib \
	  -- env $(FLOW2_ENV) FLOW_OUT=$(FLOW2_BUILD)/grt FLOW_IN=$(FLOW2_BUILD)/cts/cts.odb \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/grt.tcl

drt: grt
	@$(FLOW_STAMP) run --name drt --stamp $(FLOW2_BUILD)/drt/drt.stamp \
	  --log $(FLOW2_BUILD)/drt/drt.log --output $(FLOW2_BUILD)/drt/drt.odb --output $(FLOW2_BUILD)/drt/drt.rpt \
	  --output $(FLOW2_BUILD)/drt/guides.txt \
	  --input $(FLOW_DIR)/scripts/drt.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW_DIR)/scripts/drt_trunk.tcl --input $(FLOW_DIR)/scripts/trunk_windows.py --input scripts/check_rules.py \
	  --input $(FLOW2_BUILD)/grt/grt.odb --input $(FLOW_RULES) \
	  -- env $(FLOW2_ENV) FLOW_OUT=$(FLOW2_BUILD)/drt FLOW_IN=$(FLOW2_BUILD)/grt/grt.odb \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/drt.tcl

eco: drt
	@$(FLOW_STAMP) run --name eco --stamp $(FLOW2_BUILD)/eco/eco.stamp \
	  --log $(FLOW2_BUILD)/eco/eco.log --output $(FLOW2_BUILD)/eco/eco.odb --output $(FLOW2_BUILD)/eco/eco.rpt \
	  --input $(FLOW_DIR)/scripts/eco.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW2_BUILD)/drt/drt.odb --input $(FLOW_SDC) --input $(FLOW_RULES) --input $(FLOW_KIT)/lib \
	  --input $(FLOW_DIR)/scripts/extract.tcl --input $(FLOW_DIR)/scripts/eco_trunk.tcl \
	  --input $(FLOW_DIR)/scripts/trunk_windows.py --input scripts/check_rules.py --input scripts/report_clock_slew.tcl \
	  --input $(FLOW2_BUILD)/drt/guides.txt \
	  -- bash -c 'set -e; export $(FLOW2_ENV) FLOW_OUT=$(FLOW2_BUILD)/eco FLOW_IN=$(FLOW2_BUILD)/drt/drt.odb \
	     FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_SPEF=$(FLOW2_BUILD)/eco/drt.spef \
	     FLOW_GUIDES=$(FLOW2_BUILD)/drt/guides.txt; \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/extract.tcl; $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/eco.tcl'

final: eco
	@$(FLOW_STAMP) run --name final --stamp $(FLOW_BUILD)/final/final.stamp \
	  --log $(FLOW_BUILD)/final/final.log --output $(FLOW_BUILD)/final/$(FLOW_TOP).odb \
	  --output $(FLOW_BUILD)/final/$(FLOW_TOP).def --output $(FLOW_BUILD)/final/$(FLOW_TOP).v \
	  --output $(FLOW_BUILD)/final/$(FLOW_TOP).spef --output $(FLOW_BUILD)/final/final.rpt \
	  --input $(FLOW_DIR)/scripts/final.tcl $(addprefix --input ,$(FLOW_STAGE_SCRIPTS)) \
	  --input $(FLOW2_BUILD)/eco/eco.odb \
	  -- env $(FLOW2_ENV) FLOW_OUT=$(FLOW_BUILD)/final FLOW_IN=$(FLOW2_BUILD)/eco/eco.odb FLOW_PLATFORM=$(FLOW_PLATFORM) \
	     $(FLOW_OPENROAD) $(FLOW_DIR)/scripts/final.tcl

# stream the GDS with the platform's layer map
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
FLOW_GDS_CELLS := $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_*.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_*.gds)

gds: final
	@$(FLOW_STAMP) run --name gds --stamp $(FLOW_BUILD)/final/gds.stamp \
	  --log $(FLOW_BUILD)/final/gds.log --output $(FLOW_BUILD)/final/$(FLOW_TOP).gds \
	  --input $(FLOW_BUILD)/final/$(FLOW_TOP).def --input $(FLOW_KIT)/lef \
	  -- bash -c 'set -eo pipefail; \
	     python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	       --output $(FLOW_BUILD)/final/klayout.lyt --reference-dir $(abspath $(FLOW_BUILD)/final) \
	       --lef-files $(abspath $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef) \
	       $(abspath $(filter-out %tech_1x_201209.lef,$(wildcard $(FLOW_KIT)/lef/*.lef))); \
	     GDS_ALLOW_EMPTY="fake.*" klayout -zz -rd design_name=$(FLOW_TOP) \
	       -rd in_def=$(abspath $(FLOW_BUILD)/final/$(FLOW_TOP).def) -rd in_files="$(FLOW_GDS_CELLS)" \
	       -rd seal_file="" -rd out_file=$(abspath $(FLOW_BUILD)/final/$(FLOW_TOP).gds) \
	       -rd tech_file=$(abspath $(FLOW_BUILD)/final/klayout.lyt) -rd layer_map="" \
	       -r $(FLOW_HOME)/util/def2stream.py'

flow-final: gds
