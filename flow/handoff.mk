# Grouse-CRR hand-off views

# pick the release's final database and sign-off run
# Release 1.2 is the functional ECO's database, release 1.1 the flow's. Either is built with the same rules.
HANDOFF_RELEASE ?= 1.2
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_BUILD := build/eco
HANDOFF_FINAL ?= build/eco/final
HANDOFF_SIGNOFF ?= build/signoff/eco
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_BUILD := build
HANDOFF_FINAL ?= $(FLOW_BUILD)/final
HANDOFF_SIGNOFF ?= build/signoff/full
else
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE), and the hand-off knows releases 1.1 and 1.2)
endif
HANDOFF_DIR := $(HANDOFF_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_PARASITICS ?= $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_RECORD ?= $(HANDOFF_SIGNOFF)/report.json
HANDOFF_DB := $(HANDOFF_FINAL)/$(FLOW_TOP).odb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# the flow's cell families at one corner, and the SRAMs' only view
# Each family's first release is taken, as the kit copy does for synthesis and placement.
HANDOFF_MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
handoff_libs = $(foreach vt,LVT SLVT,$(foreach family,AO INVBUF OA SIMPLE SEQ,\
  $(firstword $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*))))) \
  $(foreach macro,$(HANDOFF_MACROS),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
handoff_tag = $(shell echo $(1) | tr A-Z a-z)

.PHONY: handoff handoff-1.1 handoff-inputs handoff-gds handoff-lef handoff-abstract-check handoff-netlist \
  handoff-spef handoff-sdc handoff-wrapper handoff-model-check handoff-manifest \
  $(addprefix handoff-model-,$(HANDOFF_CORNERS))

# The views are made from the final files as they stand and never start a flow stage.
handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc $(addprefix handoff-model-,$(HANDOFF_CORNERS))
	@$(MAKE) --no-print-directory handoff-abstract-check handoff-model-check
	@$(MAKE) --no-print-directory handoff-manifest

# build release 1.1's views from the flow's final database
handoff-1.1:
	@$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=1.1

# name every missing source before any view is started
HANDOFF_INPUTS := $(addprefix $(HANDOFF_FINAL)/$(FLOW_TOP).,odb v gds) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARASITICS)/$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(FLOW_TOP)_$(mode).sdc)

handoff-inputs:
	@missing="$(strip $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS)))"; \
	if [ -n "$$missing" ]; then \
	  echo "handoff: release $(HANDOFF_RELEASE) lacks $$missing"; exit 1; \
	fi; \
	echo "handoff: release $(HANDOFF_RELEASE) from $(HANDOFF_FINAL) and $(HANDOFF_PARASITICS) into $(HANDOFF_DIR)"

# copy the layout streamed by the flow
handoff-gds: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff gds" --stamp $(HANDOFF_WORK)/gds.stamp \
	  --output $(HANDOFF_DIR)/$(FLOW_TOP).gds --input $(HANDOFF_FINAL)/$(FLOW_TOP).gds \
	  -- cp $(HANDOFF_FINAL)/$(FLOW_TOP).gds $(HANDOFF_DIR)/$(FLOW_TOP).gds

# write the abstract with the drawn M6 and M7 shapes
handoff-lef: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff lef" --stamp $(HANDOFF_WORK)/lef.stamp --log $(HANDOFF_WORK)/lef.log \
	  --output $(HANDOFF_DIR)/$(FLOW_TOP).lef \
	  --input $(FLOW_DIR)/scripts/handoff_abstract.tcl --input $(FLOW_DIR)/scripts/handoff_abstract.py \
	  --input scripts/check_rules.py --input $(HANDOFF_DB) --input $(HANDOFF_TECH_LEF) \
	  -- bash -c 'set -e; mkdir -p $(HANDOFF_WORK); \
	     HANDOFF_DB=$(HANDOFF_DB) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/$(FLOW_TOP)_drawn.lef \
	       $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_abstract.tcl; \
	     openroad -no_init -exit -python $(FLOW_DIR)/scripts/handoff_abstract.py \
	       $(HANDOFF_WORK)/$(FLOW_TOP)_drawn.lef $(HANDOFF_DIR)/$(FLOW_TOP).lef --tech $(HANDOFF_TECH_LEF)'

