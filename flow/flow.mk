# Block flow: Yosys, then one OpenROAD session a stage

BLOCK ?= dpd_path
include flow/$(BLOCK)/config.mk
# Clock tree and routing settings, read by the stages after placement only
include flow/$(BLOCK)/layout.mk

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
progress := grep --line-buffered -E '^(flow|synth|scan|floorplan|pins|pdn|place|clock|route|final|abstract|picture|handoff)[: ]|ERROR|Error' || true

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

# Scripts that every stage reads, and those that each stage after placement reads too
EARLY_COMMON := flow/common/reports.tcl flow/common/scan.tcl flow/common/setup.tcl flow/common/spare.tcl
late_common_cts := flow/common/clock.tcl
late_common_grt := flow/common/route.tcl
late_common_hold_grt := flow/common/route.tcl
late_common_drt := flow/common/route.tcl
late_common_eco := flow/common/route.tcl
late_common_eco_route := flow/common/route.tcl
late_common_final := flow/common/route.tcl flow/common/clock.tcl
stage_inputs = flow/$(BLOCK)/$(1).tcl flow/$(BLOCK)/setup.tcl $(EARLY_COMMON) $(if $(filter $(1),$(LATE_STAGES)),$(late_common_$(1)) flow/$(BLOCK)/layout.mk)

# One rule a stage, each reading the previous stage's output
# $(1) stage, $(2) previous stage, $(3) previous output
define stage_rule
.PHONY: $(1)
$(1): $(2)
	$$(call hashed,$(BLOCK_BUILD)/$(1).sha,$(3) $(call stage_inputs,$(1)) $(SDC_FILES) $(CONFIG) $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS),\
	  STAGE_INPUT=$(3) STAGE_OUTPUT=$(BLOCK_BUILD)/$(1).odb \
	  openroad -threads $(if $(filter $(1),$(LATE_STAGES)),$(LAYOUT_THREADS),$(THREADS)) -no_splash -exit -log $(BLOCK_BUILD)/logs/$(1).log flow/$(BLOCK)/$(1).tcl | { $$(progress); })
endef

previous := synth
previous_output := $(BLOCK_BUILD)/synth.v
$(foreach stage,$(STAGES) $(LATE_STAGES),\
  $(eval $(call stage_rule,$(stage),$(previous),$(previous_output)))\
  $(eval previous := $(stage))\
  $(eval previous_output := $(BLOCK_BUILD)/$(stage).odb))

# Abstract views of the block, from the stage that ABSTRACT_STAGE names, one
# session a corner, in a folder of their own: views_place or views_final
ABSTRACT_STAGE ?= final
ABSTRACT_DIR := $(BLOCK_BUILD)/views_$(ABSTRACT_STAGE)
.PHONY: abstract
abstract: $(ABSTRACT_STAGE)
	@mkdir -p $(ABSTRACT_DIR)
	$(call hashed,$(ABSTRACT_DIR)/abstract.sha,$(BLOCK_BUILD)/$(ABSTRACT_STAGE).odb flow/$(BLOCK)/abstract.tcl flow/$(BLOCK)/setup.tcl $(EARLY_COMMON) $(SDC_FILES) $(CONFIG),\
	  $(foreach corner,$(ABSTRACT_CORNERS),\
	    STAGE_INPUT=$(BLOCK_BUILD)/$(ABSTRACT_STAGE).odb ABSTRACT_CORNER=$(corner) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/abstract_$(corner).log flow/$(BLOCK)/abstract.tcl | { $(progress); } &&) true)

# Final timing, one session a corner, each with its own corner's Liberty and
# the final SPEF: reports/final_slow.* and reports/final_fast.*
FINAL_REPORT_CORNERS := slow fast
.PHONY: final-report
final-report: final
	$(call hashed,$(BLOCK_BUILD)/final_report.sha,$(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.spef flow/common/final_report.tcl flow/common/clock.tcl flow/$(BLOCK)/setup.tcl $(EARLY_COMMON) $(SDC_FILES) $(CONFIG) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS),\
	  $(foreach corner,$(FINAL_REPORT_CORNERS),\
	    FINAL_CORNER=$(corner) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/final_$(corner).log flow/common/final_report.tcl | { $(progress); } &&) true)

