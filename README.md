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

**Status: release 1.2 is signed off: its release run, `make signoff` on a
clean clone at commit 816e3b3 (layout of d842ed4), gave SIGNOFF PASS at
both levels with every own script passing, and `--release` passes at both**
(see "Releases" and "Open"). Release 1.2 is a new set of base layers: ECO 1
folded into the sources, spare cells at both levels, three repairs of the
top's RTL, and the top's routing items answered at their causes. `make
signoff` gave SIGNOFF PASS at `dpd_path` (27 checks) and `stilbite_dpd`
(30 checks), and `--release` passed at `dpd_path` (28) and `stilbite_dpd`
(31). The hand-off step, which had failed at d842ed4, passes all 17
read-back checks since the top's Liberty views have their output tables
measured again (see "Release 1.2"). Zero global-route overflow before detailed
routing is not reached at the top (17 at the grt stage, see "Open").
Releases 1.0 and 1.1 stay signed off at their own commits. The figures of
the "Targets" table are those of the 1.2 release run unless a row says
otherwise.

## Release 1.2: base-layer revision

Release 1.2 keeps the ports, pins and pin order, clocks, modes,
constraints, outlines and locked limits of 1.1. Its changes and their
reasons are recorded in [runs/release_1_2.rst](runs/release_1_2.rst).

**Repairs of the top.** Three faults of the top's RTL are repaired in 1.2,
each with a bench check that fails on the RTL before it:

| fault in 1.1 | now | check |
|---|---|---|
| a feedback port wired straight to an output port paired one slot late; a loop of D band-B slots paired at `FB_OFFSET` D+1 and 2D+1 | each feedback stream starts one slot of its band after its offset: the wired loop pairs at 0, a loop of D slots at D and 2D (firmware that set offsets for 1.1 must subtract one slot) | `test=loop_pairing` |
| a sync at a new phase during a Gram run left the entry sequence one entry ahead, spoiling entries 0 to 3 of the later stores | the sequence restarts after each load and holds after its last entry | `test=gram_phase` |
| across such a sync the band-A saturation flag of a slot at t0-1 or t0-2 could miss `SAT` | band-A flags are gathered from one `clk_q` edge to the next | `test=sync_slip` |

The flat timing script now fails on negative setup or hold slack in any mode
and corner as well as on the clock plan, with a bad case that must fail on
slack.

**Hand-off.** `write_timing_model` leaves the wire inside the block out of
the load of a clocked output arc, so the top's views were early wherever an
output buffer drives a long wire to its pin (`apb_prdata[10]` 30.1 ps,
`apb_prdata[0]` 21.2 ps at 5.76 fF, slow). Each view's clocked output tables
are now measured again by OpenSTA at every load of their axis, in a second
session a corner. The read-back that compares them had timed every output
after the first with no load, since OpenSTA does not time a driver again for
a later `set_load`; it now sets every load before timing, and on the views as
`write_timing_model` wrote them it fails at 21.2, 10.1 and 14.1 ps (slow,
fast, typical). See [doc/handoff.rst](doc/handoff.rst), "Liberty". The interface states the rules a verifier had to guess at (reserved
bits, wait states, latencies of `SAT`, `irq`, the handshake and the run
ends, the undefined slots around a phase move).

**Sources.** The ECO 1 patches are applied to `rtl/` and `tb/` (commit
feeb044), so the 1.1 RTL and bench are the sources of both levels, and both
are laid out again from synthesis. The level `stilbite_dpd_eco1`, the ECO
stages and the `*-eco1` targets have left main, as its locked limits left
the lock; release 1.1 is rebuilt from its own commit. The partition's RTL is
unchanged and synthesizes to 1.1's netlist byte for byte.

