Release 1.2: base-layer revision
================================

Release 1.2 lays both levels out again from synthesis, with ECO 1 in the
sources, spare cells at both levels and the top's routing items answered at
their causes. All runs below are on the development build (a build folder
outside the checkout, 23 December 2026), each at the commit named.

Sources
-------

Commit feeb044 applies ``rtl.patch`` and ``tb.patch`` of ECO 1 to ``rtl/``
and ``tb/`` as they stood, adds ``run_outcome.sv`` and its ``[[crossing]]``
entry to the top's files and configuration, and takes the ECO stages, the
``*-eco1`` targets, CI's ``function-eco1`` step and the level
``stilbite_dpd_eco1`` (configuration, frozen table, limits copy) off main.
``signoff lock`` passes (2 of 2 locked files). The partition's RTL is
unchanged, and its synthesized netlist equals 1.1's byte for byte.

Spare-cell trial
----------------

Before the whole layout, the spare groups were placed on the partition's
first placement (flow of 116cb90), and ``make spare-trial-path`` ran the
timer's setup check and sign-off's logic checks on that database
(``signoff run signoff/dpd_path.toml -D stage=place --only
structure,equiv,rtl``):

.. code-block:: text

   flow: every endpoint is constrained and every register clocked (5088 endpoints of free inputs and scan chains)
   PASS  structure    6 of 6 items passed, 16 s
   PASS  equiv        5 of 5 items passed, 23 s
   PASS  rtl          5 of 5 items passed, 53 s

The structure check reported no latch, loop, constant output, unread input,
undriven net or fighting driver for the 480 spare cells, so no ``[[allow]]``
entry was added. ``equiv`` proved the 5,081 functional registers and left
the 60 spare flops out as unobserved. The timer's setup check runs again on
the input of every later stage, and it stayed clean at both levels.

The partition's 30 groups hold 58.6 um2 (58.6% starting utilization by the
floorplan check, 58.0% before), the top's 30 another 58.6 um2 (51.7% by the
flat measure, 51.3% before). The floorplan check measures the farthest cell
from a group centre at 22.7 um in the partition and 94.8 um in the top's
south region. Its bad cases (a spare flop spliced into a chain, a group
removed, a flop behind a new clock gate, a group in a channel and in a band
column, a wrong lane clock, a swapped and unfixed cell) fail with every
defect named, at both levels.

Partition
---------

``make layout-path`` at 116cb90: clock tree 117 s, global route 57 s with no
overflow on any layer, detailed route 1,391 s, ECO stage 1,141 s. The
router's check after the ECO stage's route lists no entry, so no clock wire
stands inside its non-default spacing. The ECO stage's log was lost: a second
session of the same stage was started by mistake beside it and stopped
within seconds, and it had reopened the log file; the stage's database is
that of the first session, and every later stage's stamp was checked
against its inputs. The partition's whole sign-off run (``make
signoff-path``, 27 checks, ``--record``) gave SIGNOFF PASS:

==================  ==========  ==========
figure              1.1         1.2
==================  ==========  ==========
setup at SS         +51.5 ps    +48.0 ps
hold at FF          +3.3 ps     +7.8 ps
cell area           6,120.6     6,160.5 um2
wire                186,577     185,165 um
power               28.6 mW     28.4 mW
==================  ==========  ==========

Setup lost 3.5 ps, within the 10 ps that the release allows without a
diagnosis, and hold gained 4.5 ps.

Global-route overflow at the top
--------------------------------

``make congestion-top CONGESTION_STAGE=hold`` repeats the grt stage's
global route on its input, reads the capacity and usage of every gcell
edge that CUGR leaves in the database with its wires, and draws the map
(``scripts/congestion``). Counting the wires at each edge against the
capacity gives CUGR's own totals exactly. CUGR writes no congestion report of
its own.

On release 1.1's route (drt stage, 129 of overflow) three causes held most
of it:

* Cells under a channel's M6 supply pair. The pair at the centre of each
  channel leaves a gcell row with no M6 capacity, so a net from a pin there
  could not climb to the M7 crossings over the strips, and CUGR took it
  along the channel and up a band column on M3 (42 of 129).