# Layout picture of the routed block
.PHONY: picture-final
picture-final: final
	$(call hashed,$(BLOCK_BUILD)/picture_final.sha,$(BLOCK_BUILD)/final.def flow/$(BLOCK)/picture.py,\
	  PICTURE_ROUTED=1 PICTURE_DEF=$(BLOCK_BUILD)/final.def PICTURE_PNG=$(BLOCK_BUILD)/reports/final.png \
	  klayout -zz -r flow/$(BLOCK)/picture.py 2>&1 | tee $(BLOCK_BUILD)/logs/picture_final.log | { $(progress); })

# Layout picture of the placed block
.PHONY: picture
picture: place
	$(call hashed,$(BLOCK_BUILD)/picture.sha,$(BLOCK_BUILD)/place.def flow/$(BLOCK)/picture.py,\
	  PICTURE_DEF=$(BLOCK_BUILD)/place.def PICTURE_PNG=$(BLOCK_BUILD)/reports/place.png \
	  klayout -zz -r flow/$(BLOCK)/picture.py 2>&1 | tee $(BLOCK_BUILD)/logs/picture.log | { $(progress); })

# GDS of the routed block, streamed by the flow's KLayout script from the final
# DEF with the cells' and macros' layouts merged in. The technology file and
# its LEF copy are made at run time in the build folder, since the stream's
# LEF paths count from the DEF's folder.
GDS_FILES := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(MACRO_GDS)
.PHONY: gds
gds: final
	$(call hashed,$(BLOCK_BUILD)/gds.sha,$(BLOCK_BUILD)/final.def $(GDS_FILES) $(MACRO_LEFS),\
	  cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BLOCK_BUILD)/klayout_tech.lef && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BLOCK_BUILD)/klayout.lyt --reference-dir $(BLOCK_BUILD) \
	    --lef-files $(BLOCK_BUILD)/klayout_tech.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS) \
	    > $(BLOCK_BUILD)/logs/gds.log 2>&1 && \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BLOCK_BUILD)/final.def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd layer_map="" -rd out_file=$(BLOCK_BUILD)/final.gds \
	    -rd tech_file=$(BLOCK_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py >> $(BLOCK_BUILD)/logs/gds.log 2>&1)

# Hand-off views of the routed block, into one folder for both levels, from
# the block's final files as they stand: make handoff at the top runs the flow
# first. The partition's Liberty and LEF are those of its abstract stage; a
# block without one writes its own, one session a corner, and measures its
# clocked output tables again in a second session of that corner. Each step runs
# unless the sha of its inputs equals the one stamped by its last good run.
HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps/$(BLOCK)
HANDOFF_WORK := $(BLOCK_BUILD)/handoff
HANDOFF_MODES := func shift
# What the SDC and Liberty sessions read of the routed block: the database, or
# the netlist written from it (netlist: the ECO stage's top, whose new cells
# the SPEF reader finds only in the netlist; flow/common/handoff.tcl)
HANDOFF_FROM ?= database
HANDOFF_CORNERS := slow fast typical
HANDOFF_SCRIPTS := flow/$(BLOCK)/handoff.tcl flow/$(BLOCK)/setup.tcl flow/common/handoff.tcl $(EARLY_COMMON)
HANDOFF_OWN_VIEWS := $(if $(ABSTRACT_CORNERS),,liberty lef)
HANDOFF_ABSTRACT := $(if $(ABSTRACT_CORNERS),$(BLOCK_BUILD)/views_final/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_BUILD)/views_final/$(DESIGN)_$(corner).lib))
HANDOFF_FINAL := $(BLOCK_BUILD)/final.gds $(BLOCK_BUILD)/final.v $(BLOCK_BUILD)/final_pg.v $(BLOCK_BUILD)/final.spef
# The memories have a typical view alone, which stands in for every corner;
# a partition's typical view sits beside its slow one
MACRO_TYPICAL_LIBS ?= $(subst _slow.lib,_typical.lib,$(MACRO_SLOW_LIBS))
# The mean clock arrival that the constraints' port budgets count from
SIGNOFF_SDC_TCL := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-copy handoff-sdc handoff-liberty handoff-lef
handoff: handoff-copy handoff-sdc $(addprefix handoff-,$(HANDOFF_OWN_VIEWS))

