# Stilbite-DPD build

BLOCK_FLOW := $(MAKE) --no-print-directory -f flow/flow.mk
CHECK_FLOORPLAN := openroad -threads 4 -no_splash -python -exit scripts/check_floorplan.py
CHECK_TARGETS := openroad -threads 4 -no_splash -python -exit scripts/check_targets.py
SIGNOFF_CHECKS := lock,design,bench,coverage,mutants
# Cores of the function checks' sign-off runs; CI gives the top's run 6
FUNCTION_JOBS ?= 4
# Cores of the partition's whole sign-off run, and threads of the flat timing
# runs; make signoff gives them 6 and 4, beside the top's layout and sign-off
PATH_SIGNOFF_JOBS ?= 8
FLAT_THREADS ?= 8

# Top database that check-top and check-bad read
TOP_STAGE ?= place
# Partition views that the top reads: those of the routed partition (final),
# or of the placed one (place), which CI uses
PARTITION_STAGE ?= final
export PARTITION_STAGE

.PHONY: synth-path floorplan-path place-path spare-trial-path abstract-path layout-path signoff-path picture-path check-path early-path function-path \
        synth-top floorplan-top place-top layout-top signoff-top picture-top check-top check-bad early-top function-top \
        fourstate divider-phase gram-end depth2 divider-phase-netlist short-reset ref-select-proof latency-probe scan-shift flat-timing targets signoff handoff handoff-views handoff-check handoff-check-bad ci

# Partition dpd_path
synth-path:
	$(BLOCK_FLOW) BLOCK=dpd_path synth

floorplan-path:
	$(BLOCK_FLOW) BLOCK=dpd_path pdn

place-path:
	$(BLOCK_FLOW) BLOCK=dpd_path place

abstract-path:
	$(BLOCK_FLOW) BLOCK=dpd_path abstract ABSTRACT_STAGE=$(PARTITION_STAGE)

# Clock tree, routing, GDS, the views of the routed partition and its final
# timing one corner a session
layout-path:
	$(BLOCK_FLOW) BLOCK=dpd_path gds
	$(BLOCK_FLOW) BLOCK=dpd_path abstract ABSTRACT_STAGE=final
	$(BLOCK_FLOW) BLOCK=dpd_path final-report

signoff-path: layout-path
	signoff run signoff/dpd_path.toml -j $(PATH_SIGNOFF_JOBS) --record --out build/signoff/dpd_path

picture-path:
	$(BLOCK_FLOW) BLOCK=dpd_path picture
	$(BLOCK_FLOW) BLOCK=dpd_path picture-final

check-path: place-path
	$(CHECK_FLOORPLAN) --config flow/dpd_path/config.mk --odb build/flow/dpd_path/place.odb

# Spare cells on the placed partition, before the whole layout: the timer's
# setup check and sign-off's logic checks on a netlist with them in
spare-trial-path: place-path
	$(BLOCK_FLOW) BLOCK=dpd_path check-setup CHECK_STAGE=place
	signoff run signoff/dpd_path.toml -D stage=place -j 4 --only structure,equiv,rtl --out build/trial/dpd_path

early-path: place-path
	signoff run signoff/dpd_path.toml -j 4 --early build/flow/dpd_path/place.odb --out build/ci/early_path

function-path:
	signoff run signoff/dpd_path.toml -j $(FUNCTION_JOBS) --only $(SIGNOFF_CHECKS) --out build/ci/dpd_path.function

# Top stilbite_dpd, on the partition's abstract views
synth-top:
	$(BLOCK_FLOW) BLOCK=stilbite_dpd synth

floorplan-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd pdn

place-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd place

picture-top: abstract-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd picture
	$(BLOCK_FLOW) BLOCK=stilbite_dpd picture-final

# Clock tree, routing, GDS and final timing one corner a session of the top,
# on the routed partition's views
layout-top: layout-path
	$(BLOCK_FLOW) BLOCK=stilbite_dpd gds
	$(BLOCK_FLOW) BLOCK=stilbite_dpd final-report

# Cores of the top's whole sign-off run
TOP_SIGNOFF_JOBS ?= 8
signoff-top: layout-top
	signoff run signoff/stilbite_dpd.toml -j $(TOP_SIGNOFF_JOBS) --record --out build/signoff/stilbite_dpd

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
	signoff run signoff/stilbite_dpd.toml -j $(FUNCTION_JOBS) --only $(SIGNOFF_CHECKS) --out build/ci/stilbite_dpd.function

# Simulations of the top
fourstate:
	scripts/fourstate_sim.sh

divider-phase:
	scripts/divider_phase_sim.sh

