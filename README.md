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
testbenches. `dpd_path` is placed at the slow corner with positive slack and
the top is placed with all eight partitions and all 22 memories. Clock trees,
routing, GDS and a whole sign-off run are not done yet. The figures below come
from commit 2164166 unless a row says otherwise.

## Targets

Slow corner is SS, 0.63 V, 100 C. "CI" is `make ci` at commit 2164166;
"top run" is `make place-top` at commit 2164166 ([runs/top_placement.rst](runs/top_placement.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock | 1228.8 MHz | `dpd_path` placed at SS with ideal clocks: WNS +78.5 ps (`clk_f` +78.5, `clk_h` +79.2, `clk_q` +122.8), TNS 0 | CI |
| top timing at placement | met | `clk_f` -374.7 ps on scan feed-throughs only; `clk_h` +173.8, `clk_q` +357.7 | top run |
| uncertainty, derates | 25 ps setup, 8 ps hold, 5% OCV | in every SDC; early sign-off `sdc` passes at both levels | CI |
| port budgets | 40% in, 45% out, 55% feedback, APB 5 ns | in the SDC through `at_mean_arrival`; early sign-off passes | CI |
| latency | at most 12 `clk_q`, equal for all bands | 10 `clk_q` (40 `clk_f`) on every band, checked on every sample | `dpd_path` bench |
| throughput | 1228.8 Msps a path, 9830.4 for eight | 1228.8 and 9830.4 | both benches, `test=workload` |
| Gram run | about 80,000 `clk_h` cycles | 81,950 | `stilbite_dpd` bench, `test=capture` |
| partition cells | about 26,000 (ceiling 52,000) | 40,408 synthesized at `MEMORY_DEPTH` 1 | CI |
| top's own cells | about 16,000 (ceiling 32,000) | 25,474 synthesized | CI |
| memories | 22 | 16 `fakeram_256x64`, 6 `fakeregfile_128x64`, all placed legally | top run |
| starting utilization | partition 58%, top 52% | partition 58.3% (60.2% after repair); top 44.5% (flat measure; the floorplan check reads 52% as a ceiling and passes it) | CI, top run |
| channels | at most 12 um | 7.02 um | top run |
| outline | 1.6 times as tall as wide | 293.868 x 470.340 um (1.601) | top run |
| pin sides, macro facing, routing layers | as specified | floorplan check 8 of 8 (partition), 10 of 10 (top) | CI, top run |
| SLVT share | at most 32% | 0% after placement | CI |
| insertion delay | 590 ps `clk_f`, 700 ps divided | not measured: no clock tree yet | none |
| skew | 100 ps at crossings, 80 ps in a partition | not measured: no clock tree yet | none |
| static IR drop | 3% (0.5% partition, 2.5% above) | not measured: no routed grid analysis yet | none |
| four-state start | no unknown control output after reset | none in 1,100 `clk_q` cycles | `make fourstate` in CI |
| divider phase | nine dividers in phase after sync and a second sync | 1,000 edges, 0 mismatches | `make divider-phase` in CI |
| scan | every chain shifts | 4 chains of 1,270 to 1,271 flops (partition), 36 at the top | `scripts/scan_shift_sim.sh` at commit 0c2da47 |
| testbenches | pass, coverage 90%, mutants 26 of 30 and 14 of 20 | pass; 100% lines and branches; 29/30 and 19/20 (partition), 29/30 and 18/20 (top) | CI |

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
top's netlist, builds the top's floorplan and grid, holds both to the
floorplan and scan targets, and runs the four-state and divider phase
simulations. Other targets:

| target | what it does |
|---|---|
| `make place-path` | synthesis, floorplan, pins, grid and placement of `dpd_path` |
| `make abstract-path` | the partition's LEF and one Liberty view a corner |
| `make place-top` | the same for `stilbite_dpd` on the partition's views |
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
- Constraints by level and mode, with every exception's reason; early
  sign-off passes at both levels.
- `dpd_path` placed at SS with positive slack; the top placed with all eight
  partitions and 22 memories legal, on the partition's LEF and Liberty views.
- The four-state, divider phase and scan shift simulations.

Open:

- Clock trees, routing, GDS, LEF, Liberty from routed partitions, SPEF and a
  whole sign-off run at either level. Every check that needs them is listed
  in [signoff/pending](signoff/pending). A trial tree on an earlier partition
  built a separate tree for each divider gate, with sink arrivals spread from
  311 to 672 ps (a scratch run whose script is not in the repository), so the
  clock script that balances the three gated branches is the next work.
- The top's scan feed-throughs miss by 374.7 ps at the functional clock in the
  flow's own timing, and the top's place stage has no timing repair.
- Flat top utilization is 44.5% against 52%, with one floorplan tried.
- The insertion and skew report, the flat timing script, the IR-drop shares
  and the hold-buffer count at the macro inputs are not written yet.
- Both levels synthesize well above their planned sizes at the smallest
  accepted memory depth (40,408 and 25,474 cells against about 26,000 and
  16,000), under the ceilings.
- RTL freeze has not been declared.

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
  and the flow stitches it.
- The gate-level run of the synthesized partition passed in a scratch check
  only. Gate-level runs of the final netlists wait for routing.
- The timing views of the partition come from the placed partition with ideal
  clocks, so the top's paths into and out of the strips are estimates.
- The memories have a typical Liberty view only, so every figure that times
  them is an estimate.
