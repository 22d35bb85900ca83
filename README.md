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

![placed top level](doc/images/stilbite_dpd_place.png)

**Status: not signed off.** Both levels are at full size and pass their
testbenches. `dpd_path` is routed, streamed to GDS and through a whole
sign-off run, which gives SIGNOFF OPEN: 26 checks pass and one is open (hold
in scan shift at FF misses by 4.8 ps at six inputs). The top is routed and
streamed to GDS (`make layout-top` at commit 24c0795) with 8 metal spacing
violations left by the router and setup misses on the scan feed-throughs,
and has had no sign-off run yet. Figures come from commit
70e783f (partition) and 31be40c (top's tree) unless a row says otherwise.

![routed dpd_path](doc/images/dpd_path_routed.png)

## Targets

Slow corner is SS, 0.63 V, 100 C. "Path sign-off" is `make signoff-path`
(`make layout-path` and the whole `signoff run`) at commit 70e783f, recorded in
[runs/path_layout.rst](runs/path_layout.rst) and `runs/signoff.csv`; "top
tree" is the top's clock tree and hold stages of `make layout-top` at commit
31be40c ([runs/top_layout.rst](runs/top_layout.rst)); "CI" is `make ci` at commit 2164166; "top run" is
`make place-top` at commit 2164166 ([runs/top_placement.rst](runs/top_placement.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 1228.8 MHz | `dpd_path` routed: setup +42.6 ps at SS, hold +4.0 ps in `func` at FF, hold -4.8 ps in `shift` at FF (6 endpoints) | path sign-off |
| clock, top | 1228.8 MHz | after the tree: setup -14.4 ps (one gate enable), hold +9.0 ps at FF after repair; not routed | top tree |
| uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV | in every SDC; sign-off `sdc` passes on the routed partition | path sign-off |
| port budgets | 40% in, 45% out, 55% feedback, APB 5 ns | in the SDC through `at_mean_arrival`; port skew 24.6 ps in the partition | path sign-off |
| latency | at most 12 `clk_q`, equal for all bands | 10 `clk_q` (40 `clk_f`) on every band, checked on every sample | `dpd_path` bench |
| throughput | 1228.8 Msps a path, 9830.4 for eight | 1228.8 and 9830.4 | both benches, `test=workload` |
| Gram run | about 80,000 `clk_h` cycles | 81,950 | `stilbite_dpd` bench, `test=capture` |
| partition cells | about 26,000 (ceiling 52,000) | 40,375 synthesized at `MEMORY_DEPTH` 1; 45,130 placed after the tree and hold repair | path sign-off |
| top's own cells | about 16,000 (ceiling 32,000) | 25,474 synthesized; 31,068 after the tree and hold repair | CI, top tree |
| memories | 22 | 16 `fakeram_256x64`, 6 `fakeregfile_128x64`, all placed legally | top run |
| starting utilization | partition 58%, top 52% | partition 58.3%; top 44.5% (flat measure; the floorplan check reads 52% as a ceiling and passes it) | CI, top run |
| channels | at most 12 um | 7.02 um | top run |
| outline | 1.6 times as tall as wide | 293.868 x 470.340 um (1.601) | top run |
| SLVT share | at most 32% | 0.1% in the routed partition (`make targets`) | path sign-off |
| insertion delay | 590 ps `clk_f`, 700 ps divided | partition alone: 245 ps at SS from its pin. Top after the tree (placement parasitics, SS): `clk_f` registers up to 693 ps, `clk_q` 680, `clk_h` 586, strips about 600 | path sign-off, top tree |
| skew | 100 ps at crossings, 80 ps in a partition | partition: 46 ps at SS, 61 ps at FF; sign-off's clock skew 56 ps. Top crossings not measured (the flat report needs the routed top) | path sign-off |
| static IR drop | 3% (0.5% partition, 2.5% above) | partition 0.38% (2.67 mV); top not run | path sign-off |
| power | none | partition 28.2 mW in the workload | path sign-off |
| four-state start | no unknown control output after reset | none in 1,100 `clk_q` cycles | `make fourstate` in CI |
| divider phase | nine dividers in phase after sync and a second sync | 1,000 edges, 0 mismatches | `make divider-phase` in CI |
| scan | every chain shifts | the routed partition's 4 chains of 1,270 and 1,271 flops flush with 0 mismatches; the top's final netlist does not exist yet | `scripts/scan_shift_sim.sh dpd_path` on the path sign-off database |
| testbenches | pass, coverage 90%, mutants 26 of 30 and 14 of 20 | pass, also on the routed partition's netlist; 100% lines and branches; 29/30 and 19/20 (partition), 29/30 and 18/20 (top) | CI, path sign-off |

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
views, holds both to the floorplan and scan targets, and runs the four-state
and divider phase simulations. It takes 25 to 40 minutes; the last clean
checkout run with an empty HOME passed at commit 24c0795. The layout and
sign-off targets take hours and run outside CI:

| target | what it does |
|---|---|
| `make place-path` | synthesis, floorplan, pins, grid and placement of `dpd_path` |
| `make layout-path` | the partition's clock tree, routing, extraction, GDS, and its LEF and one Liberty view a corner from the routed layout |
| `make signoff-path` | the whole `signoff run` of `dpd_path` |
| `make place-top`, `make layout-top` | the same stages for `stilbite_dpd` on the routed partition's views |
| `make signoff-top` | the whole `signoff run` of `stilbite_dpd` |
| `make flat-timing` | flat timing of the top with all eight placements, each mode at SS and FF, and the insertion and skew report; fails on a clock plan miss, and checks that a bad case fails |
| `make targets` | SLVT share and hold buffers at the memory inputs on the final databases, with a bad case that must fail |
| `make scan-shift` | scan shift through every chain of both final netlists, and a broken chain that must fail |
| `make signoff` | all of the above from a clean checkout, each step run even after a failure |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and constraints in `build/handoff` |
| `make function-path`, `make function-top` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make fourstate` | Icarus run of the top: no unknown control output after reset |
| `make divider-phase` | all nine dividers in phase after a sync and a second sync in traffic |

The design is specified in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the review findings are in
[doc/design_review.rst](doc/design_review.rst), the notes for chip
integration in [doc/integration.rst](doc/integration.rst), and each run that
decided something in [runs/](runs/).

## Closed and open

Closed:

- Specification with bit-exact arithmetic, latency, clocking, resets, capture and
  Gram layout ([doc/plan.rst](doc/plan.rst)); ports, registers and every
  collision outcome ([doc/interface.rst](doc/interface.rst)); the review table
  DR-01 to DR-19 ([doc/design_review.rst](doc/design_review.rst)).
- Bit-exact model of the path and of R and p, and its generated vectors.
- RTL of both levels at full size, `MEMORY_DEPTH` 1, chosen from counted cells
  ([runs/first_synthesis.rst](runs/first_synthesis.rst)).
- Testbenches of both levels passing with coverage and mutants in CI.
- Constraints by level and mode, with every exception's reason.
- `dpd_path` routed on M1 to M6 with 0 router and deck violations, its GDS,
  LEF and per-corner Liberty views written from the routed layout, and a whole
  sign-off run with every check passing but the shift hold
  ([runs/path_layout.rst](runs/path_layout.rst)).
- The partition's clock tree: one tree below each divider gate, balanced by
  the flow's clock script to within 46 ps (SS) and 61 ps (FF).
- The four-state, divider phase and scan shift simulations; the scan shift
  passes on the routed partition's netlist.

Open:

- `dpd_path`: hold in `shift` at FF misses by 4.8 ps at six band-A inputs
  (23.5 ps in all). The `eco` stage that repairs it on the routed database is
  written, but its detailed route rerouted the whole strip in its one trial,
  so it is not in the stage list ([signoff/pending](signoff/pending)).
- `stilbite_dpd`: routed at commit 24c0795 with CUGR's global route (about
  3,500 of overflow) after FastRoute did not converge, and with the memories
  moved onto the M4 pitch, whose pins had been half a track off. Detailed
  routing took about 70 minutes and left 8 metal spacing violations. The
  flow's final timing at SS: setup -744.2 ps (TNS -4,102 ps) on the scan
  feed-throughs into the northern strips and -176.3 ps in the Gram MAC on
  `clk_h` ([runs/top_layout.rst](runs/top_layout.rst)). A partial sign-off
  run (`--only` the timing, clock, electrical and layout checks) at 5d266eb
  gives setup -744.2 ps at SS, hold -107.1 ps at FF (497 endpoints), a
  `clk_f` port skew of 179.5 ps, clock slew up to 133.9 ps, data slew up to
  1.84 ns, and 18 clock trunk nets without full parasitics. No whole sign-off
  run, flat timing, insertion and skew report, IR share, hold-buffer count or
  scan shift of the top's final netlist has been made yet; each is in
  [signoff/pending](signoff/pending).
- The top's clock insertion is over the specification's 590 ps for `clk_f`
  after the tree (693 ps at SS on placement parasitics): the trunk to the far
  strips takes about 340 ps, as against the plan's 220 ps.
- The flat timing and the insertion and skew report of the top, its IR drop
  share and the hold-buffer count at its memory inputs need the routed top.
- Flat top utilization is 44.5% against 52%, with one floorplan tried.
- Both levels synthesize above their planned sizes at the smallest accepted
  memory depth (40,375 and 25,474 cells against about 26,000 and 16,000),
  under the ceilings.
- RTL freeze has not been declared: the top's routing may still call for RTL
  or pin changes.

Weaknesses found and not answered by a test:

- Mutant survivors, each explained in the mutant analysis and left as they are
  because no input within the specification shows them:
  `kept_sum` bit 14 of the band-B MAC lane (only a sample in flight across a
  phase-moving sync, which the specification leaves undefined), `clock_on`
  stuck at 1 in the divider (only before the first sync), the `cancel` term of
  the APB slave (only changes the wait count of a refused access, which the
  specification leaves free) and a Gram pair-read compare (adds reads whose
  data no output uses).
- `scan_out` is not judged by the partition bench, because the RTL ties it low
  and the flow stitches it. Sign-off's `equiv` and `rtl` compare the partition
  with `scan_en` at 0 and leave the scan outputs out.
- The flow repairs hold with both corners loaded at the partition, where the
  divided clocks' latency up to their gates is short; at the top this mixing
  of corners showed misses that the fast corner alone does not have, and the
  top now repairs hold in a stage with the fast corner alone.
- The tree and global route stages of the partition were run twice with the
  same scripts and gave a hold slack 0.1 ps apart, so the runs do not repeat
  exactly at 8 threads.
- The memories have a typical Liberty view only, so every figure that times
  them is an estimate.