# Divider phase on the final netlists, and path 3's sync a clk_f cycle late, which must fail
# there and nowhere else
divider-phase-netlist: DIVIDER_NETLISTS = TOP_NETLIST=build/flow/stilbite_dpd/final.v PARTITION_NETLIST=build/flow/dpd_path/final.v
divider-phase-netlist: DIVIDER_RESULTS = build/verify/divider_phase_netlist
divider-phase-netlist:
	$(DIVIDER_NETLISTS) DIVIDER_OUT=$(DIVIDER_RESULTS) scripts/divider_phase_netlist.sh
	! $(DIVIDER_NETLISTS) DIVIDER_OUT=$(DIVIDER_RESULTS) scripts/divider_phase_netlist.sh --bad
	grep -q '^divider_phase: path 3 has [1-9]' $(DIVIDER_RESULTS)/bad/run.log && ! grep -q '^divider_phase: \(top\|path [0-24-7]\) has ' $(DIVIDER_RESULTS)/bad/run.log \
	  || { echo "$@: the bad case did not fail on path 3 alone, see $(DIVIDER_RESULTS)/bad/run.log"; exit 1; }

# The end of a Gram run probed with rst_n at E-1 to E+2 and three pclk phases,
# and the Gram outcome unit fed busy a clk_q cycle late, which must fail
gram-end:
	scripts/gram_end_sim.sh
	! scripts/gram_end_sim.sh --bad

# Every run of the top bench on a copy of the RTL at MEMORY_DEPTH 2 with depth-2
# vectors, and the Gram MAC's delayed terms taken when its unit is not loading,
# which must fail test=capture on a Gram store entry (both in one script)
depth2:
	scripts/depth2_sim.sh

# Short rst_n pulses against sample-side writes, and the early answer that must fail
short-reset:
	scripts/short_reset_sim.sh
	! scripts/short_reset_sim.sh --bad

# The reference select's stage chain against the direct 8:1 select, and a reversed chain that must fail
ref-select-proof:
	scripts/ref_select_proof.sh
	! scripts/ref_select_proof.sh --bad

# Interface latency figures in simulation, and the flag capture before its repair, which must fail
latency-probe:
	scripts/latency_probe.sh

# Scan shift through every chain of the final netlists, once through a broken
# chain, which must fail, and the chain trace on a partition netlist with a
# spare flop spliced into a chain, which must fail
scan-shift: layout-top
	scripts/scan_shift_sim.sh dpd_path
	scripts/scan_shift_sim.sh stilbite_dpd
	! scripts/scan_shift_sim.sh dpd_path --break 2
	python3 tests/cases/scan_bad/spare_on_chain.py build/scan/dpd_path/dpd_path.v --out build/scan/spare_on_chain

# Flat timing across the hierarchy, with the clock insertion and skew report, each mode and corner in a session of its own.
# A run fails on negative setup or hold slack or a missed clock plan limit; three bad cases must fail.
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
# The kit and the memories' views; the partition is read as its netlist, not its views
FLAT_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
FLAT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MACRO_SLOW_LIBS="$(FLAT_SRAM_LIBS)" MACRO_FAST_LIBS="$(FLAT_SRAM_LIBS)"
# The top's and the partition's final files, and the folder of the results
FLAT_FILES = FLAT_TOP_DIR=$(FLAT_TOP) FLAT_PARTITION_DIR=$(FLAT_PARTITION)
flat-timing: FLAT_TOP = build/flow/stilbite_dpd
flat-timing: FLAT_PARTITION = build/flow/dpd_path
flat-timing: FLAT_RESULTS = build/flat
flat-timing: layout-top
flat-timing:
	mkdir -p $(FLAT_RESULTS)
	status=0; \
	for run in $(FLAT_RUNS); do \
	  $(FLAT_ENV) $(FLAT_FILES) FLAT_MODE=$${run%_*} FLAT_CORNER=$${run#*_} FLAT_OUT=$(FLAT_RESULTS)/$$run \
	    sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RESULTS)/$$run.out 2>&1; \
	  code=$$?; grep '^flat_timing' $(FLAT_RESULTS)/$$run.out; \
	  [ $$code -eq 0 ] || { echo "flat_timing: $$run exited with $$code"; status=1; }; \
	done; \
	$(FLAT_ENV) $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FLAT_RESULTS)/bad FLAT_BAD=1 \
	  sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RESULTS)/bad.out 2>&1; \
	code=$$?; grep '^flat_timing' $(FLAT_RESULTS)/bad.out; \
	if [ $$code -eq 1 ] && grep -q '^miss: .*u_path3' $(FLAT_RESULTS)/bad/summary.txt; then echo "flat_timing: the bad case failed on u_path3, as it must"; \
	else echo "flat_timing: the bad case exited with $$code, not 1"; status=1; fi; \
	$(FLAT_ENV) $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FLAT_RESULTS)/bad_divided FLAT_BAD=divided \
	  sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RESULTS)/bad_divided.out 2>&1; \
	code=$$?; grep '^flat_timing' $(FLAT_RESULTS)/bad_divided.out; \
	if [ $$code -eq 1 ] && grep -q '^miss: divided crossing skew top' $(FLAT_RESULTS)/bad_divided/summary.txt; then echo "flat_timing: the divided bad case failed on the top's divided crossing, as it must"; \
	else echo "flat_timing: the divided bad case exited with $$code, not 1 with a miss at the top's divided crossing"; status=1; fi; \
	$(FLAT_ENV) $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FLAT_RESULTS)/bad_slack FLAT_BAD=slack \
	  sta -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_RESULTS)/bad_slack.out 2>&1; \
	code=$$?; grep '^flat_timing' $(FLAT_RESULTS)/bad_slack.out; \
	if [ $$code -eq 1 ] && grep -q '^miss: setup slack -' $(FLAT_RESULTS)/bad_slack/summary.txt; then echo "flat_timing: the slack bad case failed on negative setup slack, as it must"; \
	else echo "flat_timing: the slack bad case exited with $$code, not 1 with a negative setup slack"; status=1; fi; \
	exit $$status