* Clock tree cells under the M6 and M7 pairs in the south region (32.6): the
  nets between tree cells route on M6 and M7 alone.
* The Gram stores' write and read buses crossing the column of abutted
  stores through the die's south margin and the gap between the tiers on M4
  (52.6).

The flow now leaves out the rows under each channel's pair (28 rows),
moves the tree's cells 0.3 um clear of the pairs after the tree is built,
and keeps M2 to M4 out of the south margin under the stores and M3 and M4
out of the tier gap. The routing-layer adjustment stays at 0.2.

.. image:: images/congestion_grt_1_1.png
   :width: 45%

The map of 1.1's grt stage above (79 of overflow) and the drt stage's
(``images/congestion_drt_1_1.png``, 129) show the channel and band-column
marks and the Gram column. They were drawn by the scripts of ``make
congestion-top`` on release 1.1's ``hold.odb`` and ``hold_grt.odb``. The same map of 1.2 is under "Top layout".

A first 1.2 route (flow of 6546725) kept M2 out of the tier gap too. The gap
holds rows, and detailed routing then stayed at 33 to 41 violations from its
sixth to its seventeenth iteration (7,069, 824, 580, 100, 49, 41, ... 37),
where 1.1's reached 0 in its eighth: ten cells, three of them logic, stood
under the M2 keep-out and could not reach their pins. The run was stopped,
and the gap keeps M3 and M4 out only.

Detailed routing of the final stage (DRT-1231)
----------------------------------------------

The final stage routes a few nets again with every other net's wires held.
In 1.1 the router stopped twice on a pin with no access point on a net that
it had not been given (``net1355`` at the SE pin of
``u_gram/units[0].u_mac/stage1_sum1[13]``, then ``u_gram/u_basis/_00454_``).
The pin access points were the same in the eco_route and final databases
(9,702 points, no pin without one), so neither cleared access points nor the
fill caused it. Each of those nets had a held wire with a point exactly on
the edge of a detailed-routing worker (the first three passes cut the die
into workers of 7 gcells at offsets 0, -2 and -5 gcells) over its own pin,
whose access point stood a few nm across the edge: ``net1355`` at (211.470,
74.475) um with the access point at x = 211.473. Rebuilding such a held net
inside the worker found no access point there. The final stage now takes up
and routes again, with the nets that it was given, every held net with a
wire point on a worker edge over one of its own pins (56 nets on 1.1's
eco_route database). A trial on 1.1's database passed the first pass with no
DRT-1231, where 1.1 stopped at 10 to 20% of it; it was stopped in the
second pass, so the whole route was first seen in the 1.2 run below.

Clock wires inside their non-default spacing
--------------------------------------------

The tree's root and first-level nets carry the tree builder's non-default
rules (double width and spacing on every layer, 0.036 um on M1 to M3). They
route on M6 and M7, so on M1 and M2 the rule only reached the via stacks
down to the pins, which stand closer than that to the rails (53 of 1.1's 57
entries) and to the divider gates' own shapes (4), at 0.018 to 0.027 um,
within the LEF's 0.018 um. The tree stage now holds each rule to the LEF's
width and spacing below M6, the lowest clock layer, so the router's check
judges those stacks as sign-off's routing check does.

Top layout
----------

The second 1.2 route (flow of 81cf487, ``make layout-top`` from 17:09 UTC)
ends its global routes with this overflow:

=================  ======  =======================  ======
global route       1.1     1.2, first (6546725)     1.2
=================  ======  =======================  ======
grt stage          79      34                       25
hold_grt stage     230     18                       25
drt stage          129     20                       30
eco_route stage    41      not reached              5
final stage        36      not reached              7
=================  ======  =======================  ======

``make congestion-top CONGESTION_STAGE=hold`` on its grt input:

.. code-block:: text

   Total wire overflow:   25
   M3   band column                    27 edges   20.7
   M4   channel                         2 edges    0.5
   M4   south region                    6 edges    2.5
   M6   channel                         1 edges    0.6
   M6   south region                    1 edges    0.8

.. image:: images/congestion_grt_1_2.png
   :width: 45%

