# ECO 1 of the released top: patched RTL, logic patch and layout stages

BLOCK := stilbite_dpd
include flow/stilbite_dpd/config.mk
include flow/stilbite_dpd/layout.mk

FLOW_DIR := flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RELEASED := build/flow/stilbite_dpd
BLOCK_BUILD := build/eco1
ECO_DIR := flow/stilbite_dpd/eco1
ECO_THREADS ?= 8
# Routing attempts of the route stage, each a whole pass of the detailed router
ECO_ROUTE_ATTEMPTS ?= 3

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.EXPORT_ALL_VARIABLES:
unexport hashed eco_stage progress

progress := grep --line-buffered -E '^(eco|flow|route|synth)[: ]|ERROR|Error' || true

# Run a step unless the sha of its inputs equals the one stamped by its last good run.
# $(1) stamp, $(2) inputs, $(3) command
define hashed
@mkdir -p $(BLOCK_BUILD)/logs $(BLOCK_BUILD)/reports
@step=$(notdir $(basename $(1))); \
sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
if [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ]; then \
  echo "eco: $$step is up to date"; \
else \
  rm -f $(1); \
  start=$$(date +%s); \
  echo "eco: $$step starts"; \
  if $(3); then \
    echo $$sum > $(1); \
    echo "eco: $$step took $$(( $$(date +%s) - start )) s"; \
  else \
    echo "eco: $$step failed after $$(( $$(date +%s) - start )) s, see $(BLOCK_BUILD)/logs/$$step.log"; \
    exit 1; \
  fi; \
fi
endef

# The patched sources, always made anew from the released ones
.PHONY: source
source:
	scripts/eco_apply.sh eco1

# Synthesis of the patched RTL with the top's own script
ECO_DESIGN_JSON := designs/stilbite_dpd_eco1.json
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
.PHONY: synth
synth: source
	$(MAKE) --no-print-directory -f flow/flow.mk BLOCK=stilbite_dpd synth DESIGN_JSON=$(ECO_DESIGN_JSON) BLOCK_BUILD=$(BLOCK_BUILD) OUT_DIR=$(BLOCK_BUILD)

# Logic patch: the changed registers' cones of the new netlist against the released layout's netlist
PATCH_LIBS := $(foreach flavour,L R SL,$(foreach kind,AO_$(flavour)VT_SS_nldm_211120.lib.gz INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz OA_$(flavour)VT_SS_nldm_211120.lib.gz SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz SEQ_$(flavour)VT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) \
  $(SRAM_LIBS) $(PARTITION_SLOW_LIB)
.PHONY: patch
patch: synth
	$(call hashed,$(BLOCK_BUILD)/patch.sha,$(BLOCK_BUILD)/synth.v $(RELEASED)/synth.v $(RELEASED)/final.v scripts/eco_patch.py,\
	  python3 scripts/eco_patch.py --old-synth $(RELEASED)/synth.v --new-synth $(BLOCK_BUILD)/synth.v \
	    --final $(RELEASED)/final.v --top $(DESIGN) --liberty $(PATCH_LIBS) --work $(BLOCK_BUILD)/patch \
	    --prefix eco1_ --out $(BLOCK_BUILD)/patch.tcl --generator-note "(make eco1)" > $(BLOCK_BUILD)/logs/patch.log 2>&1 && \
	  grep '^eco_patch' $(BLOCK_BUILD)/logs/patch.log | grep -v '^eco_patch:   ' )

# One OpenROAD session a stage, each reading the previous stage's database
# $(1) stage, $(2) previous stage, $(3) input database
define eco_stage
.PHONY: $(1)
$(1): $(2)
	$$(call hashed,$(BLOCK_BUILD)/$(1).sha,$(3) $(BLOCK_BUILD)/patch.tcl $(ECO_DIR)/$(1).tcl $(ECO_DIR)/common.tcl flow/stilbite_dpd/setup.tcl flow/common/setup.tcl flow/common/route.tcl $(SDC_FILES) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS),\
	  ECO_INPUT=$(3) ECO_OUTPUT=$(BLOCK_BUILD)/$(1).odb ECO_PATCH=$(BLOCK_BUILD)/patch.tcl \
	  openroad -threads $(ECO_THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/$(1).log $(ECO_DIR)/$(1).tcl | { $$(progress); })
endef

$(eval $(call eco_stage,edit,patch,$(RELEASED)/final.odb))
$(eval $(call eco_stage,setup,edit,$(BLOCK_BUILD)/edit.odb))
$(eval $(call eco_stage,hold,setup,$(BLOCK_BUILD)/setup.odb))
$(eval $(call eco_stage,route,hold,$(BLOCK_BUILD)/hold.odb))

# GDS of the patched top, streamed from its final DEF as the flow streams the
# released one, with the cells' and the partition's layouts merged in
GDS_FILES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(MACRO_GDS)
.PHONY: gds
gds: route
	$(call hashed,$(BLOCK_BUILD)/gds.sha,$(BLOCK_BUILD)/final.def $(GDS_FILES) $(MACRO_LEFS),\
	  cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BLOCK_BUILD)/klayout_tech.lef && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BLOCK_BUILD)/klayout.lyt --reference-dir $(BLOCK_BUILD) \
	    --lef-files $(BLOCK_BUILD)/klayout_tech.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	    > $(BLOCK_BUILD)/logs/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BLOCK_BUILD)/final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$(BLOCK_BUILD)/final.gds \
	    -rd tech_file=$(BLOCK_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(BLOCK_BUILD)/logs/gds.log 2>&1)

# The sign-off exceptions of the frozen comparison, from the stages' records
.PHONY: frozen
frozen: route
	$(call hashed,$(BLOCK_BUILD)/frozen.sha,$(BLOCK_BUILD)/final.odb scripts/eco_frozen.py,\
	  python3 scripts/eco_frozen.py --reports $(BLOCK_BUILD)/reports --out $(BLOCK_BUILD)/reports/frozen.toml)

# Layout picture of the ECO'd top, with the cells that the ECO added marked
.PHONY: picture
picture: route
	$(call hashed,$(BLOCK_BUILD)/picture.sha,$(BLOCK_BUILD)/final.def $(RELEASED)/final.def $(ECO_DIR)/picture.py,\
	  PICTURE_DEF=$(BLOCK_BUILD)/final.def PICTURE_REFERENCE_DEF=$(RELEASED)/final.def PICTURE_PNG=$(BLOCK_BUILD)/reports/final.png \
	  klayout -zz -r $(ECO_DIR)/picture.py 2>&1 | tee $(BLOCK_BUILD)/logs/picture.log | grep '^picture:')
