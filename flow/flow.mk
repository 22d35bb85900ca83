# Block flow: Yosys, then one OpenROAD session a stage

BLOCK ?= dpd_path
include flow/$(BLOCK)/config.mk

THREADS := 4
FLOW_DIR := flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BLOCK_BUILD := build/flow/$(BLOCK)
OUT_DIR := $(BLOCK_BUILD)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["inc"]))' $(DESIGN_JSON))
CONFIG := flow/$(BLOCK)/config.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.EXPORT_ALL_VARIABLES:
unexport hashed stage_rule progress

# Show a session's own progress lines, and keep the rest in its log
progress := grep --line-buffered -E '^(flow|synth|scan|floorplan|pins|pdn|place|clock|abstract|picture)[: ]|ERROR|Error' || true

# Run a step unless the sha of its inputs equals the one stamped by its last good run.
# $(1) stamp, $(2) inputs, $(3) command
define hashed
@mkdir -p $(BLOCK_BUILD)/logs
@step=$(notdir $(basename $(1))); \
sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
if [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ]; then \
  echo "flow: $(BLOCK) $$step is up to date"; \
else \
  rm -f $(1); \
  start=$$(date +%s); \
  echo "flow: $(BLOCK) $$step starts"; \
  if $(3); then \
    echo $$sum > $(1); \
    echo "flow: $(BLOCK) $$step took $$(( $$(date +%s) - start )) s"; \
  else \
    echo "flow: $(BLOCK) $$step failed after $$(( $$(date +%s) - start )) s, see $(BLOCK_BUILD)/logs/$$step.log"; \
    exit 1; \
  fi; \
fi
endef

.PHONY: synth
synth:
	$(call hashed,$(BLOCK_BUILD)/synth.sha,$(RTL_FILES) $(DESIGN_JSON) flow/synth.tcl $(CONFIG),\
	  yosys -q -l $(BLOCK_BUILD)/logs/synth.log -c flow/synth.tcl)

# One rule a stage, each reading the previous stage's output
# $(1) stage, $(2) previous stage, $(3) previous output
define stage_rule
.PHONY: $(1)
$(1): $(2)
	$$(call hashed,$(BLOCK_BUILD)/$(1).sha,$(3) flow/$(BLOCK)/$(1).tcl flow/$(BLOCK)/setup.tcl $(wildcard flow/common/*.tcl) $(SDC_FILES) $(CONFIG) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS),\
	  STAGE_INPUT=$(3) STAGE_OUTPUT=$(BLOCK_BUILD)/$(1).odb \
	  openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/$(1).log flow/$(BLOCK)/$(1).tcl | { $$(progress); })
endef

previous := synth
previous_output := $(BLOCK_BUILD)/synth.v
$(foreach stage,$(STAGES),\
  $(eval $(call stage_rule,$(stage),$(previous),$(previous_output)))\
  $(eval previous := $(stage))\
  $(eval previous_output := $(BLOCK_BUILD)/$(stage).odb))

# Abstract views of the placed block, one session a corner
.PHONY: abstract
abstract: place
	$(call hashed,$(BLOCK_BUILD)/abstract.sha,$(BLOCK_BUILD)/place.odb flow/$(BLOCK)/abstract.tcl flow/$(BLOCK)/setup.tcl $(wildcard flow/common/*.tcl) $(SDC_FILES) $(CONFIG),\
	  $(foreach corner,$(ABSTRACT_CORNERS),\
	    STAGE_INPUT=$(BLOCK_BUILD)/place.odb ABSTRACT_CORNER=$(corner) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/abstract_$(corner).log flow/$(BLOCK)/abstract.tcl | { $(progress); } &&) true)

# Layout picture of the placed block
.PHONY: picture
picture: place
	$(call hashed,$(BLOCK_BUILD)/picture.sha,$(BLOCK_BUILD)/place.def flow/$(BLOCK)/picture.py,\
	  PICTURE_DEF=$(BLOCK_BUILD)/place.def PICTURE_PNG=$(BLOCK_BUILD)/reports/place.png \
	  klayout -zz -r flow/$(BLOCK)/picture.py 2>&1 | tee $(BLOCK_BUILD)/logs/picture.log | { $(progress); })