**Spare cells.** Each level carries 30 groups of 16 cells for metal-only
ECOs ([doc/plan.rst](doc/plan.rst), "Spare cells"), placed and fixed before
global placement and named `spare_gNN_...`. The map of every group and each
spare flop's clock and gate is written from the final databases by `make
spare-map` into [doc/spare_cells.rst](doc/spare_cells.rst).

| level | groups | cells | where | spare flops on | farthest cell from a group | utilization |
|---|---|---|---|---|---|---|
| `dpd_path` | 30 | 480 | ten along each band lane | `clk_f` and the lane's band clock | 22.7 um (check: 24 um) | 58.6% (58.0% without) |
| `stilbite_dpd` | 30 | 480 | south region, by the density of the top's own logic | the clock of the nearest register, and the next clock used within 15 um | 94.8 um in the south region (check: 100 um); none in the channels or band columns | 51.7% flat (51.3% without) |

The spare flops are on no scan chain (the scan-shift trace lists them as
excluded) and never behind a functional clock gate. A trial on the
partition's first placement found the timer's setup check clean and
sign-off's `structure`, `equiv` and `rtl` passing with them in, and the
structure check reported no kind for them, so no `[[allow]]` entry exists
(`make spare-trial-path`, in CI). The floorplan check holds count, kinds,
tie nets, clocks, region and reach at both levels, and its bad cases fail.

**Routing.** The top's global-route overflow came from cells under the
channels' M6 supply pairs, clock tree cells under the M6 and M7 pairs, and
the Gram stores' buses crossing their column through the die's margin. The
flow now leaves the rows under each channel's pair out, moves the tree's
cells clear of the pairs, and keeps M2 to M4 out of the stores' margin and
tier gap (with a placement blockage in the gap's rows, and the gap's M4
keep-out 0.05 um short of the stores), with the routing adjustment of 1.1
(0.2). On the release run the grt stage's overflow is 17 (79 in 1.1), not
zero, and the drt stage's detailed routing ends with no violation after 7
iterations. The router's stops on pins with no access point (DRT-1231) came
from held wires with a point on a detailed-routing worker's edge over their
own pin; the final stage now routes those nets again with the others, and
gives a net over the slew limit whose loads stand together far from its
driver a buffer beside them. The clock wires inside their non-default
spacing were the via stacks of M6 and M7 clock nets down to the pins; the
tree's rules now hold the LEF's spacing below M6. The spare flops take the
clock of the registers around them once the logic is placed, and a register
that the tree builder left on a branch net far from its driver goes below a
leaf, which took the clock pin slew misses of the development layout away.
On the release run the final stage routed in one attempt with no DRT-1231,
and its router check lists no clock wire inside its non-default spacing.

**Tests and scripts.** The top bench has seven runs, 45 to 48 s together
under load (42 s in 1.1, in five runs), with the checks of the repairs
above; the end of a Gram run is probed at E-1 to E+2 and three `pclk`
phases in a run of its own (`make gram-end`, in CI), and a commit step
raised the top's control mutants to 18 of 20. `make latency-probe` holds the
top's RTL to the interface's latency figures. The flat timing script judges
slack and empties its output folders first. `make congestion-top` draws the
global route's congestion map of a stage.

## Targets

Slow corner is SS, 0.63 V, 100 C. The figures below are those of release
1.2's release run, `make signoff` on a clean clone at 816e3b3, laid out at
d842ed4 ([runs/release_1_2.rst](runs/release_1_2.rst), "Release run" and
"Hand-off repair"): "path
sign-off" and "top sign-off" are its whole `signoff run ... --record` of
each level, and "flat", "targets", "scan" and "divider" its own scripts.
Where 1.2 differs from release 1.1 (commit 07e56e0), 1.1's figure follows in
brackets.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1228.8 MHz | setup +48.0 ps at SS (+51.5), hold +7.8 ps at FF (+3.3) | path sign-off |
| clock, top | 1228.8 MHz | setup +133.0 ps at SS (+158.7; the worst path is the static `scan_out` path of `u_path7` under `set_max_delay`, functional clocks +226.9 ps or more) and hold +7.0 ps at FF (+6.7), met in every mode and corner | top sign-off |
| flat timing | every mode at SS and FF | `func` SS: setup +48.0 ps, hold +23.5 ps (+51.5, +29.2); `func` FF: +353.0, +6.9 (+376.6, +4.6); `shift` SS +5,284.1 / +30.6 (+5,305.4 / +31.8), FF +5,476.3 / +8.5 (+5,484.5 / +10.3); all met, and the script now fails on negative slack | flat |
| uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV | in every SDC; sign-off `sdc` passes at both levels | path and top sign-off |
| port budgets | 40% in, 45% out, 55% feedback, APB 5 ns | in the SDC through `at_mean_arrival`; sign-off `clocks` passes at both levels (port registers within the limits) | path and top sign-off |
| latency | at most 12 `clk_q`, equal for all bands | 10 `clk_q` (40 `clk_f`) on every band, checked on every sample | `dpd_path` bench |
| throughput | 1228.8 Msps a path, 9830.4 for eight | 1228.8 and 9830.4 | both benches, `test=workload` |
| Gram run | about 80,000 `clk_h` cycles | 81,950 | `stilbite_dpd` bench, `test=capture` |
| partition cells | about 26,000 (ceiling 52,000) | 40,375 synthesized at `MEMORY_DEPTH` 1; 45,290 routed with the spare cells | path sign-off, targets |
| top's own cells | about 16,000 (ceiling 32,000) | 25,289 synthesized (25,100) and 31,495 routed, sign-off's and the final report's counts | top sign-off, final report |
| memories | 22 | 16 `fakeram_256x64`, 6 `fakeregfile_128x64`, all placed legally | top sign-off |
| outline | 1.6 times as tall as wide; die area 114,000 to 120,000 um2 (locked: 1.58 to 1.62) | 272.700 x 432.000 um, 117,806 um2, 1.584 | top sign-off |
| starting utilization | partition 58%, top 52% | partition 58.6% and top 51.8% by the flat measure, the spare cells counted (58.0% and 51.3% in 1.1, without them) | `make check-path`, `make check-top` in CI |
| channels | at most 12 um | 4.86 um between strips | `make check-top` |
| SLVT share | at most 32% | 0.1% in the partition, 0.1% flat (0.2% of the top's own cells) | targets |
| insertion delay | 590 ps `clk_f`, 700 ps divided | at SS on the extracted route: top `clk_f` registers 491.4 to 505.2 ps, `clk_h` up to 503.1, `clk_q` up to 532.2, the placements' registers 411.4 to 491.3 (`build/flat/func_slow/latency.txt`) | flat |
| skew | 100 ps at crossings, 80 ps in a partition | within the limits in every placement and at every crossing, in all four runs (the script's clock plan, 0 misses) | flat |
| static IR drop | 3% (0.5% partition, 2.5% above) | partition 0.39% on VSS and 0.34% on VDD (0.46%); top 1.73% on VSS and 1.30% on VDD, worst at the Gram stores | path sign-off, top sign-off |
| power | none | partition 28.4 mW in the workload (28.6); top 303.5 mW (304.3) | path sign-off, top sign-off |
| hold buffers at memory inputs | room for about 5 an input | 2,471 ahead of 2,076 inputs (1,871), at most 4 ahead of one input | targets |
| four-state start | no unknown control output after reset | none in 1,100 `clk_q` cycles | `make fourstate` in CI and `make signoff` |
| divider phase | nine dividers in phase after sync and a second sync | 1,000 edges, 0 mismatches, in the RTL and in the final netlists of the routed top and the partition; the late-sync bad case fails on path 3 alone | `make divider-phase` in CI, divider |
| APB across a short reset | an access that ends in `apb_pslverr` has no effect | 98 writes against 26.5 and 30 ns `rst_n` pulses, 0 failures (24 before the fix) | `make short-reset` in CI |
| reference select | the chain equals the direct 8 to 1 select | 96 registers proved equal; the reversed chain fails | `make ref-select-proof` in CI |
| scan | every chain shifts | the partition's 4 chains and the top's 36 (32 through the strips; chain 32 1,336 flops, 33 566, 34 54, 35 199) flush with 0 mismatches, 60 spare flops excluded at each level; a broken chain and a spare flop on a chain fail | scan |
| testbenches | pass, coverage 90%, mutants 26 of 30 and 14 of 20 | pass, also on both final netlists (sign-off `gatesim`); 100% lines and branches; top bench 30/30 and 18/20 in 7 runs (17/20), partition 29/30 and 19/20; the Gram run's end at E-1 to E+2 (`make gram-end`), the interface's latencies (`make latency-probe`), and all seven top runs at `MEMORY_DEPTH` 2 (`make depth2`, see "Weaknesses") | CI, path and top sign-off, `make signoff` |

## Using it

The tools that the project needs are on the machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
generated file and is never committed.

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs the testbenches with coverage and mutants at both levels,
synthesizes and places `dpd_path` with its spare cells and runs the spare-cell
trial (the timer's setup check and sign-off's `structure`, `equiv` and `rtl`
on the placed partition), runs early sign-off on the placed partition and on
the top's netlist, builds and places the top on the placed partition's
views, holds both to the floorplan, spare-cell and scan targets with their
bad cases, runs the four-state, divider phase, Gram run end and short
reset simulations and the reference select proof, and runs the top bench at
`MEMORY_DEPTH` 2 with its bad case (`make depth2`), in four lanes side by
side ([runs/ci_time.rst](runs/ci_time.rst)). `.ci/run` on a clean clone at
commit a0b2232, with an empty HOME and only /usr/local/bin, /usr/bin and
/bin on the path, passed every step in 15 minutes 25 seconds on 15 cores
with nothing else running (21 minutes 28 seconds at 76354e6, the first run
on a newly started machine); the sim lane was the longest, and the depth-2
runs ended before it.
The layout and sign-off targets take hours and run outside CI:

| target | what it does |
|---|---|
| `make place-path` | synthesis, floorplan, pins, grid and placement of `dpd_path` |
| `make layout-path` | the partition's clock tree, routing, extraction, GDS, and its LEF and one Liberty view a corner from the routed layout |
| `make signoff-path` | the whole `signoff run` of `dpd_path` |
| `make place-top`, `make layout-top` | the same stages for `stilbite_dpd` on the routed partition's views |
| `make signoff-top` | the whole `signoff run` of `stilbite_dpd` |
| `make flat-timing` | flat timing of the top with all eight placements, each mode at SS and FF, and the insertion and skew report (insertion, skew inside each placement, skew at the crossings between the top and each placement and between `clk_f` and the divided clocks); fails on negative setup or hold slack in any mode and corner and on a clock plan miss, and checks that three bad cases fail (200 ps ahead of `u_path3`'s clock pin; 200 ps in the top's `clk_h` gate; 4 ns on the boundary net into `u_path3/in_a_tdata[0]`, which must fail on slack) |
| `make targets` | SLVT share and hold buffers at the memory inputs on the final databases, with a bad case that must fail |
| `make scan-shift` | scan shift through every chain of both final netlists, and a broken chain that must fail |
| `make signoff` | all of the above from a clean checkout, in four lanes side by side (`scripts/ci.sh --signoff`): the partition's layout, then the top's layout beside the partition's sign-off run, then the top's sign-off run beside the own scripts on the top, with the simulations throughout; a step runs unless one that it reads failed, and the logs and step times are in `build/signoff_steps` |
| `make handoff` | after `layout-top`, GDS, LEF, Liberty a corner, netlists, SPEF and stand-alone constraints of both levels in `build/handoff`, each read back once into `build/handoff/check.txt` ([doc/handoff.rst](doc/handoff.rst)); `make handoff-check` does the same from the routed results as they stand |
| `make handoff-check-bad` | each hand-off check on a bad view of its own, which it must fail |
| `make function-path`, `make function-top` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make fourstate` | Icarus run of the top: no unknown control output after reset |
| `make divider-phase` | all nine dividers in phase after a sync and a second sync in traffic |
| `make divider-phase-netlist` | the same on the final netlists of both levels, and a bad case with one partition's sync a `clk_f` cycle late, which must fail on that partition alone |
| `make depth2` | every run of the top bench on a copy of the RTL with `MEMORY_DEPTH` 2 and on vectors that the model writes for depth 2, and a bad case, the Gram MAC's delayed terms taken when its unit is not loading, which must fail `test=capture` on a Gram store entry (in CI) |
| `make short-reset` | sample-side writes against 26.5 and 30 ns `rst_n` pulses: an access that ends with `apb_pslverr` has no effect; the early answer that failed it, as a bad case that must fail |
| `make picture-top`, `make images` | layout pictures of the placed and routed top, and the small copies in `doc/images` |
| `make spare-trial-path` | the spare-cell trial on the placed partition (in CI) |
| `make spare-map` | the spare-cell map of both levels from the final databases, into `doc/spare_cells.rst` |
| `make gram-end` | the top bench's Gram run with `rst_n` at E-1 to E+2 of its end at three `pclk` phases, and a bad case that must fail (in CI) |
| `make latency-probe` | a Verilator probe of the interface's latency figures on the top's RTL (`SAT` across a phase move, `irq`, the handshake's wait states, run ends and the busy bits) over a directed run and six `pclk` settings, and the flag capture before its repair as a bad case that must fail (in `make signoff`, not in CI) |
| `make congestion-top` | the congestion map of the top's global route on a stage's input (`CONGESTION_STAGE`, `hold` for the grt stage) |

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
  with `--record` and SIGNOFF PASS in the release run (first at commit
  635c846).
- `stilbite_dpd` signed off: the top at the locked outline, routed six
  times; the release route with band columns beside the strips, a denser M8
  and M5 over the Gram stores, a scripted ECO stage on the routed database, a
  reroute that knows the clock nets, and a final stage that routes the last
  nets again alone: setup and hold met in every mode and corner (+158.8 ps,
  +6.7 ps), clock pin slew within 60 ps, static drop 1.73% against 2.5%,
  every band port buffered, and a whole sign-off run with `--record` and
  SIGNOFF PASS in the release run ([runs/top_closure.rst](runs/top_closure.rst)).
- Flat timing met in every mode at SS and FF, scan shift through all 36
  chains of the routed top and the 4 of the partition, the insertion and skew
  report, the divider phase on the final netlists and the hand-off views, each
  from the release run.
- Every stage repeats from equal inputs: the tree, hold and global route
  stages at 8 threads (the global route runs on one thread), and the power
  grid stage since it no longer relies on pdngen's channel repair (commit
  6aafd53; the same database in 8 runs on the placed partition's views and 5
  on the release run's input).
- CI in 15 to 22 minutes with every step kept (15 min 25 s at a0b2232,
  21 min 28 s at 76354e6, [runs/ci_time.rst](runs/ci_time.rst)).
- The planned sizes are the counted ones at the smallest accepted depth,
  about 40,000 cells for `dpd_path` and 25,000 for the top's own, under the
  ceilings of 52,000 and 32,000 ([doc/plan.rst](doc/plan.rst), "Size").
- The flow reports the final timing one corner a session (`final-report`),
  and its figures equal sign-off's at both levels: top setup +158.8 ps at SS,
  hold +6.7 ps at FF, where the final stage's two-corner summary read hold
  -136.6 ps. None of the top's 1,528 hold buffers was inserted for a miss
  that only a two-corner session shows: its hold repairs already loaded the
  fast corner alone ([runs/final_report_corners.rst](runs/final_report_corners.rst)).
- ECO 1 (release 1.1): the run events and their outcome crossing specified
  and reviewed (rows E-1 to E-5 and R-1 to R-7 of
  [doc/design_review.rst](doc/design_review.rst)), the RTL and bench patches
  in `eco/eco1` (four new tests written from the specification, mutants 30
  of 30), the scripted ECO stage on the released database, and SIGNOFF PASS
  at `stilbite_dpd_eco1` (31 checks, `frozen` with only its listed
  exceptions) with the own scripts passing on the ECO'd top, all of it again
  in the release run of 1.1, `make signoff` from a clean checkout of
  07e56e0, with `--release` at all three levels
  ([runs/eco1.rst](runs/eco1.rst)).
- Hand-off views with read-back checks (`make handoff`,
  [doc/handoff.rst](doc/handoff.rst)) and integration notes
  ([doc/integration.rst](doc/integration.rst)). The 1.1 hand-off (`make
  handoff-eco1`) passes every read-back check since commit 07e56e0: the
  stand-alone SDC's slacks had differed by up to 0.38 ps at the `pclk` ports
  (and by up to 134 ps inside), because the session that writes the
  reference slacks read the database, where OpenROAD's SPEF reader found no
  pin of the ECO's new cells and left 103 drivers partly without wire. The
  top's SDC and Liberty sessions of 1.1 now read its netlist, and every
  hand-off session stops on a partly annotated driver (that stop was seen on
  the ECO'd database).

- Release 1.2 ([runs/release_1_2.rst](runs/release_1_2.rst)): ECO 1 in the
  sources with the level `stilbite_dpd_eco1` off main (`signoff lock`
  passes); spare cells at both levels with their trial, floorplan check,
  bad cases and map; the capture pairing, the Gram entry sequence and the
  band-A saturation flags repaired with bench checks that fail on the RTL
  before them; the flat timing script judging slack; the interface's open
  rules settled and its latencies held by `make latency-probe`; the causes
  of the top's overflow, of DRT-1231, of the clock spacing entries, of the
  development layout's clock slew and keep-out spacing misses and of one
  data slew miss found and answered in the flow. Its release run, `make
  signoff` on a clean clone laid out at d842ed4, gave SIGNOFF PASS at
  `dpd_path` (27 checks, setup +48.0 ps, hold +7.8 ps) and `stilbite_dpd`
  (30 checks, setup +133.0 ps, hold +7.0 ps, power 303.5 mW), and these own
  scripts passed in it: scan shift, flat timing, targets, the divider phase
  on the netlists, the four-state, divider phase, Gram run end, short reset
  and latency simulations and the reference select proof. Its hand-off step
  failed at d842ed4; the cause (the top's Liberty output arcs, up to 30 ps
  early, and a read-back that timed them stale) was repaired in the
  hand-off scripts alone, and `make signoff` at 816e3b3 on the same layout
  passed every step, the hand-off's 17 read-back checks among them.
  `--release` passed at `dpd_path` (28 checks) and `stilbite_dpd` (31). CI on a clean clone of 6cd225f passed
  every step in 19 min 38 s beside the top's detailed routing.

Open:

- Zero global-route overflow before detailed routing is not reached at the
  top: 17 at the grt stage and at hold_grt, 8 at the drt stage, 5 at
  eco_route and 6 at the final stage on the release route (79, 230, 129, 41
  and 36 in 1.1). Three attempts are recorded: the rows under the channels'
  M6 pairs, clock cells off the pairs and the Gram keep-outs (79 to 34); the
  tier gap opened on M2 (115, given up) and then blocked for placement (25);
  and, on copies only, a cover over the upper Gram store and M3 cuts at the
  band columns (13 on a stand-in, not in the flow). On the development route
  20.7 of 25 lay on M3 in the band columns, where the band ports' jogs pile
  up beside the strips; the release route's was not mapped. Detailed routing
  ends with no violation at the drt and eco_route stages, and the final
  stage's router check lists 22 entries, all against its own temporary M2
  and M4 keep-outs at the strips' west edges, which it takes out. It stands
  in `signoff/pending`.
- Sign-off notes that the top bench's runs take over 40 s together (45 to
  48 s), which slows its gate-level and mutant checks. At `MEMORY_DEPTH` 2
  three runs take 20 to 27 s against the 20 s per run configured for the
  build's depth 1.

Weaknesses found and not answered by a test:

- The partition's Liberty views, which the top's layout and sign-off read
  and which are handed off, are written by `write_timing_model` alone, whose
  clocked output arcs leave the wire inside the block out of the load: a
  probe on the routed partition (slow corner, not part of the flow) found
  them up to 3.9 ps early at 1.44 to 5.76 fF and 16.4 ps at 92.16 fF. The
  top's flat timing, which reads the partitions as netlist and SPEF, does
  not rest on them (`func` SS setup +48.0 ps, hold +23.5 ps). Measuring them
  again as the top's views are would change the top's layout inputs, so it
  waits for the next layout of the top.
- The top's Liberty views of releases 1.0 and 1.1 were written by
  `write_timing_model` alone and carry the same error at the top's outputs,
  and their read-back timed every output after the first with no load
  (OpenSTA does not time a driver again for a later `set_load`), so their
  `liberty_timing` figures for outputs do not measure what they state.

- Mutant survivors, each explained in the mutant analysis and left as they are
  because no input within the specification shows them: `kept_sum` bit 14 of
  the band-B MAC lane (always 0 there at `MEMORY_DEPTH` 1), `clock_on` stuck
  at 1 in the divider (differs only before the first sync, while `rst_n` is
  held), and a Gram pair-read compare (adds store reads whose data no output
  uses). The coefficient bank's `commit_third` mutant, a survivor of the 1.1
  bench, is caught by the 1.2 bench.
- The top bench's rule that every sample-side access of one kind (registers,
  Gram window, capture window) takes one number of wait states throughout a
  run is a property of the RTL at the bench's clocks (4, 5 and 5), not a
  figure of the specification, which gives an exact count only for the
  `pclk` side (one wait state). It catches the `settle[0]` mutant of the
  request side, which the bench's function checks did not; a change to the
  handshake that keeps function but moves that count would fail it.
