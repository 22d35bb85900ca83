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

**Status: releases 1.0 and 1.1 are signed off.** Release 1.1 (ECO 1) is the
design at commit 07e56e0, signed off by its release run, `make signoff`
from a clean checkout of that commit (23 December 2026): it built 1.0 at
both levels and then ECO 1, and gave SIGNOFF PASS at `dpd_path` (27
checks), `stilbite_dpd` (30 checks) and `stilbite_dpd_eco1` (31 checks),
`--release` at all three, and every own script on the 1.0 top and on the
ECO'd top ([runs/eco1.rst](runs/eco1.rst), "Release run of 1.1"). Release
1.0 is the design at commit 1c3d039, signed off by its own release run (22
December 2026); its documents stand at commit 378e9c9. The figures of this
README come from the release run of 1.1 unless a row says otherwise. One
step of the ECO procedure is not shown: that the global route left no
overflow on the changed nets (see "Closed and open").

## Release 1.1: ECO 1

In 1.0 a done event (`IRQ_STATUS[0]` capture, `[1]` Gram) was set when the
engine's synchronized busy level fell, and `rst_n` in a run also ends busy,
so firmware that trusted a done event could solve from a partial capture or
a partial matrix, and a run stopped in its first cycle could set no event at
all. In 1.1 every start write that ends with OKAY sets exactly one event of
its engine: done if the run reached its end, aborted (`IRQ_STATUS[4]`
capture, `[5]` Gram, enabled by `IRQ_ENABLE[4]` and `[5]`) if `rst_n` ended
it or kept it from starting ([doc/interface.rst](doc/interface.rst), "Run
events"). A small unit beside each engine decides the outcome on `clk_q`,
where `rst_n` does not reset it, and carries it to `pclk` as one toggle per
outcome ([doc/plan.rst](doc/plan.rst), "Run outcomes"). Every other register,
port, latency and timing is as in 1.0, and `presetn` must now last at least
3 `pclk` cycles.

The change is an ECO on the released top's final database. The 1.0 RTL,
benches, constraints and flow are unchanged, so `make` rebuilds 1.0; the RTL
and bench changes are patches in `eco/eco1/` that `make` applies to a copy,
and `make layout-eco1` runs the scripted ECO stage (`flow/eco1.mk`,
`flow/stilbite_dpd/eco1/`). `dpd_path` is not touched
([runs/eco1.rst](runs/eco1.rst)).

| figure | 1.0 (1.0's release run; 1.1's release run equal) | 1.1 (1.1's release run) |
|---|---|---|
| sign-off | SIGNOFF PASS, 30 checks; `--release` 31 | SIGNOFF PASS, 31 checks (with `frozen`; antenna, faults and record not applicable); `--release` SIGNOFF PASS, 32 checks (`lock` and `record` among them) |
| setup at SS (`func`) | +158.8 ps | +158.7 ps |
| hold at FF (`func`, `shift`) | +6.7 ps | +6.7 ps |
| setup at SS (`shift`) | +5,338.9 ps | +5,305.4 ps |
| DRC, router violations | 0, 0 | 0, 0 |
| static drop | 1.73% | 1.73% |
| power | 304.3 mW | 304.3 mW |
| clock slew, skew, port skew | 58.0, 63.4, 16.1 ps | 58.0, 63.3, 17.3 ps |
| placed cells (top's own) | 30,650 | 30,784 |
| registers | 2,138 | 2,160 |
| wire | 361,801 um | 364,346 um |
| cells added, removed, moved, resized | | 160, 26, 0, 0 (goal at most 175 added, none moved) |
| nets rerouted | | 315 (goal at most 330) |

The patch adds 136 gates and 24 registers, drops 2 registers and 24 gates
that it leaves without loads, and takes out 197 fill cells under the new
cells. Every new register is a scan flop in the chain of its clock (chain 32
of `clk_q` now 1,335 flops, chain 35 of `pclk` 199). The project's own
scripts pass on the ECO'd top (flat timing in both modes at SS and FF, scan
shift through all 36 chains, `make targets`, the divider phase on the
netlists, the four-state run of the 1.1 RTL), and the 1.1 hand-off passes
every read-back check. The ECO stages first ran at commit 00de65e on the 1.0
release run's build; the release run of 1.1 at 07e56e0 rebuilt everything
from a clean checkout and wrote the same ECO'd database, netlist and DEF byte
for byte, so the table's figures are those of both runs
([runs/eco1.rst](runs/eco1.rst)).

![routed top of release 1.1, a blue square of 3 um around each of the 160 cells that ECO 1 added](doc/images/stilbite_dpd_eco1_routed.png)

The 160 new cells lie in the south region, in and above the channel between
the second and third memory columns from the west, beside the APB and engine
logic that they join
(`make picture-eco1`; each blue square is 3 um, the cells are under 1 um).

## Targets

Slow corner is SS, 0.63 V, 100 C. Every figure below comes from the release
run of 1.1, `make signoff` on a clean clone of commit 07e56e0
([runs/eco1.rst](runs/eco1.rst), "Release run of 1.1"): "path sign-off" is
its whole `signoff run ... --record` of `dpd_path`, "top sign-off" its whole
run of `stilbite_dpd_eco1` (the 1.1 top; its run of `stilbite_dpd` gave
1.0's figures again), and "flat", "targets", "scan" and "divider" its `make
flat-timing-eco1`, `targets-eco1`, `scan-shift-eco1` and
`divider-phase-netlist-eco1` on the ECO'd top. Where 1.1 differs from 1.0,
1.0's figure follows in brackets. "CI" is `.ci/run` on a clean clone at
2efeb5c.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1228.8 MHz | setup +51.5 ps at SS, hold +3.3 ps at FF | path sign-off |
| clock, top | 1228.8 MHz | setup +158.7 ps at SS (+158.8) and hold +6.7 ps at FF, met in every mode and corner | top sign-off |
| flat timing | every mode at SS and FF | `func` SS: setup +51.5 ps, hold +29.2 ps; `func` FF: setup +376.6, hold +4.6; `shift` SS +5,305.4 / +31.8 (+5,338.9 / +32.9), FF +5,484.5 / +10.3 (+5,503.2 / +10.5); all met | flat |
| uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV | in every SDC; sign-off `sdc` passes at both levels | path and top sign-off |
| port budgets | 40% in, 45% out, 55% feedback, APB 5 ns | in the SDC through `at_mean_arrival`; sign-off `clocks` passes at both levels (port registers within the limits) | path and top sign-off |
| latency | at most 12 `clk_q`, equal for all bands | 10 `clk_q` (40 `clk_f`) on every band, checked on every sample | `dpd_path` bench |
| throughput | 1228.8 Msps a path, 9830.4 for eight | 1228.8 and 9830.4 | both benches, `test=workload` |
| Gram run | about 80,000 `clk_h` cycles | 81,950 | `stilbite_dpd` bench, `test=capture` |
| partition cells | about 26,000 (ceiling 52,000) | 40,375 synthesized at `MEMORY_DEPTH` 1; 45,082 routed | path sign-off, targets |
| top's own cells | about 16,000 (ceiling 32,000) | 25,100 synthesized (25,114) and 30,784 placed (30,650), sign-off's counts; 1,608 of them band port buffers (the flow's placement report of 1.0, which ECO 1 keeps) | top sign-off, `make layout-top` |
| memories | 22 | 16 `fakeram_256x64`, 6 `fakeregfile_128x64`, all placed legally | top sign-off |
| outline | 1.6 times as tall as wide; die area 114,000 to 120,000 um2 (locked: 1.58 to 1.62) | 272.700 x 432.000 um, 117,806 um2, 1.584 | top sign-off |
| starting utilization | partition 58%, top 52% | partition 58.0%; top 51.3% by the flat measure | `make check-path`, `make check-top` |
| channels | at most 12 um | 4.86 um between strips | `make check-top` |
| SLVT share | at most 32% | 0.1% in the partition, 0.1% flat (0.2% of the top's own cells) | targets |
| insertion delay | 590 ps `clk_f`, 700 ps divided | at SS on the extracted route: top `clk_f` registers 490.8 to 502.7 ps, `clk_h` up to 508.3, `clk_q` up to 509.1, the placements' registers 419.4 to 490.5 ([runs/insertion_skew.rst](runs/insertion_skew.rst)) | flat |
| skew | 100 ps at crossings, 80 ps in a partition | in each placement 42.4 to 43.2 ps (SS) and 28.6 ps (FF); top against each placement 34.0 to 62.8 ps (SS) and 24.5 to 34.8 ps (FF); `clk_f` against the divided clocks -49.6 ps (-46.1) in the top and at most 36.9 in a placement (SS), -26.7 (-27.5) and -25.4 (FF) | flat |
| static IR drop | 3% (0.5% partition, 2.5% above) | partition 0.46% alone; top 1.73% on VSS and 1.30% on VDD, worst at the Gram stores | path sign-off, top sign-off |
| power | none | partition 28.6 mW in the workload; top 304.3 mW | path sign-off, top sign-off |
| hold buffers at memory inputs | room for about 5 an input | 1,871 ahead of 2,076 inputs, at most 4 ahead of one input | targets |
| four-state start | no unknown control output after reset | none in 1,100 `clk_q` cycles, in the 1.0 and the 1.1 RTL | `make fourstate` in CI, `make fourstate-eco1` |
| divider phase | nine dividers in phase after sync and a second sync | 1,000 edges, 0 mismatches, in the RTL and in the final netlists of the routed top and the partition; the late-sync bad case fails on path 3 alone ([runs/divider_phase_netlist.rst](runs/divider_phase_netlist.rst)) | `make divider-phase` in CI, divider |
| APB across a short reset | an access that ends in `apb_pslverr` has no effect | 98 writes against 26.5 and 30 ns `rst_n` pulses, 0 failures (24 before the fix) | `make short-reset` in CI |
| reference select | the chain equals the direct 8 to 1 select | 96 registers proved equal; the reversed chain fails | `make ref-select-proof` in CI |
| scan | every chain shifts | the routed partition's 4 chains and the ECO'd top's 36 chains (32 through the strips; chain 32 1,335 flops, chain 35 199) flush with 0 mismatches; a broken chain fails alone | scan |
| testbenches | pass, coverage 90%, mutants 26 of 30 and 14 of 20 | pass, also on both final netlists (sign-off `gatesim`); 100% lines and branches; 1.1 top bench 30/30 and 17/20 (1.0 bench 30/30 and 18/20), partition 29/30 and 19/20 | CI, path and top sign-off |

## Using it

The tools that the project needs are on the machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, with the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
generated file and is never committed.

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs the testbenches with coverage and mutants at both levels and the
ECO 1 bench with its mutants on the patched sources, synthesizes
and places `dpd_path`, runs early sign-off on the placed partition and on the
top's netlist, builds the top's floorplan and grid on the placed partition's
views, holds both to the floorplan and scan targets, and runs the four-state,
divider phase and short reset simulations and the reference select proof,
in four lanes side by side ([runs/ci_time.rst](runs/ci_time.rst)). `.ci/run`
on a clean clone at commit a73a805, with an empty HOME and only /usr/local/bin,
/usr/bin and /bin on the path, passed every step in 13 minutes 30 seconds on
15 cores (14 minutes 38 seconds at 2efeb5c; [runs/ci_time.rst](runs/ci_time.rst)).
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
| `make signoff` | all of the above from a clean checkout, in four lanes side by side (`scripts/ci.sh --signoff`): the partition's layout, then the top's layout beside the partition's sign-off run, then the top's sign-off run beside ECO 1's layout and the own scripts on the top, then ECO 1's sign-off run beside the own scripts on the ECO'd top, with the simulations throughout; a step runs unless one that it reads failed, and the logs and step times are in `build/signoff_steps` |
| `make handoff` | after `layout-top`, GDS, LEF, Liberty a corner, netlists, SPEF and stand-alone constraints of both levels in `build/handoff`, each read back once into `build/handoff/check.txt` ([doc/handoff.rst](doc/handoff.rst)); `make handoff-check` does the same from the routed results as they stand |
| `make handoff-check-bad` | each hand-off check on a bad view of its own, which it must fail |
| `make function-path`, `make function-top` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make fourstate` | Icarus run of the top: no unknown control output after reset |
| `make divider-phase` | all nine dividers in phase after a sync and a second sync in traffic |
| `make divider-phase-netlist` | the same on the final netlists of both levels, and a bad case with one partition's sync a `clk_f` cycle late, which must fail on that partition alone |
| `make short-reset` | sample-side writes against 26.5 and 30 ns `rst_n` pulses: an access that ends with `apb_pslverr` has no effect; the early answer that failed it, as a bad case that must fail |
| `make picture-top`, `make images` | layout pictures of the placed and routed top, and the small copies in `doc/images` |
| `make layout-eco1` | ECO 1 on the top's final database: the patched sources, their synthesis, the logic patch, placement in place of fill, repair one corner a session, routing of the changed nets, fill, GDS and the frozen table's exceptions, in `build/eco1` |
| `make signoff-eco1` | the whole `signoff run` of `stilbite_dpd_eco1` |
| `make picture-eco1` | layout picture of the ECO'd top with the cells that ECO 1 added marked (`build/eco1/reports/final.png`; `make images` makes the small copy) |
| `make function-eco1` | the patches apply, and `signoff run --only lock,design,bench,mutants` of the 1.1 bench (in CI) |
| `make scan-shift-eco1`, `flat-timing-eco1`, `targets-eco1`, `divider-phase-netlist-eco1`, `fourstate-eco1`, `handoff-eco1` | the project's own checks on the ECO'd top, each with its bad case; `handoff-eco1` writes the 1.1 views into `build/handoff_eco1` and checks that the top's LEF and pins equal 1.0's |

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
- CI in under 15 minutes with every step kept ([runs/ci_time.rst](runs/ci_time.rst)).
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

Open:

- Zero global-route overflow on ECO 1's changed nets is not shown: the ECO
  routes them after CUGR's global route of every net, whose total wire
  overflow is 38 on 226 nets and which names none of them. The usage that it
  leaves in the database's GCell grid exceeds capacity in 3,746 GCells,
  which does not reproduce its own total, so it cannot stand in for a
  per-net figure (scratch session on the route stage's input, 23 December).
  Detailed routing of the 289 changed nets ended with no violation on a
  signal net in one pass. It stands in `signoff/pending`.
- The top's detailed routing starts from global-route overflow, not from
  zero: CUGR reports 129 at the drt stage and 41 at the ECO's reroute of the
  release route (79 at the grt stage). Detailed routing ends with 0
  violations at each, and sign-off's routing check passes.
- The final stage's reroute of the last nets took three attempts in both
  release runs (3,855 s in 1.0's, 3,882 s in 1.1's), because the router
  twice stopped on a pin with no access point (DRT-1231) on nets it had not
  been asked to route; each attempt visits the whole die.

Weaknesses found and not answered by a test:

- Mutant survivors, each explained in the mutant analysis and left as they are
  because no input within the specification shows them: `kept_sum` bit 14 of
  the band-B MAC lane (acts only in the slots around a phase-moving sync,
  which the specification leaves undefined), `clock_on` stuck at 1 in the
  divider (behaves exactly as the design started with `clock_on` at 1, and
  shows only when `rst_n` is released before the first sync), and a Gram
  pair-read compare (adds store reads whose data no output uses; 163,720
  extra reads in `test=capture` with identical port traces).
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
- The router's own check after the top's final stage lists clock wires
  closer than their non-default spacing (0.036 um on M1 to M3, twice the
  layer's) to the rails and the divider's gates: 57 entries at 23 places, 19
  on M1 and 38 on M2, 53 beside VDD or VSS rails and 4 inside the `u_gate_h`
  and `u_gate_q` clock gates, all in the south region but one at the `pclk`
  port buffer, on `clk_fg`, `clk_h`, `clk_q`, `clknet_0_clk_fg`,
  `clknet_0_clk_q`, `clknet_1_0_0_clk_q`, `clknet_1_1_0_clk_q`,
  `clknet_0_pclk` and the `pclk` port buffer's net
  ([runs/final_report_corners.rst](runs/final_report_corners.rst)). The
  LEF's own spacing holds there (sign-off's routing and DRC checks pass), but
  the clock's spacing assumption does not; the ECO's route keeps these wires.
- The partition's hold margin is 3.3 ps at FF alone. The flat report lists
  the worst hold paths of each port group, whose worst at FF is the band-A
  inputs; it gives no separate figure for the paths inside each placement.
- The flat report's output folders are reused, so a run that stops early
  leaves the previous run's reports beside its log (the make target reads
  only the fresh log and the exit code).
- The memories have a typical Liberty view only, so every figure that times
  them is an estimate.
- ECO 1 took fill out under its new cells (197 fill cells). Sign-off's
  frozen comparison leaves fill out of placement, so they cannot be listed
  as exceptions (one that matches no change fails the check); they stand as
  comments in `signoff/stilbite_dpd_eco1.frozen.toml`, which the ECO stage
  writes, and in the run record.
- The 1.1 bench probes the end of a Gram run at one point (E+2) and by the
  back-to-back start, since each Gram run costs 4 to 6 s of the bench's
  40 s; the end window is probed at five edges and three phases on
  captures only. Its 12 runs took 42 s on a loaded machine (about 33 s
  estimated on a quiet one, against sign-off's 40 s). `presetn` pulses
  shorter than the specification's 3 `pclk` cycles are not tested.
- The three mutant survivors of the 1.1 bench are those of 1.0 (the divider's
  `clock_on`, a Gram pair-read compare, `commit_third` of a coefficient
  bank); none is in the logic that ECO 1 changed.
- The ECO stage creates its new cells in the database's top module under
  their flat names (such as `u_capture_outcome/eco1__26_`), beside the
  modules that hold 1.0's cells, so a tool that reads the database's
  hierarchy does not find them: OpenROAD's SPEF reader left 103 drivers
  partly without wire there. Sign-off reads the layout flat, and the
  hand-off sessions of 1.1 read the netlist, which links flat; any other
  session on `build/eco1/final.odb` with a SPEF must do the same.

## Releases

| release | design | documents | signed off by |
|---|---|---|---|
| 1.0 | commit 1c3d039 | commit 378e9c9, which adds the release run's figures and changes no RTL, constraint, flow or bench | `make signoff` from a clean checkout of 1c3d039 |
| 1.1 (ECO 1) | commit 07e56e0 | the commit that carries this README, which adds the release run's figures and changes no RTL, patch, constraint, flow or bench | `make signoff` from a clean checkout of 07e56e0 |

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