handoff-copy:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_STAMPS) $(HANDOFF_WORK)
	$(call hashed,$(HANDOFF_STAMPS)/handoff_copy.sha,$(HANDOFF_FINAL) $(HANDOFF_ABSTRACT),\
	  cp $(BLOCK_BUILD)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds && \
	  cp $(BLOCK_BUILD)/final.v $(HANDOFF_DIR)/$(DESIGN).v && \
	  cp $(BLOCK_BUILD)/final_pg.v $(HANDOFF_DIR)/$(DESIGN)_pg.v && \
	  cp $(BLOCK_BUILD)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef && \
	  $(if $(HANDOFF_ABSTRACT),cp $(HANDOFF_ABSTRACT) $(HANDOFF_DIR)/ &&) \
	  echo "handoff: copied the GDS and netlists and SPEF$(if $(HANDOFF_ABSTRACT), and abstract views) of $(DESIGN)")

# Each mode's constraints with the mean arrivals resolved, one session a mode
handoff-sdc:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_STAMPS) $(HANDOFF_WORK)
	$(call hashed,$(HANDOFF_STAMPS)/handoff_sdc.sha,$(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.v $(BLOCK_BUILD)/final.spef $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN).$(mode).sdc) $(SIGNOFF_SDC_TCL) $(HANDOFF_SCRIPTS) $(CONFIG) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS),\
	  $(foreach mode,$(HANDOFF_MODES),\
	    HANDOFF_STEP=sdc HANDOFF_MODE=$(mode) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/handoff_sdc_$(mode).log flow/$(BLOCK)/handoff.tcl | { $(progress); } &&) true)

# The timing model of each corner, one session a corner with that corner alone
handoff-liberty:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_STAMPS) $(HANDOFF_WORK)
	$(call hashed,$(HANDOFF_STAMPS)/handoff_liberty.sha,$(BLOCK_BUILD)/final.odb $(BLOCK_BUILD)/final.v $(BLOCK_BUILD)/final.spef $(SDC_FILES) $(HANDOFF_SCRIPTS) $(CONFIG) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYPICAL_LIBS),\
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    HANDOFF_STEP=liberty HANDOFF_CORNER=$(corner) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/handoff_liberty_$(corner).log flow/$(BLOCK)/handoff.tcl | { $(progress); } && \
	    HANDOFF_STEP=outputs HANDOFF_CORNER=$(corner) \
	    openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/handoff_outputs_$(corner).log flow/$(BLOCK)/handoff.tcl | { $(progress); } &&) true)

# The extraction of a top whose stage wrote the database but no SPEF (the ECO
# stage may not), made as the final stage makes it. A SPEF newer than the
# database is left as it stands.
.PHONY: handoff-extract
handoff-extract: $(BLOCK_BUILD)/final.spef

$(BLOCK_BUILD)/final.spef: $(BLOCK_BUILD)/final.odb
	@mkdir -p $(BLOCK_BUILD)/logs
	HANDOFF_STEP=spef openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/handoff_spef.log flow/$(BLOCK)/handoff.tcl | { $(progress); }

# The abstract, in a session of its own
handoff-lef:
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_STAMPS) $(HANDOFF_WORK)
	$(call hashed,$(HANDOFF_STAMPS)/handoff_lef.sha,$(BLOCK_BUILD)/final.odb $(HANDOFF_SCRIPTS),\
	  HANDOFF_STEP=lef openroad -threads $(THREADS) -no_splash -exit -log $(BLOCK_BUILD)/logs/handoff_lef.log flow/$(BLOCK)/handoff.tcl | { $(progress); })