- `scan_out` is not judged by the partition bench, because the RTL ties it low
  and the flow stitches it. Sign-off's `equiv` and `rtl` compare the partition
  with `scan_en` at 0 and leave the scan outputs out.
- The main top bench probes the end of a Gram run at E+1 alone, because each
  Gram run costs 3.5 to 4 s of its budget; the whole window E-1 to E+2 at
  three `pclk` phases is `make gram-end`, a run of its own in CI. A fault
  that masks busy with the engine's own done passes the main bench and fails
  `make gram-end` at E. The capture end check in `test=run_end` still accepts
  either outcome at the nominal end edge, since the bench leaves one edge of
  doubt on where a capture ends. `presetn` pulses shorter than the
  specification's 3 `pclk` cycles are not tested.
- The top's channels and band columns hold no spare group: a channel is kept
  for the reference select, the trunk and the repeaters, and a band column is
  narrower than a scan flop. Their 4,000 or so cells are up to 415 um from
  the nearest group, so a metal-only change there must reach a group in the
  south region. The floorplan check's reach bound at the top covers the
  south region alone.
- Once a metal-only ECO uses a spare cell, the floorplan check's
  `spare_cells` item will report that group as changed; the check must then
  learn the cells that the ECO took.
- `scan_out` is not judged by the partition bench, because the RTL ties it low
  and the flow stitches it. Sign-off's `equiv` and `rtl` compare the partition
  with `scan_en` at 0 and leave the scan outputs out.
