# Stilbite-DPD

Stilbite-DPD is the tri-band concurrent digital predistorter of an 8T8R
multiband radio-unit chip, built in ASAP7 at 1228.8 MHz. Each of its eight
antenna paths predistorts band A (614.4 Msps) and bands B and C (307.2 Msps
each) with a memory polynomial of orders 1, 3 and 5 plus third-order
cross-band terms, and the block captures reference and feedback samples and
accumulates the indirect-learning Gram matrices from which firmware solves new
coefficients. The partition `dpd_path` holds one path and is placed eight
times inside the top level `stilbite_dpd`, which adds the clock dividers, the
APB register file, capture in 16 single-port memories and the Gram engine with
6 two-port memories.

![routed top level](doc/images/stilbite_dpd_routed.png)

**Status: both levels pass their whole sign-off runs in the project's build; a clean checkout does not yet reproduce the top's pass, and 1.0 is not released.** The partition's whole sign-off run
gives SIGNOFF PASS (27 checks) at commit 635c846, and the top's whole
sign-off run, `signoff run signoff/stilbite_dpd.toml -j 8 --record` at
commit d13817c, gives **SIGNOFF PASS** (30 checks; frozen, antenna, faults
and record not applicable), both recorded in `runs/signoff.csv`. The top is
routed at the locked outline (272.700 x 432.000 um, 51.3% flat), with a band
column of rows beside each side of the strips for the band ports' buffers:
the fifth route (`make layout-top`: the fourth route's placement, tree and
detailed route, the ECO and reroute of commit 0a9ea50, and the final stage
of commit 975c0b3, which routes again alone the nets left over the slew
limit or within spacing of a strip). Setup is met by +166.1 ps at SS and
hold by +7.2 ps at FF, clock pin slew is at most 58.6 ps, the static drop
1.73%, and DRC, LVS and the router's check are clean
([runs/top_closure.rst](runs/top_closure.rst), "Whole run on the
final-stage reroute"). The flat report on that route meets setup and
hold at SS and FF in both modes and the clock plan. **Release 1.0 is not
made**: `make signoff` from a clean checkout of d13817c rebuilt the partition
byte for byte and passed it (also with `--release`), but its power grid stage
placed one strap differently (the stage is not repeatable, see the
weaknesses below), so the top came out as another route, whose sign-off
failed `routing` on one M4 spacing violation at `u_path1`'s south-west
corner; the final stage's changed reroute (bde4ca1) put that net back in the
same place. `signoff/pending` is empty because it follows the signed-off
route's run; the clean checkout's miss is listed under Open. RTL freeze is declared at commit
79afd15, with one change after it (the reference select chain, commit
d094049, for routing).

![routed dpd_path](doc/images/dpd_path_routed.png)

## Targets

Slow corner is SS, 0.63 V, 100 C. "Path sign-off" is `signoff run
signoff/dpd_path.toml --record` at commit 635c846 on the partition of
commit b857032. "Top sign-off" is `signoff run signoff/stilbite_dpd.toml
--record` at commit d13817c on the top routed by `make layout-top` with the
flow of that commit, the fifth route ([runs/top_closure.rst](runs/top_closure.rst)). "Flat"
is `make flat-timing` at commit d99b247 on that signed-off route, and
"targets" and "scan" are `make targets` and `make scan-shift` at d13817c on
it, and "CI" is `.ci/run` at 9fca057 on a clean clone.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1228.8 MHz | setup +51.5 ps at SS, hold +3.3 ps at FF | path sign-off |
| clock, top | 1228.8 MHz | setup +166.1 ps at SS and hold +7.2 ps at FF, met in every mode and corner | top sign-off |
| flat timing | every mode at SS and FF | `func` SS: setup +51.5 ps, hold +29.2 ps; `func` FF: setup +376.6, hold +4.6; `shift` SS +5,328.9 / +32.5, FF +5,495.2 / +10.1; all met | flat |
| uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV | in every SDC; sign-off `sdc` passes at both levels | path and top sign-off |
| port budgets | 40% in, 45% out, 55% feedback, APB 5 ns | in the SDC through `at_mean_arrival`; sign-off `clocks` passes at both levels (port registers within the limits) | path and top sign-off |
| latency | at most 12 `clk_q`, equal for all bands | 10 `clk_q` (40 `clk_f`) on every band, checked on every sample | `dpd_path` bench |
| throughput | 1228.8 Msps a path, 9830.4 for eight | 1228.8 and 9830.4 | both benches, `test=workload` |
| Gram run | about 80,000 `clk_h` cycles | 81,950 | `stilbite_dpd` bench, `test=capture` |
| partition cells | about 26,000 (ceiling 52,000) | 40,375 synthesized at `MEMORY_DEPTH` 1; 45,082 routed | path sign-off, targets |
| top's own cells | about 16,000 (ceiling 32,000) | 25,114 synthesized (sign-off's count); 30,686 routed, 1,608 of them band port buffers (the flow's final report) | top sign-off, `make layout-top` |
| memories | 22 | 16 `fakeram_256x64`, 6 `fakeregfile_128x64`, all placed legally | top sign-off |
| outline | 1.6 times as tall as wide; die area 114,000 to 120,000 um2 (locked: 1.58 to 1.62) | 272.700 x 432.000 um, 117,806 um2, 1.584 | top sign-off |
| starting utilization | partition 58%, top 52% | partition 58.0%; top 51.3% by the flat measure | `make check-path`, `make check-top` |
| channels | at most 12 um | 4.86 um between strips | `make check-top` |
| SLVT share | at most 32% | 0.1% in the partition, 0.1% flat (0.2% of the top's own cells) | targets |
| insertion delay | 590 ps `clk_f`, 700 ps divided | at SS on the extracted route: top `clk_f` registers 487.7 to 493.0 ps, `clk_h` up to 501.6, `clk_q` up to 497.9, the placements' registers 412.1 to 479.5 ([runs/insertion_skew.rst](runs/insertion_skew.rst)) | flat |
| skew | 100 ps at crossings, 80 ps in a partition | in each placement 42.4 to 43.2 ps (SS) and 28.6 ps (FF); top against each placement 36.7 to 61.8 ps (SS) and 23.1 to 33.4 ps (FF); `clk_f` against the divided clocks -45.4 ps in the top and at most 36.9 in a placement (SS), -26.2 and -25.4 (FF) | flat |
| static IR drop | 3% (0.5% partition, 2.5% above) | partition 0.38% alone (c723140); top 1.73% on VSS and 1.30% on VDD, worst at the Gram stores | path sign-off, top sign-off |
| power | none | partition 28.6 mW in the workload; top 304.3 mW | path sign-off, top sign-off |
| hold buffers at memory inputs | room for about 5 an input | 1,864 ahead of 2,076 inputs, at most 4 ahead of one input | targets |
| four-state start | no unknown control output after reset | none in 1,100 `clk_q` cycles | `make fourstate` in CI |
| divider phase | nine dividers in phase after sync and a second sync | 1,000 edges, 0 mismatches, in the RTL and in the final netlists of the routed top and the partition ([runs/divider_phase_netlist.rst](runs/divider_phase_netlist.rst)) | `make divider-phase` in CI, `make divider-phase-netlist` |
| APB across a short reset | an access that ends in `apb_pslverr` has no effect | 98 writes against 26.5 and 30 ns `rst_n` pulses, 0 failures (24 before the fix) | `make short-reset` in CI |
| reference select | the chain equals the direct 8 to 1 select | 96 registers proved equal; the reversed chain fails | `make ref-select-proof` in CI |
| scan | every chain shifts | the routed partition's 4 chains and the routed top's 36 chains (32 through the strips) flush with 0 mismatches; a broken chain fails | scan |
| testbenches | pass, coverage 90%, mutants 26 of 30 and 14 of 20 | pass, also on both final netlists (sign-off `gatesim`); 100% lines and branches; 29/30 and 19/20 (partition) | CI, path and top sign-off |

## Using it

The tools that the project needs are on the machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
generated file and is never committed.

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs the testbenches with coverage and mutants at both levels, synthesizes
and places `dpd_path`, runs early sign-off on the placed partition and on the
top's netlist, builds the top's floorplan and grid on the placed partition's
views, holds both to the floorplan and scan targets, and runs the four-state,
divider phase and short reset simulations and the reference select proof,
in four lanes side by side ([runs/ci_time.rst](runs/ci_time.rst)). `.ci/run`
on a clean clone at commit 9fca057, with an empty HOME and only /usr/local/bin,
/usr/bin and /bin on the path, passed every step in 11 minutes 17 seconds.
The layout and sign-off targets take hours and run outside CI:

| target | what it does |
|---|---|
| `make place-path` | synthesis, floorplan, pins, grid and placement of `dpd_path` |
| `make layout-path` | the partition's clock tree, routing, extraction, GDS, and its LEF and one Liberty view a corner from the routed layout |
| `make signoff-path` | the whole `signoff run` of `dpd_path` |
| `make place-top`, `make layout-top` | the same stages for `stilbite_dpd` on the routed partition's views |
| `make signoff-top` | the whole `signoff run` of `stilbite_dpd` |
| `make flat-timing` | flat timing of the top with all eight placements, each mode at SS and FF, and the insertion and skew report (insertion, skew inside each placement, skew at the crossings between the top and each placement and between `clk_f` and the divided clocks); fails on a clock plan miss, and checks that two bad cases fail (200 ps ahead of `u_path3`'s clock pin; 200 ps in the top's `clk_h` gate) |
| `make targets` | SLVT share and hold buffers at the memory inputs on the final databases, with a bad case that must fail |
| `make scan-shift` | scan shift through every chain of both final netlists, and a broken chain that must fail |
| `make signoff` | all of the above from a clean checkout, in four lanes side by side (`scripts/ci.sh --signoff`): the partition's layout, then the top's layout beside the partition's sign-off run, then the top's sign-off run beside scan shift, flat timing, targets, the divider phase on the netlists and the hand-off views, with the simulations throughout; a step runs unless one that it reads failed, and the logs and step times are in `build/signoff_steps` |
| `make handoff` | after `layout-top`, GDS, LEF, Liberty a corner, netlists, SPEF and stand-alone constraints of both levels in `build/handoff`, each read back once into `build/handoff/check.txt` ([doc/handoff.rst](doc/handoff.rst)); `make handoff-check` does the same from the routed results as they stand |
| `make handoff-check-bad` | each hand-off check on a bad view of its own, which it must fail |
| `make function-path`, `make function-top` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make fourstate` | Icarus run of the top: no unknown control output after reset |
| `make divider-phase` | all nine dividers in phase after a sync and a second sync in traffic |
| `make divider-phase-netlist` | the same on the final netlists of both levels, and a bad case with one partition's sync a `clk_f` cycle late, which must fail on that partition alone |
| `make short-reset` | sample-side writes against 26.5 and 30 ns `rst_n` pulses: an access that ends with `apb_pslverr` has no effect; the early answer that failed it, as a bad case that must fail |
| `make picture-top`, `make images` | layout pictures of the placed and routed top, and the small copies in `doc/images` |

The design is specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), and each run that
decided something in [runs/](runs/).

## Closed and open

Closed:

- Specification with bit-exact arithmetic, latency, clocking, resets, capture and
  Gram layout ([doc/plan.rst](doc/plan.rst)); ports, registers and every
  collision outcome ([doc/interface.rst](doc/interface.rst)); the review tables
  DR-01 to DR-19 and RV-01 to RV-23 ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact model of the path and of R and p, and its generated vectors.
- RTL of both levels at full size, `MEMORY_DEPTH` 1, chosen from counted cells
  ([runs/first_synthesis.rst](runs/first_synthesis.rst)), frozen at commit
  79afd15 with one change after it, the reference select chain
  ([runs/README.rst](runs/README.rst)).
- Testbenches of both levels passing with coverage and mutants in CI, and the
  short reset bench that found and now guards the APB fix
  ([runs/apb_short_reset.rst](runs/apb_short_reset.rst)).
- Constraints by level and mode, with every exception's reason; the scan
  ports are static test pins in `func` at both levels.
- `dpd_path` signed off: routed on M1 to M6, its ECO stage (slew and hold on
  every path), GDS, LEF and per-corner Liberty views, and a whole sign-off run
  with `--record` and SIGNOFF PASS at commit 635c846.
- `stilbite_dpd` signed off: the top at the locked outline, routed five
  times; the fifth route with band columns beside the strips, a denser M8
  and M5 over the Gram stores, a scripted ECO stage on the routed database, a
  reroute that knows the clock nets, and a final stage that routes the last
  nets again alone: setup and hold met in every mode and corner (+166.1 ps,
  +7.2 ps), clock pin slew within 60 ps, static drop 1.73% against 2.5%,
  every band port buffered, and a whole sign-off run with `--record` and
  SIGNOFF PASS at commit d13817c ([runs/top_closure.rst](runs/top_closure.rst)).
- Flat timing met in every mode at SS and FF, scan shift through all 36
  chains of the routed top and the 4 of the partition, the insertion and skew
  report, and the divider phase on the final netlists, each on the fifth
  route.
- The tree, hold and global route stages repeat exactly at 8 threads from
  equal inputs (the global route runs on one thread); the power grid stage
  does not (below).
- CI in 12.6 minutes with every step kept ([runs/ci_time.rst](runs/ci_time.rst)).
- Hand-off views with read-back checks (`make handoff`,
  [doc/handoff.rst](doc/handoff.rst)) and integration notes
  ([doc/integration.rst](doc/integration.rst)).

Open:

- Both levels synthesize above their planned sizes at the smallest accepted
  memory depth (40,375 and 25,114 cells against about 26,000 and 16,000),
  under the ceilings.
- Release 1.0 is not made. `make signoff` from a clean checkout of commit
  d13817c rebuilt and signed off the partition (SIGNOFF PASS, and
  `--release` PASS), but the top came out as another route (the power grid
  stage below) whose sign-off failed `routing` on one M4 spacing violation
  between `u_coef/net3579` and the south-west corner of `u_path1` (at 2.136,
  352.068 um). The net joins 14 cells in the channel below `u_path1` to three
  cells in the west band column, so its wire must turn into the 0.864 um
  column at the strip's corner; the final stage of commit bde4ca1 routes such
  a net again alone, and on that route put it back in the same place in two
  more attempts ([runs/top_closure.rst](runs/top_closure.rst), "make signoff
  from a clean checkout of d13817c" and the section after it). Commit
  24716f5 extends the final stage's keep-outs past the strips' corners; a
  trial of that on the failing route, outside the flow, left no net against
  a strip in the router's own check, but was not run through sign-off, and
  the flow's final stage with it has not run. The answer at the cause is to
  keep cells other than the band buffers out of the band columns, a
  placement change that reruns the top from placement.
- The divider phase on the netlists and the hand-off views were last made at
  d13817c on the signed-off route (`make divider-phase-netlist`, `make
  handoff`: pass); they are not release views.

Weaknesses found and not answered by a test:

- Mutant survivors, each explained in the mutant analysis and left as they are
  because no input within the specification shows them: `kept_sum` bit 14 of
  the band-B MAC lane (acts only in the slots around a phase-moving sync,
  which the specification leaves undefined), `clock_on` stuck at 1 in the
  divider (behaves exactly as the design started with `clock_on` at 1, and
  shows only when `rst_n` is released before the first sync), and a Gram
  pair-read compare (adds store reads whose data no output uses; 163,720
  extra reads in `test=capture` with identical port traces).
- Two mutants of the top survive its own bench in sign-off's `mutants`
  (28 of 30 killed, 93.3%, against the bar of 26; runs at d13817c), and no
  test has been added for them yet: `u_apb.u_request.settle[0]` stuck at 1 on
  the hold input of its decrement (`rtl/apb_request.sv`, line 34), which
  makes `settle` toggle between 0 and 1 after reset, so that the request side
  is ready only every second `pclk` cycle and an access waits one more cycle,
  which the bench, judging function and not the count of wait states, does
  not see; and `chain_out[84]` of reference select stage 4 stuck at 1 on its
  pass-through input (`rtl/ref_select_stage.sv`, line 17), which sets bit 20
  of the band-C reference data when a path before stage 4 is selected, and
  which the bench's captures do not expose. A bench that counts the APB wait
  states after reset, and one that captures band C of paths 0 to 3 with bit
  20 low, would kill them.
- The top's power grid stage is not repeatable: on the same input database
  it gives one of two positions of one M6 core strap (y = 226.768 or 226.576
  um, in the channel between path 4 and path 5) from run to run, and every
  later stage follows, so a clean checkout can give another route than the
  one signed off ([runs/top_closure.rst](runs/top_closure.rst), "make signoff
  from a clean checkout of d13817c"). The cause is not found.
- `scan_out` is not judged by the partition bench, because the RTL ties it low
  and the flow stitches it. Sign-off's `equiv` and `rtl` compare the partition
  with `scan_en` at 0 and leave the scan outputs out.
- The partition's hold margin is 3.3 ps at FF alone. The flat report lists
  the worst hold paths of each port group, whose worst at FF is the band-A
  inputs; it gives no separate figure for the paths inside each placement.
- The flat report's output folders are reused, so a run that stops early
  leaves the previous run's reports beside its log (the make target reads
  only the fresh log and the exit code).
- The memories have a typical Liberty view only, so every figure that times
  them is an estimate.