# count the abstract's shapes on reserved tracks, and see the count fail with M6 covered whole
handoff-abstract-check:
	@$(FLOW_STAMP) run --name "handoff abstract check" --stamp $(HANDOFF_WORK)/abstract_check.stamp \
	  --log $(HANDOFF_WORK)/abstract_check.log --output $(HANDOFF_DIR)/abstract_check.rpt \
	  --input $(FLOW_DIR)/scripts/handoff_check_abstract.py --input scripts/check_rules.py \
	  --input scripts/test_handoff_abstract.sh --input tests/cases/abstract_blanket_m6.py \
	  --input tests/cases/rules_base_db.py --input $(FLOW_DIR)/scripts/handoff_abstract.tcl \
	  --input $(FLOW_DIR)/scripts/handoff_abstract.py --input $(HANDOFF_DIR)/$(FLOW_TOP).lef --input $(HANDOFF_DB) \
	  -- bash -c 'set -e; \
	     openroad -no_init -exit -python $(FLOW_DIR)/scripts/handoff_check_abstract.py $(HANDOFF_DIR)/$(FLOW_TOP).lef \
	       --tech $(HANDOFF_TECH_LEF) --database $(HANDOFF_DB) --report $(HANDOFF_DIR)/abstract_check.rpt; \
	     HANDOFF_TEST_OUT=$(HANDOFF_WORK)/abstract_test bash scripts/test_handoff_abstract.sh \
	       $(HANDOFF_DIR)/$(FLOW_TOP).lef'

# write the netlist without fill, decap and taps, and the one for LVS with them and the supplies
handoff-netlist: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff netlist" --stamp $(HANDOFF_WORK)/netlist.stamp \
	  --log $(HANDOFF_WORK)/netlist.log --output $(HANDOFF_DIR)/$(FLOW_TOP).v --output $(HANDOFF_DIR)/$(FLOW_TOP)_lvs.v \
	  --input $(FLOW_DIR)/scripts/handoff_netlist.tcl --input $(HANDOFF_DB) \
	  -- env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_netlist.tcl

# copy the sign-off extraction of each corner
handoff-spef: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff spef" --stamp $(HANDOFF_WORK)/spef.stamp \
	  $(foreach corner,$(HANDOFF_CORNERS),--input $(HANDOFF_PARASITICS)/$(corner).spef \
	    --output $(HANDOFF_DIR)/$(FLOW_TOP)_$(call handoff_tag,$(corner)).spef) \
	  -- bash -c 'set -e; $(foreach corner,$(HANDOFF_CORNERS),\
	     cp $(HANDOFF_PARASITICS)/$(corner).spef $(HANDOFF_DIR)/$(FLOW_TOP)_$(call handoff_tag,$(corner)).spef;)'

# write each mode's constraints resolved against the built tree
handoff-sdc: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff sdc" --stamp $(HANDOFF_WORK)/sdc.stamp --log $(HANDOFF_WORK)/sdc.log \
	  $(foreach mode,$(HANDOFF_MODES),--input constraints/$(FLOW_TOP)_$(mode).sdc \
	    --output $(HANDOFF_DIR)/$(FLOW_TOP)_$(mode).sdc) \
	  --input $(FLOW_DIR)/scripts/handoff_sdc.tcl --input $(HANDOFF_DB) $(addprefix --input ,$(call handoff_libs,SS)) \
	  -- bash -c 'set -e; $(foreach mode,$(HANDOFF_MODES),\
	     HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SDC=constraints/$(FLOW_TOP)_$(mode).sdc \
	       HANDOFF_OUT=$(HANDOFF_DIR)/$(FLOW_TOP)_$(mode).sdc HANDOFF_LIBS="$(call handoff_libs,SS)" \
	       $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_sdc.tcl;)'

# write the wrapper that reads the model back
handoff-wrapper: handoff-inputs
	@$(FLOW_STAMP) run --name "handoff wrapper" --stamp $(HANDOFF_WORK)/wrapper.stamp \
	  --output $(HANDOFF_WORK)/$(FLOW_TOP)_wrapper.v \
	  --input $(FLOW_DIR)/scripts/handoff_wrapper.py --input $(HANDOFF_FINAL)/$(FLOW_TOP).v \
	  -- python3 $(FLOW_DIR)/scripts/handoff_wrapper.py $(HANDOFF_FINAL)/$(FLOW_TOP).v \
	     $(HANDOFF_WORK)/$(FLOW_TOP)_wrapper.v --top $(FLOW_TOP)