- The build is at `MEMORY_DEPTH` 1, and sign-off's `bench`, `coverage` and
  `mutants` run there, where the logic that depth 2 adds (the Gram engine's
  three units with the Gram MAC's delayed terms, the partition's second
  memory tap) is not elaborated. `make depth2` (in CI) runs all seven top
  runs at depth 2 and checks one fault of that logic, the Gram MAC's delayed
  terms taken when its unit is not loading, which the depth-1 runs cannot
  show and which must fail `test=capture` at depth 2. In CI on a clean
  clone of 76354e6 the seven runs passed at depth 2 (the Gram run's 264
  entries equal to the model, 90,142 `clk_h` cycles) and the bad case failed
  with 108 Gram store entries reported wrong
  ([runs/ci_time.rst](runs/ci_time.rst)). No mutant draw, coverage measure
  or gate-level run covers the depth-2 logic, and the partition bench does
  not run at depth 2.
- The memories have a typical Liberty view only, so every figure that times
  them is an estimate.
- 1.1's final stage took three detailed-routing attempts and left 57 clock
  wires inside their non-default spacing; 1.2's release route took one
  attempt with none. 1.1's ECO took 197 fill cells out, listed as comments
  in its frozen table.
- The interface's `SAT` latency (9 `clk_f`) rests on `make latency-probe`,
  which runs in `make signoff` but not in CI; the bench's `sync_slip` check
  shows that the flag sets, not within how many cycles. The latency figures
  of the probe are measured over its runs, not proved.