The Gram column is nearly clear (2.5 on M4, 10.8 on the first route), and
what is left lies on M3 in the band columns, where the jogs from the band
ports to their buffers pile into one gcell column beside strips 2 to 6
(about 9 to 11 wires against 8.7 to 9.3 tracks). Trials on copies of the
first route's input (not in the flow) took the total to 13 with a cover
over the upper Gram store and M3 cuts across the band columns at each
channel; they leave taps and two spare groups under the cover and were not
carried through placement. Spreading the band buffers further along their
column, or a wider band column, which the locked aspect floor does not
allow, would answer the band-column part. Zero overflow is therefore not
reached, and the item stands in ``signoff/pending``.

Detailed routing of the drt stage took 2,537 s and ended with 1 violation
after 64 iterations (7,480, 714, 503, 71, 8, then 2 to 7); the ECO stage
repaired 28 slew misses and moved 840 crossing repeaters clear of the M7
straps, and the eco_route stage's reroute of every net took 3,128 s and ended
with 2 (7,447, 663, 427, 46, 16, 4, then 2 from its thirteenth iteration):

.. code-block:: text

   violation type: Metal Spacing
        srcs: obstruction:  net:u_apb/net7062
        bbox = (2.1110, 326.8800) - (2.1120, 326.8980) on Layer M2
   violation type: Metal Spacing
        srcs: obstruction:  obstruction:  obstruction:  net:u_gram/pairs\[2\].read_re\[0\]
        bbox = (230.0840, 37.0080) - (230.1080, 37.0560) on Layer M4

The first is a wire against the stage's temporary M2 keep-out beside
``u_path2``, which is taken out after routing. The second is the read enable
of the upper Gram store ``pairs[2]`` against the new M3 and M4 keep-out of
the tier gap, which ends exactly on the store's south edge, where that pin
stands: the gap's keep-out must stop short of the stores' edges. The final
stage listed one net over the slew limit (``u_gram/_0760_``) and 45 held
nets with a wire point on a worker edge over their own pin, and routed the
46 in one attempt with no DRT-1231 (1,920 s; 3,882 s and three attempts in
1.1's release run). Its router check lists 15 entries (201, 18, 15, 15, 15
over its five iterations), none of them a clock wire inside its non-default
spacing (57 in 1.1): 14 are held wires beside a strip's west edge against
the stage's own M2 and M4 keep-outs, which it takes out after routing, and
one is the Gram store's ``read_re`` against the tier gap's keep-out, as in
the eco_route check.

