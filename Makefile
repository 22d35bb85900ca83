# Stilbite-DPD build

BLOCK_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: synth-path floorplan-path place-path early-path synth-top place-top early-top

# Partition dpd_path
synth-path:
	$(BLOCK_FLOW) BLOCK=dpd_path synth

floorplan-path:
	$(BLOCK_FLOW) BLOCK=dpd_path pdn

place-path:
	$(BLOCK_FLOW) BLOCK=dpd_path place picture

early-path: place-path
	signoff run signoff/dpd_path.toml -j 4 --early build/flow/dpd_path/place.odb --out build/flow/early_path

# Top stilbite_dpd
synth-top:
	$(BLOCK_FLOW) BLOCK=stilbite_dpd synth

place-top:
	$(BLOCK_FLOW) BLOCK=stilbite_dpd place

early-top: synth-top
	signoff run signoff/stilbite_dpd.toml -j 4 --early build/flow/stilbite_dpd/synth.v --out build/flow/early_top