- The ECO stage's log of the 1.2 partition run was lost to a second session
  started beside it by mistake; its database and every later stamp stand
  ([runs/release_1_2.rst](runs/release_1_2.rst)).

## Releases

Each release is rebuilt from its own commit: check out the design commit
and run `make signoff` from a clean checkout, with an empty `build/`. The
release run then builds every level, runs the whole sign-off run of each with
`--record` and the project's own scripts; `signoff run signoff/LEVEL.toml
--release` follows on its results, from a checkout that has the locked
limits beside it.

| release | design | documents | signed off by | its release run gave |
|---|---|---|---|---|
| 1.0 | commit 1c3d039 | commit 378e9c9, which adds the release run's figures and changes no RTL, constraint, flow or bench | `make signoff` from a clean checkout of 1c3d039 | SIGNOFF PASS at `dpd_path` (27) and `stilbite_dpd` (30), `--release` 28 and 31; top setup +158.8 ps, hold +6.7 ps |
| 1.1 (ECO 1) | commit 07e56e0 | commit bdb9d68, which adds the release run's figures and changes no RTL, patch, constraint, flow or bench | `make signoff` from a clean checkout of 07e56e0 | SIGNOFF PASS at `dpd_path` (27), `stilbite_dpd` (30) and `stilbite_dpd_eco1` (31), `--release` 28, 31 and 32; ECO'd top setup +158.7 ps, hold +6.7 ps |
| 1.2 | commit 816e3b3 (layout of d842ed4, hand-off scripts of 816e3b3) | the commit of this README, which adds the release run's figures and changes no RTL, constraint, flow or bench | `make signoff` on a clean clone moved forward to 816e3b3 | SIGNOFF PASS at `dpd_path` (27) and `stilbite_dpd` (30), every own script passing, `--release` 28 and 31; top setup +133.0 ps, hold +7.0 ps |

### Release 1.2

The release run of 1.2 is `make signoff` on a clean clone of main with an
empty build folder, 24 December 2026. The clone was made at 3607d2f at 03:40
UTC and laid out the partition then (`make layout-path`); it was moved
forward to each later commit between steps while the top's RTL and flow were
repaired, and the top was laid out three times (`make layout-top`) until
d842ed4, whose route is the release's. Every stage reruns when the content
of its inputs changes, so each result is that of the commit that made it;
the partition's inputs did not change after 3607d2f. `make signoff` then ran
at d842ed4 from 07:59 UTC, found both layouts up to date and ran every
sign-off run and own script ([runs/release_1_2.rst](runs/release_1_2.rst),
"Release run"); every step passed but the hand-off. The hand-off scripts
were repaired (commit 816e3b3, which changes no RTL, constraint or layout
stage input), the clone moved forward to it, and `make signoff` ran again
from 11:00 UTC: both layouts up to date, every step passed in 4,899 s, the
hand-off's 17 read-back checks among them, with the same sign-off figures
("Hand-off repair").

| level | whole sign-off run (`--record`) | `--release` |
|---|---|---|
| `dpd_path` | SIGNOFF PASS, 27 checks (at d842ed4 and again at 816e3b3) | SIGNOFF PASS, 28 checks (`lock` and `record` among them), on the same partition results, at d842ed4 and again at 816e3b3 |
| `stilbite_dpd` | SIGNOFF PASS, 30 checks (at d842ed4 and again at 816e3b3) | SIGNOFF PASS, 31 checks (`lock` and `record` among them), 08:46 to 09:15 UTC at d842ed4 and 12:02 to 13:10 UTC at 816e3b3, on the same results |

### Release 1.1

The release run of 1.1 is `make signoff` on a clean clone of commit 07e56e0
with an empty build folder, started on 23 December 2026 at 04:41 UTC. Every
step passed in 5 h 4 min ([runs/eco1.rst](runs/eco1.rst), "Release run of
1.1"). `--release` ran on its results from the same checkout, which holds
the locked limits beside it, each level once its whole run had ended.

| level | whole sign-off run (`--record`) | `--release` |
|---|---|---|
| `dpd_path` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks (`lock` and `record` among them) |
| `stilbite_dpd` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (`lock` and `record` among them) |
| `stilbite_dpd_eco1` | SIGNOFF PASS, 31 checks (`frozen` with only its listed exceptions) | SIGNOFF PASS, 32 checks (`lock` and `record` among them) |

The project's own checks in the same run passed on the 1.0 top and on the
ECO'd top: scan shift through every chain of the final netlists, flat timing
in both modes at SS and FF with the insertion and skew report, `make
targets`, the divider phase on the final netlists and the hand-off views
with their read-back checks (1.1's LEF and pins equal to 1.0's), and the
four-state run of both RTLs and the divider phase, short reset and
reference select runs on the RTL.

### Release 1.0

The release run is `make signoff` on a clean clone with an empty build
folder, started at commit 6aafd53 on 22 December 2026 at 13:14 UTC and moved
to 1c3d039 after 30 minutes, while the partition was being laid out. That
commit changes only the top bench and a run record, and no step that reads
them had started. Every step passed in 3 h 59 min
([runs/top_closure.rst](runs/top_closure.rst), "Release run").

| level | whole sign-off run (`--record`) | `--release` |
|---|---|---|
| `dpd_path` | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks (`lock` and `record` among them) |
| `stilbite_dpd` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (`lock` and `record` among them) |

The project's own checks in the same run passed: scan shift through every
chain of both final netlists, flat timing in both modes at SS and FF with
the insertion and skew report, `make targets`, the divider phase on the
final netlists and the hand-off views with their read-back checks, and the
four-state, divider phase, short reset and reference select runs on the RTL.

Not signed off, or signed off as estimates: every figure that times the
memories or counts their power rests on their typical Liberty view alone.
The open items and weaknesses above stand with the release.