# write the timing models of one corner in a session of its own, then time the wrapper around them
# With several corners in one session, the fast model would take the slow clock-to-output delays. The wrapper is
# timed with the model for minimum delays, as the chip must read it, and with the late model alone.
define HANDOFF_MODEL_RULE
handoff-model-$(1): handoff-wrapper
	@$$(FLOW_STAMP) run --name "handoff model $(1)" --stamp $$(HANDOFF_WORK)/model_$(1).stamp \
	  --log $$(HANDOFF_WORK)/model_$(1).log --output $$(HANDOFF_DIR)/$$(FLOW_TOP)_$(2).lib \
	  --output $$(HANDOFF_DIR)/$$(FLOW_TOP)_$(2)_min.lib --output $$(HANDOFF_WORK)/$(2)_flat.tsv \
	  --output $$(HANDOFF_WORK)/$(2)_model.tsv --output $$(HANDOFF_WORK)/$(2)_model_late.tsv \
	  $$(HANDOFF_MODEL_INPUTS) --input constraints/$$(FLOW_TOP)_func.sdc \
	  --input $$(HANDOFF_PARASITICS)/$(1).spef $$(addprefix --input ,$$(call handoff_libs,$(1))) \
	  -- bash -c 'set -e; export HANDOFF_CORNER=$(1) HANDOFF_WORK=$$(HANDOFF_WORK) HANDOFF_DB=$$(HANDOFF_DB) \
	     HANDOFF_LIBS="$$(call handoff_libs,$(1))" HANDOFF_SDC=constraints/$$(FLOW_TOP)_func.sdc \
	     HANDOFF_SPEF=$$(HANDOFF_PARASITICS)/$(1).spef HANDOFF_LIB=$$(HANDOFF_DIR)/$$(FLOW_TOP)_$(2).lib \
	     HANDOFF_MIN_LIB=$$(HANDOFF_DIR)/$$(FLOW_TOP)_$(2)_min.lib HANDOFF_WRAPPER=$$(HANDOFF_WORK)/$$(FLOW_TOP)_wrapper.v; \
	     $$(HANDOFF_OPENROAD) $$(FLOW_DIR)/scripts/handoff_model.tcl; \
	     $$(HANDOFF_MODEL_CHECK)'
endef

# share the scripts and the checks of the model rules
HANDOFF_MODEL_INPUTS = $(addprefix --input $(FLOW_DIR)/scripts/,handoff_model.tcl handoff_model_check.tcl \
  handoff_ports.tcl handoff_sdf_derate.py handoff_model_merge.py) \
  --input $(HANDOFF_DB) --input $(HANDOFF_WORK)/$(FLOW_TOP)_wrapper.v
HANDOFF_MODEL_CHECK = sta -no_init -exit $(FLOW_DIR)/scripts/handoff_model_check.tcl; \
  HANDOFF_MIN_LIB= sta -no_init -exit $(FLOW_DIR)/scripts/handoff_model_check.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_MODEL_RULE,$(corner),$(call handoff_tag,$(corner)))))

# write and check each corner's model with the derates left out of the constraints and so out of flat timing
# The model's difference from flat timing that remains then has a cause other than the derates.
HANDOFF_DERATE_ONE := $(HANDOFF_BUILD)/handoff_experiment/derate_one