The top's whole sign-off run on this route (``signoff run
signoff/stilbite_dpd.toml -j 8 --record``, from 19:18 UTC) failed two checks
and passed the other 28, ``drc`` among them (0 judged violations on 247 of
the die's 1,232 windows); setup +137.1 ps at SS, hold +7.9 ps at FF, power
303.5 mW (304.3 in 1.1), wire 356,280 um:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 342 s
           fail slew/func/TT: 89.254 ps (at most 60), spare_g03_flop1/CLK; 3 of 2220 pins over
           fail slew/shift/TT: 89.254 ps (at most 60), spare_g03_flop1/CLK; 3 of 2220 pins over
   FAIL  routing      4 of 5 items passed, 454 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: obstruction: and obstruction: and obstruction: and u_gram/pairs[2].read_re[0] at 230.096 37.032 um
   PASS  drc          3 of 3 items passed, 1880 s
   SIGNOFF FAIL stilbite_dpd (not signed off): 28 passed; failed: routing, clocks; not applicable: frozen, antenna, faults, record

The routing miss is the tier gap's keep-out at the store's pin, named above;
the 14 entries against the final stage's temporary keep-outs are not
misses, since those keep-outs are taken out. The clock slew misses are at
the typical corner on three clock pins: ``spare_g03_flop1`` (89.3 ps, a
spare flop on ``pclk``), ``u_gram/units[0].u_mac/entry[5]`` (82.2 ps) and
``u_apb/u_request/u_ack_sync/first`` (69.8 ps). 1.1 had none over the limit
(58.0 ps at most). Their cause was not established in this session. The
tree stage's new move of its cells clear of the M6 and M7 pairs, which
legalizes them after the tree is built, and the spare flops' loads on the
``pclk`` and ``clk_f`` port trees are the first suspects; the next run must
read those leaves' wires.

The project's own scripts on the same layout: ``make scan-shift`` passed
(the partition's 4 chains and the top's 36 flush with 0 mismatches, 60
spare flops excluded at each level, the broken chain and the spare flop
spliced into a chain failing), ``make targets`` passed (SLVT 0.1% flat,
2,554 hold buffers ahead of 2,076 memory inputs, at most 4 ahead of one; the
SLVT bad case failing) and ``make spare-map`` wrote the spare-cell map from
both final databases. ``make flat-timing`` (``FLAT_THREADS=4``) met the
clock plan in all four runs (0 misses) and its first bad case failed on
``u_path3`` as it must; its divided bad case was still running, and the
hand-off and the divider phase on the netlists had not run, when this
record was written:

=========  ======  ==========================  ==========================
mode       corner  setup (ps), 1.2 (1.1)       hold (ps), 1.2 (1.1)
=========  ======  ==========================  ==========================
func       SS      +48.0 (+51.5)               +12.1 (+29.2)
func       FF      +351.6 (+376.6)             +4.4 (+4.6)
shift      SS      +5,243.9 (+5,305.4)         +22.4 (+31.8)
shift      FF      +5,435.4 (+5,484.5)         +7.8 (+10.3)
=========  ======  ==========================  ==========================

The flat hold at FF in ``func`` is 0.2 ps below 1.1's. Its worst path was
not read in this session; sign-off judges hold on the partition's views, at
+7.9 ps in the flow's final report.

The final report, one corner a session, gives setup +137.1 ps at SS and hold
+7.9 ps at FF (1.1: +158.7 and +6.7). Hold is better than 1.1's. Setup lost
21.6 ps, more than 10 ps, so the worst path was read: it is the
path-delay group, ``u_path7``'s ``scan_out[2]`` to the top's ``scan_out[30]``,
bounded by the 813.8 ps ``set_max_delay`` of the static scan ports in
``func``, with 451.9 ps from the partition view's clock to ``scan_out[2]``
and five repeaters down the stack. The functional clocks keep more:
``clk_f`` +221.8 ps, ``clk_h`` +220.7, ``clk_q`` +437.1 at SS. The partition's
chain end moved with its new placement (the spare groups moved its cells),
which lengthened that arc; no functional register path lost the margin.

Testbenches
-----------

The top bench now runs in five runs (12 before), which end in 24 s together
under a load of about 12 on 15 cores (sign-off's bench check of 0cd456b,
run wall times 0.5, 11.0, 1.8, 9.9 and 0.8 s), where the 1.1 bench took 42 s.
Most of the time had gone into a message built for every output slot
whether a check failed or not; it is now built on a failure only. The
no-event checks wait 300 ns (1.5 us before), and the runs share their
bring-up. A new step of the commit test writes new shadow words to every
path, holds them with no commit and expects no output change; it catches the
coefficient bank's commit-timing mutant, which survived 1.1's bench.

===============================  ==========  ==========
bench figure                     1.1         1.2
===============================  ==========  ==========
top runs, together               42 s        24 s
top mutants, all                 30 of 30    30 of 30
top mutants, control             17 of 20    18 of 20
partition mutants                29 / 19     29 / 19
lines and branches               100%        100%
===============================  ==========  ==========

The end of a Gram run is probed in a run of its own, ``make gram-end`` (in
CI), which steps ``rst_n`` over E-1 to E+2 of the run's end at three ``pclk``
phases and checks exactly one event each time (aborted at E-1 and E, done at
E+1 and E+2); 12 Gram runs take about 50 to 120 s, more than the main
bench's budget allows, so the main bench keeps E+1 alone. Its bad case, the
Gram outcome unit fed busy one ``clk_q`` cycle late, fails at E+1 with the
aborted event where done is due. A second broken copy, with busy masked by
the engine's own done, passes the main bench and fails the probe at E, so
the main bench alone would miss that kind of fault.

The remaining survivors are those of 1.1: the divider's ``clock_on`` stuck
at 1 (differs only before the first sync, while ``rst_n`` is held), the
Gram store read enable (adds reads of idle stores whose data nothing uses)
and, in the partition, bit 14 of the band-B MAC lane's kept sum (always 0
there at ``MEMORY_DEPTH`` 1).