# Every hand-off view of both levels read back once, from the top (make
# handoff-check), with what was compared in check.txt
HANDOFF_LEVELS := dpd_path stilbite_dpd
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v _pg.v .spef .func.sdc .shift.sdc _slow.lib _fast.lib _typical.lib))
HANDOFF_REFERENCE := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/flow/$(level)/handoff/$(level).$(mode).slacks))
HANDOFF_CHECKER := scripts/handoff_check.py scripts/handoff_timing.tcl scripts/handoff_readback.tcl flow/common/handoff.tcl flow/common/setup.tcl
.PHONY: handoff-check
handoff-check:
	$(call hashed,$(HANDOFF_DIR)/stamps/handoff_check.sha,$(HANDOFF_VIEWS) $(HANDOFF_REFERENCE) $(HANDOFF_CHECKER),\
	  $(PYTHON_EXE) scripts/handoff_check.py --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check.txt --work build/handoff_check 2>&1 \
	    | tee $(BLOCK_BUILD)/logs/handoff_check.log | grep --line-buffered '^handoff_check')

# The timer's setup check on a stage's database, as every stage runs it on its input
CHECK_STAGE ?= place
.PHONY: check-setup
check-setup:
	STAGE_INPUT=$(BLOCK_BUILD)/$(CHECK_STAGE).odb openroad -threads $(THREADS) -no_splash -exit \
	  -log $(BLOCK_BUILD)/logs/check_setup_$(CHECK_STAGE).log flow/common/check_setup.tcl | { $(progress); }

# Congestion map of a stage input's global route: CUGR's gcell capacity and
# its wires, each gcell edge's overflow by floorplan region, and a picture,
# in congestion/CONGESTION_STAGE
CONGESTION_STAGE ?= hold
CONGESTION_DIR := $(BLOCK_BUILD)/congestion/$(CONGESTION_STAGE)
.PHONY: congestion
congestion:
	@mkdir -p $(CONGESTION_DIR)
	STAGE_INPUT=$(BLOCK_BUILD)/$(CONGESTION_STAGE).odb ROUTE_SCRIPT=scripts/congestion/route.tcl \
	  GCELL_CSV=$(CONGESTION_DIR)/gcell.csv SEGMENTS=$(CONGESTION_DIR)/segments.txt \
	  openroad -python -threads $(THREADS) -no_splash -exit scripts/congestion/gcell_dump.py > $(CONGESTION_DIR)/route.log 2>&1
	grep -E "Total wire overflow|^Bottleneck" $(CONGESTION_DIR)/route.log
	STAGE_INPUT=$(BLOCK_BUILD)/$(CONGESTION_STAGE).odb OUT_JSON=$(CONGESTION_DIR)/floorplan.json \
	  openroad -python -threads $(THREADS) -no_splash -exit scripts/congestion/floorplan_dump.py > $(CONGESTION_DIR)/floorplan.log 2>&1
	python3 scripts/congestion/wire_overflow.py $(CONGESTION_DIR)/segments.txt $(CONGESTION_DIR)/gcell.csv $(CONGESTION_DIR)/overflow.csv
	python3 scripts/congestion/classify.py $(CONGESTION_DIR)/overflow.csv $(CONGESTION_DIR)/floorplan.json | tee $(CONGESTION_DIR)/regions.txt
	GCELL_CSV=$(CONGESTION_DIR)/gcell.csv OVERFLOW_CSV=$(CONGESTION_DIR)/overflow.csv FLOORPLAN_JSON=$(CONGESTION_DIR)/floorplan.json \
	  PICTURE_PNG=$(CONGESTION_DIR)/congestion.png PICTURE_TITLE="$(BLOCK) $(CONGESTION_STAGE).odb global route" \
	  klayout -zz -r scripts/congestion/picture.py > $(CONGESTION_DIR)/picture.log 2>&1
	@echo "congestion: $(CONGESTION_DIR)/congestion.png"