define HANDOFF_DERATE_ONE_RULE
handoff-derate-one-$(1): handoff-wrapper
	@$$(FLOW_STAMP) run --name "handoff derate 1.0 $(1)" --stamp $$(HANDOFF_DERATE_ONE)/model_$(1).stamp \
	  --log $$(HANDOFF_DERATE_ONE)/model_$(1).log --output $$(HANDOFF_DERATE_ONE)/$(2)_flat.tsv \
	  --output $$(HANDOFF_DERATE_ONE)/$(2)_model.tsv --output $$(HANDOFF_DERATE_ONE)/$(2)_model_late.tsv \
	  $$(HANDOFF_MODEL_INPUTS) --input constraints/$$(FLOW_TOP)_func.sdc \
	  --input $$(HANDOFF_PARASITICS)/$(1).spef $$(addprefix --input ,$$(call handoff_libs,$(1))) \
	  -- bash -c 'set -e; mkdir -p $$(HANDOFF_DERATE_ONE); \
	     grep -v "^ *set_timing_derate " constraints/$$(FLOW_TOP)_func.sdc > $$(HANDOFF_DERATE_ONE)/$(2)_func.sdc; \
	     echo "handoff derate 1.0: $$$$(grep -c "^ *set_timing_derate " constraints/$$(FLOW_TOP)_func.sdc) derate lines left out"; \
	     export HANDOFF_CORNER=$(1) HANDOFF_WORK=$$(HANDOFF_DERATE_ONE) HANDOFF_DB=$$(HANDOFF_DB) \
	     HANDOFF_LIBS="$$(call handoff_libs,$(1))" HANDOFF_SDC=$$(HANDOFF_DERATE_ONE)/$(2)_func.sdc \
	     HANDOFF_SPEF=$$(HANDOFF_PARASITICS)/$(1).spef HANDOFF_LIB=$$(HANDOFF_DERATE_ONE)/$$(FLOW_TOP)_$(2).lib \
	     HANDOFF_MIN_LIB=$$(HANDOFF_DERATE_ONE)/$$(FLOW_TOP)_$(2)_min.lib \
	     HANDOFF_WRAPPER=$$(HANDOFF_WORK)/$$(FLOW_TOP)_wrapper.v; \
	     $$(HANDOFF_OPENROAD) $$(FLOW_DIR)/scripts/handoff_model.tcl; \
	     $$(HANDOFF_MODEL_CHECK)'
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_DERATE_ONE_RULE,$(corner),$(call handoff_tag,$(corner)))))

.PHONY: handoff-derate-one $(addprefix handoff-derate-one-,$(HANDOFF_CORNERS))
handoff-derate-one: $(addprefix handoff-derate-one-,$(HANDOFF_CORNERS))
	@python3 $(FLOW_DIR)/scripts/handoff_model_report.py $(HANDOFF_DERATE_ONE) $(HANDOFF_DERATE_ONE)/model_check.rpt \
	  --corners $(HANDOFF_CORNERS)

# tabulate the models' port slacks against flat timing, and fail on a row outside the limits
handoff-model-check:
	@$(FLOW_STAMP) run --name "handoff model check" --stamp $(HANDOFF_WORK)/model_check.stamp \
	  --output $(HANDOFF_DIR)/model_check.rpt --input $(FLOW_DIR)/scripts/handoff_model_report.py \
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach table,flat model model_late,\
	    --input $(HANDOFF_WORK)/$(call handoff_tag,$(corner))_$(table).tsv)) \
	  -- python3 $(FLOW_DIR)/scripts/handoff_model_report.py $(HANDOFF_WORK) $(HANDOFF_DIR)/model_check.rpt \
	     --corners $(HANDOFF_CORNERS)

# list the views with their sources, the commit and the run
HANDOFF_VIEWS := $(FLOW_TOP).gds $(FLOW_TOP).lef abstract_check.rpt $(FLOW_TOP).v $(FLOW_TOP)_lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(FLOW_TOP)_$(call handoff_tag,$(corner)).lib \
    $(FLOW_TOP)_$(call handoff_tag,$(corner))_min.lib $(FLOW_TOP)_$(call handoff_tag,$(corner)).spef) \
  model_check.rpt $(foreach mode,$(HANDOFF_MODES),$(FLOW_TOP)_$(mode).sdc)

handoff-manifest:
	@$(FLOW_STAMP) run --name "handoff manifest" --stamp $(HANDOFF_WORK)/manifest.stamp \
	  --output $(HANDOFF_DIR)/MANIFEST --input $(FLOW_DIR)/scripts/handoff_manifest.py \
	  $(addprefix --input $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(addprefix --input ,$(wildcard $(HANDOFF_RECORD))) \
	  -- python3 $(FLOW_DIR)/scripts/handoff_manifest.py $(HANDOFF_DIR) --release $(HANDOFF_RELEASE) \
	     --database $(HANDOFF_DB) --final $(HANDOFF_FINAL) --parasitics $(HANDOFF_PARASITICS) \
	     --record $(HANDOFF_RECORD) --corners $(HANDOFF_CORNERS)
