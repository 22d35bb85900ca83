# Stilbite-DPD build

BLOCK_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
CHECK_FLOORPLAN := openroad -threads 4 -no_splash -python -exit scripts/check_floorplan.py
SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# Top database that check-top and check-bad read: place, or pdn in CI
TOP_STAGE ?= place

.PHONY: synth-path floorplan-path place-path abstract-path picture-path check-path early-path function-path \
        synth-top floorplan-top place-top picture-top check-top check-bad early-top function-top \
        fourstate divider-phase ci

# Partition dpd_path
synth-path:
	$(BLOCK_FLOW) BLOCK=dpd_path synth

floorplan-path:
	$(BLOCK_FLOW) BLOCK=dpd_path pdn

place-path:
	$(BLOCK_FLOW) BLOCK=dpd_path place

abstract-path:
	$(BLOCK_FLOW) BLOCK=dpd_path abstract

picture-path:
	$(BLOCK_FLOW) BLOCK=dpd_path picture

check-path: place-path
	$(CHECK_FLOORPLAN) --config flow/dpd_path/config.mk --odb build/flow/dpd_path/place.odb

early-path: place-path
	signoff run signoff/dpd_path.toml -j 4 --early build/flow/dpd_path/place.odb --out build/ci/early_path

function-path:
	signoff run signoff/dpd_path.toml -j 4 --only $(SIGNOFF_CHECKS) --out build/ci/dpd_path.function

# Top stilbite_dpd, on the partition's abstract views
synth-top:
	$(BLOCK_FLOW) BLOCK=stilbite_dpd synth

floorplan-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd pdn

place-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd place

picture-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd picture

check-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd $(TOP_STAGE)
	$(CHECK_FLOORPLAN) --config flow/stilbite_dpd/config.mk --odb build/flow/stilbite_dpd/$(TOP_STAGE).odb

# The bad case passes only when the floorplan check fails on it and names every defect
check-bad: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd $(TOP_STAGE)
	openroad -threads 4 -no_splash -python -exit tests/cases/floorplan_bad/check_bad_top.py \
	  --odb build/flow/stilbite_dpd/$(TOP_STAGE).odb --out build/flow/stilbite_dpd/check_bad

early-top: synth-top
	signoff run signoff/stilbite_dpd.toml -j 4 --early build/flow/stilbite_dpd/synth.v --out build/ci/early_top

function-top:
	signoff run signoff/stilbite_dpd.toml -j 4 --only $(SIGNOFF_CHECKS) --out build/ci/stilbite_dpd.function

# Simulations of the top
fourstate:
	scripts/fourstate_sim.sh

divider-phase:
	scripts/divider_phase_sim.sh

# Continuous integration, one step at a time, stopping at the first failure
ci:
	$(MAKE) --no-print-directory function-path
	$(MAKE) --no-print-directory function-top
	$(MAKE) --no-print-directory place-path
	$(MAKE) --no-print-directory early-path
	$(MAKE) --no-print-directory check-path
	$(MAKE) --no-print-directory abstract-path
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory early-top
	$(MAKE) --no-print-directory floorplan-top
	$(MAKE) --no-print-directory check-top TOP_STAGE=pdn
	$(MAKE) --no-print-directory check-bad TOP_STAGE=pdn
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory divider-phase