# Targets that sign-off does not measure, on the final databases, and the
# partition with 40% of its cells on SLVT, which must fail
# $(1) the bad case's check options, $(2) the partition's database, $(3) the bad case's folder
define targets_bad_run
mkdir -p $(3)
openroad -no_splash -python -exit tests/cases/targets_bad/make_bad.py $(2) $(3)/bad.odb
$(CHECK_TARGETS) $(1) > $(3)/check.log 2>&1; \
code=$$?; cat $(3)/check.log; \
if [ $$code -eq 1 ] && grep -q 'FAIL  slvt_share' $(3)/check.log; then echo "check_targets: the bad case failed, as it must"; \
else echo "check_targets: the bad case did not fail on slvt_share"; exit 1; fi
endef
targets: layout-top
	$(CHECK_TARGETS) --odb build/flow/dpd_path/final.odb
	$(CHECK_TARGETS) --odb build/flow/stilbite_dpd/final.odb --partition-odb build/flow/dpd_path/final.odb
	$(call targets_bad_run,--odb build/targets_bad/bad.odb,build/flow/dpd_path/final.odb,build/targets_bad)

# Every level from a clean checkout to GDS, the sign-off runs and the project's own
# scripts, in four lanes side by side (scripts/ci.sh --signoff gives them): the
# partition's layout, then the top's layout beside the partition's sign-off run,
# then the top's sign-off run beside scan shift, flat timing, targets, the divider
# phase on the netlists and the hand-off views; the simulations throughout. A step
# runs unless one that it reads failed, and the target fails if any step failed
# or was skipped. Logs and the table of step times are in build/signoff_steps.
signoff:
	scripts/ci.sh --signoff

# Hand-off views of both levels into build/handoff: GDS, LEF, Liberty, netlists,
# SPEF and constraints, each read back once (build/handoff/check.txt)
handoff: layout-top
	$(MAKE) --no-print-directory handoff-check

# The same from the routed results as they stand in build/flow, without the flow
handoff-views:
	$(BLOCK_FLOW) BLOCK=dpd_path handoff
	$(BLOCK_FLOW) BLOCK=stilbite_dpd handoff

handoff-check: handoff-views
	$(BLOCK_FLOW) BLOCK=stilbite_dpd handoff-check

# Each read-back check on a bad view of its own, which it must fail
handoff-check-bad: handoff-views
	$(PYTHON_EXE) tests/cases/handoff_bad/run_bad.py --good build/handoff --out build/handoff_bad

# Continuous integration: the steps below in four lanes side by side, within
# 15 threads, each step once the steps that it reads have passed (scripts/ci.sh
# gives the lanes). Every step runs unless one that it reads failed, and the
# target fails if any step failed or was skipped; each step's log is in
# build/ci/steps and is printed when the step ends, with the table of step times.
#   function-path function-top place-path early-path check-path abstract-path synth-top
#   spare-trial-path early-top depth2 floorplan-top place-top check-top check-bad
#   fourstate divider-phase gram-end short-reset ref-select-proof
ci: export PARTITION_STAGE = place
ci:
	scripts/ci.sh

# The same steps one at a time in that order, stopping at the first failure, to time them alone
.PHONY: ci-serial
ci-serial: export PARTITION_STAGE = place
ci-serial:
	scripts/ci.sh --serial

# Spare-cell map of both levels from the final databases (doc/spare_cells.rst)
.PHONY: spare-map
spare-map: layout-top
	openroad -threads 4 -no_splash -python -exit scripts/spare_map.py

# Congestion map of the top's global route on a stage's input (CONGESTION_STAGE,
# hold for the grt stage's route), in build/flow/stilbite_dpd/congestion
.PHONY: congestion-top
congestion-top:
	$(BLOCK_FLOW) BLOCK=stilbite_dpd congestion

# Small copies of the layout pictures for the documents
.PHONY: images
images:
	mkdir -p doc/images
	convert build/flow/stilbite_dpd/reports/place.png -resize 260x -set comment "generated by make images from make picture-top" doc/images/stilbite_dpd_place.png
	convert build/flow/dpd_path/reports/place.png -resize 800x -set comment "generated by make images from make picture-path" doc/images/dpd_path_place.png
	convert build/flow/dpd_path/reports/final.png -resize 800x -set comment "generated by make images from make picture-final of dpd_path" doc/images/dpd_path_routed.png
	convert build/flow/stilbite_dpd/reports/final.png -resize 260x -set comment "generated by make images from make picture-top" doc/images/stilbite_dpd_routed.png
	convert build/flow/stilbite_dpd/reports/final.png -resize 700x -set comment "generated by make images from make picture-top" doc/images/stilbite_dpd_routed_large.png