Repairs after the development layout
------------------------------------

Three faults of the top's RTL and one weakness of a sign-off script were
found after the development layout. All of them change the top alone, so
the top is laid out again from synthesis and the partition stands as signed
off.

**Capture pairing.** A feedback port wired straight to an output port of the
reference path paired one slot late: at ``FB_OFFSET`` 0 feedback sample n
held reference sample n-1 in every band, and a loop of D band-B slots paired
only at D+1 in bands B and C and 2D+1 in band A, against the plan's rule that
the offsets are D and 2D. The reference streams started one ``clk_q`` cycle
late to allow for the reference-select register, but the feedback streams
made no allowance for the feedback input registers that a wired loop passes
through. Each feedback stream now starts one slot of its band after its
offset (``capture_control.sv``). The bench's loop model had counted a wired
loop as a delay of one slot, which is why it passed; it now counts it as 0.

**Gram entry sequence.** The MAC's ``clk_h`` counters ran freely and relied on
exactly two ``clk_h`` edges a ``clk_q`` cycle. A sync at a new phase that
stretches a ``clk_q`` cycle to three ``clk_h`` edges left the sequence one
entry ahead for the rest of the band, so entries 0 to 3 of the stores
accumulated after the move were formed from the wrong basis while the run
ended normally. The sequence now restarts in the ``clk_h`` cycle after each
load, marked by a ``clk_q`` toggle, and holds after its last entry
(``gram_mac.sv``).

**Band-A saturation flags.** The same assumption stood in the top's flag
capture, which held a band-A flag for two ``clk_h`` edges before the
``clk_q`` register took it. A simulation probe of the interface's latency
figures found that the flag of a clamped band-A slot at t0-2 (a stretch of
3 ``clk_f``) or t0-1 (a stretch of 2) never reached ``SAT``, 8 of 400
directed cases, though those slots are exact. The flags are now gathered
from one ``clk_q`` edge to the next, restarting on the edges where the
divider's count reads 3 (``top_flag_capture.sv``). On the repaired RTL no
flag is lost in 400 cases, and ``SAT`` sets within 9 ``clk_f`` cycles of a
slot across a phase move and 6 without one. The slip capture keeps its four
``clk_f`` edges: a slip pulse comes a fixed number of edges after the sync,
and the first ``clk_q`` edge of the new phase falls inside them. No other
register of the top counts ``clk_h`` edges in a ``clk_q`` cycle to form data
or a result. The band-A capture takes two ``clk_h`` samples a ``clk_q``
cycle and so loses one band-A slot across such a move, as the plan states.

The tests were written from the plan and the interface, and each fails on
the RTL before its repair:

==================  =============================================  ==========================================
bench run           before the repair                              after
==================  =============================================  ==========================================
``loop_pairing``    64 of 64 feedback samples off by one, every    equal in every band at offset 0 and at
                    band, both loops, depths 1 and 2               3 band-B slots (6/3/3), depths 1 and 2
``gram_phase``      after the moves, store entries 0 to 3 wrong    all 120 entries (264 at depth 2) equal
                    in all six stores (``gram_mac`` alone old);    the model in both runs, ``GRAM_CYCLES``
                    the run at the current phase exact             81,950 (90,142)
``sync_slip``       ``SAT`` still 0 400 ``clk_f`` after a clamped  path 6's band-A bit alone, in all four
                    band-A slot at t0-1 (+2) and t0-2 (+3)         cases t0-1 to t0-3, steps +1 to +3
==================  =============================================  ==========================================

With them the bench has seven runs of 45 to 48 s together under load,
coverage 100% and mutants 30 of 30 and 18 of 20 (sign-off's ``bench``,
``coverage`` and ``mutants`` at 6cd225f); sign-off notes that runs over 40 s
make its gate-level and mutant checks slow. The ``sync_slip`` check reads
``SAT`` over APB from 40 ``clk_f`` after the slot, so it shows that the bit
sets, not that it sets within the interface's 9 ``clk_f``; that figure rests
on the probe. At ``MEMORY_DEPTH`` 2 the whole bench passes, but
three runs take 20 to 27 s, over the configured 20 s, since the build is at
depth 1.

**Flat timing.** ``scripts/flat_timing.tcl`` printed setup and hold WNS but
exited on the clock plan alone, so a route with negative flat slack could
pass ``make flat-timing``. A run now fails when setup or hold WNS is
negative, or no path is timed, in its mode and corner, and a third bad case
gives the boundary net into ``u_path3/in_a_tdata[0]`` 4 ns, which must fail
on setup slack. On the synthesized netlists (a trial of the script only) the
bad case put its delay on ``cfr_a_tdata[96]`` to ``u_path3/u_input_a/_644_/A``
and the slack misses were listed.

Layout fixes
~~~~~~~~~~~~

The development layout's two sign-off misses were traced to their causes:

* **Clock pin slew.** The spare flops took their clocks from the first global
  placement, before the top's logic settled. On a trial placement of the new
  RTL, ``spare_g03_flop1`` stood 58.8 um from the nearest ``pclk`` register
  and ``spare_g10_flop1`` 75.2 um from the nearest ``clk_f`` register, and
  the tree builder stretched a leaf out to each (the development layout's
  89.3 ps at ``spare_g03_flop1``, with the leaf's other pins). The flops now
  take their clocks once the logic is placed: the first the clock of the
  nearest register, the second the next clock used among the 40 nearest if
  one of its registers stands within 15 um. The farthest spare flop from a
  register of its clock is then 14.6 um. The new tree stage also showed one
  register, ``u_acknowledge/ack_data[28]``, on a branch net 42 um from its
  BUFx12 beside eight BUFx8 inputs (62.7 ps at TT on the stage's estimate;
  60.6 with a BUFx16f). Such a register now goes below the nearest leaf of
  its branch, which left the worst estimate at 31.4 ps.
* **Tier gap keep-out.** The M4 keep-out in the gap between the Gram tiers
  stops 0.05 um short of both tiers, beyond M4's corner spacing of 0.048 um,
  so that a wire on the upper store's ``read_re[0]`` pin keeps its spacing.
* **Data slew at a Gram store.** On the first route of this RTL (flow of
  f2c13ad) sign-off's ``electrical`` check failed on one pin,
  ``u_gram/pairs[1].u_imag/place3931/A``, with 0.424 ns of slew at SS
  against 0.32 (0.412 at TT). Its net, from a BUFx16f at (226.5, 20.4) um to
  seven write-data pins of the store and that buffer 20 um east, found no M6
  track across the column of stores at its loads' height and went 56 um up
  the column on M5 and back down on M3 (58.6 um of M3, 54.8 of M5; one
  segment of 1.3 kohm), and the final stage's reroute of it alone kept that
  way. The final stage now gives such a net, whose loads stand within 10 um
  of each other far from its driver, a BUFx4 beside its loads, legalized with
  every other cell held, and routes both nets again; the wire then drives one
  buffer input instead of seven memory pins. The store's pins had 137 ps of
  hold at FF, of which the detour gave 122 ps of wire delay. With the buffer
  added, CUGR left the buffer's input net without a guide (GRT-0076) until
  the stored pin access points were forgotten, as the eco_route stage does.

Release run
-----------

The release run is ``make signoff`` on a clean clone of main with an empty
build folder outside the checkout, 24 December 2026. The clone was made at
3607d2f at 03:40 UTC and laid out the partition then (``make layout-path``);
it was moved forward to each later commit between steps while the top's RTL
and flow were repaired. Every stage reruns when the content of its inputs
changes, so each result is that of the commit that made it, and the
partition's inputs did not change after 3607d2f. The top was laid out three
times: at 2a71de8 up to the tree stage (the branch-net register found, run
stopped), at f2c13ad to GDS (``electrical`` failed on the Gram store net),
and at d842ed4, whose final stage alone reran. ``make signoff`` then ran at
d842ed4 from 07:59 UTC with both layouts up to date.

Partition (flow of 3607d2f): clock tree, routing and ECO as at 116cb90;
final report setup +210.9 ps at FF and hold +7.8 ps. Its whole sign-off run
(``--record``) gave ``SIGNOFF PASS dpd_path: 27 passed`` (setup +48.0 ps at
SS, hold +7.8 ps, power 28.4 mW, IR drop 0.39% on VSS and 0.34% on VDD), and
``--release`` on the same results ``SIGNOFF PASS dpd_path: 28 passed``.

Top (flow of d842ed4):

==============  ==============  ==========================  =======================
stage           time            overflow (1.2 dev, 1.1)     detailed routing
==============  ==============  ==========================  =======================
grt             64 s            17 (25, 79)
hold_grt        31 s            17 (25, 230)
drt             2,242 s         8 (30, 129)                 0 after 7 iterations
                                                            (7,489, 670, 409, 34, 4,
                                                            4, 0); 64 and 1 in dev
eco             52 s                                        19 slew misses before,
                                                            15 after, hold +10.0 ps
eco_route       2,389 s         5 (5, 41)                   0 after 7 iterations
final           1,844 s         6 (7, 36)                   one attempt, 42 nets, no
                                                            DRT-1231; 22 entries
==============  ==============  ==========================  =======================

The final stage's 22 router check entries (7 end-of-line keep-out, 9
spacing, 6 shorts) all lie at x = 2.04 to 2.16 um against its own M2 and M4
keep-outs along the strips' west edges, which it takes out after routing;
none is a clock wire inside its non-default spacing. Final report: setup
+133.0 ps at SS (the static ``scan_out`` path of ``u_path7`` under
``set_max_delay``, as in the development layout; ``clk_f`` +226.9 ps,
``clk_h`` +234.9, ``clk_q`` +516.6), hold +7.0 ps at FF and +24.0 at SS.

The top's whole sign-off run (``--record``, -j 8, 1,769 s) gave ``SIGNOFF
PASS stilbite_dpd: 30 passed; not applicable: frozen, antenna, faults,
record``, ``clocks`` and ``routing`` among them; ``drc`` took 1,757 s.
Figures: setup +133.0 ps, hold +7.0 ps, power 303.5 mW, IR drop 1.73% on VSS
and 1.30% on VDD at the Gram stores, 25,289 synthesized cells, wire 359,290
um. ``runs/signoff.csv`` holds these figures. ``--release`` on the same results
(08:46 to 09:15 UTC) gave ``SIGNOFF PASS stilbite_dpd: 31 passed; not
applicable: frozen, antenna, faults``, ``lock`` and ``record`` among them.
``make signoff`` ended after 3,667 s with ``make signoff: FAILED:
handoff.fail``; every other step passed.

The project's own scripts in the same run:

=========================  =================================================================
step                       result
=========================  =================================================================
scan-shift                 4 and 36 chains, 0 mismatches, 60 spare flops excluded at each
                           level; the broken chain and the spare on a chain fail
flat-timing                ``func`` SS +48.0 / +23.5 ps, FF +353.0 / +6.9; ``shift`` SS
                           +5,284.1 / +30.6, FF +5,476.3 / +8.5 (setup / hold); 0 misses;
                           the three bad cases fail (the slack case at -3,503.0 ps)
targets                    SLVT 0.1% flat, 2,471 hold buffers ahead of 2,076 memory inputs,
                           at most 4 ahead of one; the SLVT bad case fails at 40.1%
divider-phase-netlist      1,000 edges, 0 mismatches; path 3's late sync fails alone
fourstate, divider-phase,  pass (Gram end 236 s, short reset 203 s, latency probe 64 s)
gram-end, short-reset,
ref-select-proof,
latency-probe
handoff                    FAILED: 16 of 17 read-back checks pass; liberty_timing of the
                           top's slow view is 5.1 ps off flat timing at one of 10 ports
                           (limit 5; fast 2.4, typical 3.3); cause not analysed
=========================  =================================================================

The first top route of this run (flow of f2c13ad) had the same stage
figures up to eco_route and failed ``electrical`` (24 other checks had
passed and none other had failed when it was stopped before ``drc`` and the
mutant checks ended), on the data slew described above. Its flat
timing in ``func`` at SS read +48.0 / +23.5 ps.

Hand-off repair
---------------

The release run's hand-off step failed at d842ed4 on ``liberty_timing`` of
the top's slow view (``apb_prdata[0]``: Liberty 577.4 ps, routed top 582.5
ps at 5.76 fF). Reading it found two faults, both in the hand-off scripts:

- ``write_timing_model`` builds a clocked output arc from the arrival at the
  port with no load, plus the port driver's own table along the load axis
  less its delay at the net's load (OpenSTA's ``MakeTimingModel``), so the
  wire inside the block is left out of the load. ``apb_prdata[0]`` is driven
  by ``output5840`` (``BUFx2``) over 7.8 fF of wire; timed in a fresh session
  at 5.76 fF it arrives at 598.6 ps, 21.2 ps after the view's figure, and
  ``apb_prdata[10]`` 30.1 ps.
- ``scripts/handoff_timing.tcl`` set each output's load in turn after the
  first timing. OpenSTA does not time a driver again for a later
  ``set_load`` on the port it drives (OpenSTA issue "Output-port external
  load changes don't invalidate the driver delay (stale timing)"): in one
  session ``apb_prdata[0]`` read 582.5 ps with no load, with 5.76 fF and
  again after 20 fF, against 598.6 ps in a session that set 5.76 fF first.
  Every output after the first was so timed with no load, which is why a
  21.2 ps error read 5.1 ps.

Commit 816e3b3 sets every output's load in the read-back before the SPEF is
read, and adds a second session a corner to the top's views
(``HANDOFF_STEP=outputs``): for each load of the axis every clocked output
carries it, the SPEF is read again (which times the drivers anew: 598.6,
637.8, 598.6 and 582.5 ps at 5.76, 20, 5.76 and 0 fF in one session), and
each table takes the worst arrival from its clock's rising edge and the
port's slew. A table whose delay or slew does not grow with the load stops
the step. With the slews read before the paths, eight outputs kept their
first load's figures at every load (``fb_a_tready`` 640.6 ps at 1.44 and
2.88 fF), in the view's session and in one of their own; that order stops
at the growth check, which was seen to fail so, and the step reads the
paths first.

With the read-back repaired and the views as ``write_timing_model`` wrote
them, ``liberty_timing`` fails at 21.2 ps (slow), 10.1 ps (fast) and 14.1 ps
(typical). The partition's views carry the same error, but the top's layout
and sign-off read them, so they are left as they are: a probe on the routed
partition (slow corner, the same measurement, not in the flow) found its
clock-to-output tables up to 3.9 ps early at 1.44 to 5.76 fF and 16.4 ps at
92.16 fF; ``make flat-timing`` reads the partitions flat and does not rest
on them.

The clone was moved forward to 816e3b3, which changes no RTL, constraint or
layout stage input, and ``make signoff`` ran again from 11:00 UTC. Both
layouts were up to date; every step passed in 4,899 s:

=========================  =================================================================
step                       result
=========================  =================================================================
signoff-path               ``SIGNOFF PASS dpd_path: 27 passed`` (setup +48.0 ps, hold +7.8),
                           769 s
signoff-top                ``SIGNOFF PASS stilbite_dpd: 30 passed`` (setup +133.0 ps, hold
                           +7.0, power 303.5 mW), 2,515 s
scan-shift, flat-timing,   the figures of d842ed4's run, unchanged (``func`` SS +48.0 /
targets,                   +23.5 ps, FF +353.0 / +6.9; SLVT 0.1%, 2,471 hold buffers; 0
divider-phase-netlist      mismatches); their bad cases fail
fourstate, divider-phase,  pass
gram-end, short-reset,
ref-select-proof,
latency-probe
handoff                    17 of 17 read-back checks pass, 1,217 s; ``liberty_timing`` 0.0
                           ps at slow, fast and typical (flat 4.2, 2.2 and 3.0 ps); the
                           outputs step moved the tables by up to +47.1, +26.9 and +33.4 ps
                           (``apb_prdata[10]`` at 92.16 fF)
=========================  =================================================================

``runs/signoff.csv`` came out unchanged from its ``--record``. ``--release``
on the same results gave ``SIGNOFF PASS stilbite_dpd: 31 passed`` (12:02 to
13:10 UTC) and ``SIGNOFF PASS dpd_path: 28 passed`` (13:10 to 14:25 UTC,
beside the hand-off bad cases). ``make handoff-check-bad`` on the new views:
each of its 8 bad views fails
its check (``liberty_timing`` on a setup arc 30 ps longer: 30.0 ps), 8 passed.
