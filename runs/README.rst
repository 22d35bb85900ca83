Runs
====

Each row is a run that decided something. Slacks are at the slow corner. The
records beside this file give the reports and the diagnosis.

=======================  ========  ===============  =========  ===========  =====  ========  =====  =================
run                      commit    stage reached    WNS (ps)   TNS (ps)     hold   overflow  DRC    cell area (um2)
=======================  ========  ===============  =========  ===========  =====  ========  =====  =================
first synthesis          dbc52c8   synthesis        n/a        n/a          n/a    n/a       n/a    5,770 (partition)
partition placement 1    dbc52c8   placement        -271.6     -83,947      n/a    n/a       n/a    7,085.6
partition placement 2    6b186a3   placement        +51.1      0            n/a    n/a       n/a    5,614.4
partition placement 3    2164166   placement        +78.5      0            n/a    n/a       n/a    5,597.6 (134 rows)
top placement            2164166   placement        -374.7     -4,289       n/a    n/a       n/a    3,405.7 (own)
partition layout 1       4686ac0   clock tree       +14.3      0            +9.8   n/a       n/a    6,101.1
partition layout 2       70e783f   GDS, sign-off    +42.6      0            -4.8   0         0      6,122.2
top layout 1             31be40c   hold repair      -14.4      -14          +9.0   n/a       n/a    3,501.1 (own, cts)
top layout 2             31be40c   global route     n/a        n/a          n/a    93,038    n/a    n/a
top layout 3             55c1f0a   detailed route   -290.7     -382         n/a    3,355     stops  3,787.7 (own, grt)
top layout 4             24c0795   GDS              -744.2     -4,102       n/a    ~3,500    8      3,934.8 (own)
partition ECO            432440a   GDS, sign-off    +36.6      0            +4.9   0         0      6,125.9
top layout 5             432440a   global route     -891.7     -11,020      +6.7   2,351     n/a    3,966.9 (own)
partition layout 3       9327f69   GDS, sign-off    +48.0      0            +2.7   0         0      6,116.3
partition ECO 2          b857032   GDS, sign-off    +51.5      0            +3.3   0         0      6,120.6
top trial, direct select 6854593   tree             n/a        n/a          n/a    2,142     n/a    n/a
top trial, stage chain   d094049   tree             n/a        n/a          n/a    82        n/a    n/a
top layout 6             b857032   global route     -1,751.3   -5,116       -6.2   6,761     n/a    3,452.6 (own)
top layout 7             2ef76e5   global route     -1,758.0   n/a          -7.8   18        n/a    n/a
top layout 7, routed     2ef76e5   GDS, sign-off    +115.8     0            -46.5  18        8      3,421.2 (own)
top layout 8, drt        4bcd15b   detailed route   n/a        n/a          n/a    n/a       26     n/a
top layout 8, ECO        6264fd9   GDS, sign-off    +131.0     0            -3.3   132       0      3,449.1 (own)
top layout 9, drt        d813764   detailed route   +5.5       0            +0.4   145       1      3,539.7 (own, grt)
top layout 9, ECO        d813764   GDS, partial     -93.9      -94          -3.6   n/a       0      3,656.3 (own)
top layout 9, ECO 2      8d41c2a   GDS, sign-off    +166.2     0            -2.6   192       1      4,065.3 (own)
top layout 10, ECO       0a9ea50   GDS, sign-off    +166.9     0            +7.2   56        1      4,065.6 (own)
top layout 10, final     975c0b3   GDS, partial     +166.1     0            +7.2   n/a       0      4,065.6 (own)
top layout 10, whole     d13817c   GDS, sign-off    +166.1     0            +7.2   n/a       0      4,066.0 (own)
top layout 11, clone     d13817c   GDS, sign-off    +164.0     0            n/a    n/a       1      4,066.1 (own)
partition, release       1c3d039   GDS, sign-off    +51.5      0            +3.3   0         0      6,120.6
top layout 12, release   1c3d039   GDS, sign-off    +158.8     0            +6.7   41        0      4,062.6 (own)
top ECO 1                00de65e   GDS, sign-off    +158.7     0            +6.7   38        0      4,082.1 (own)
partition, 1.1 release   07e56e0   GDS, sign-off    +51.5      0            +3.3   0         0      6,120.6
top, 1.1 release         07e56e0   GDS, sign-off    +158.8     0            +6.7   41        0      4,062.6 (own)
top ECO 1, 1.1 release   07e56e0   GDS, sign-off    +158.7     0            +6.7   38        0      4,082.1 (own)
partition, 1.2 dev       116cb90   GDS, sign-off    +48.0      0            +7.8   0         0      6,160.5
top 1.2, first route     6546725   detailed route   +13.3      0            n/a    20        37     n/a
top 1.2, second route    81cf487   GDS, sign-off    +137.1     0            +7.9   30        1      4,089.2 (own)
partition, 1.2 release   3607d2f   GDS, sign-off    +48.0      0            +7.8   0         0      6,160.5
top 1.2, release 1       f2c13ad   GDS, sign-off    +133.0     0            +7.0   8         0      4,134.8 (own)
top 1.2, release         d842ed4   GDS, sign-off    +133.0     0            +7.0   8         0      4,134.9 (own)
=======================  ========  ===============  =========  ===========  =====  ========  =====  =================

The 1.2 rows are in ``release_1_2.rst``. The rows "1.2 release" are the release run of
1.2 (``make signoff`` on a clean clone moved forward to d842ed4, 24
December); "release 1" is its first top route, which failed sign-off's
``electrical`` check on one data net. ``make signoff`` ran again on the
same layouts at 816e3b3, after the hand-off scripts were repaired, and
passed every step (``release_1_2.rst``, "Hand-off repair"). Their overflow is CUGR's at the
drt stage. The first route's setup is the grt stage's report and its DRC
column the router's violations when that run was stopped in its seventeenth
iteration. The second route's setup and hold are the final report's, one
corner a session, and its DRC column sign-off's routing check (one M4
spacing miss at a keep-out); its sign-off run failed ``clocks`` and
``routing`` and had not ended ``drc``.

Hold, global-route overflow and DRC are not reported before the clock tree
and routing. The second partition layout row is the whole sign-off run (setup
at SS, hold in ``shift`` at FF, the router's and the deck's DRC); its first
tree stage, which failed, is in the record. The row "top layout 10, final" is
a partial sign-off run (slack, electrical, routing, clocks): its DRC column
is sign-off's routing check alone, and the deck's DRC was not run on it.
The row "top layout 10, whole" is the whole sign-off run of the same layout
(the flow of 975c0b3, run at d13817c): SIGNOFF PASS. The row "top layout 11,
clone" is ``make signoff`` from a clean checkout of d13817c, whose power grid
stage gave another grid and so another route (``top_closure.rst``, "make
signoff from a clean checkout of d13817c"): its setup is the flow's final
report, its DRC column sign-off's routing check (one M4 spacing violation),
and its hold was not reported, since the run was stopped before it wrote its
report.

RTL freeze
----------

The RTL is frozen at commit 79afd15, whose last RTL change (the APB slave's
answer to a pending access across a short ``rst_n`` pulse) came from a failing
probe, recorded in ``apb_short_reset.rst``. The outlines at freeze are 268.38 x
36.18 um for ``dpd_path`` and 293.868 x 470.340 um for ``stilbite_dpd``. From
here an RTL change needs a reason from a report, a review or a failing test,
written in its commit and in the record of the run that shows it.

One RTL change followed the freeze, at commit d094049: the reference select
of the top became a chain of one stage per path (``rtl/ref_select.sv`` and
``rtl/ref_select_stage.sv``), because the global route of the new floorplan
showed the taps of every path jogging along the channels to the direct
select (``top_closure.rst``). ``make ref-select-proof`` shows the chain equal
to the direct select. The locked limits put the top's outline at 114,000 to
120,000 um2 and 1.58 to 1.62, which the new floorplan met at 270.972 x
434.160 um, and the fourth route's, with band columns beside the strips, at
272.700 x 432.000 um.

Records:

- ``first_synthesis.rst``: cell counts at both levels and the choice of
  ``MEMORY_DEPTH``.
- ``path_placement.rst``: the first two partition placements and the RTL
  pipelining between them.
- ``top_placement.rst``: the strip shape for the 1.6 outline and the top placed
  on the partition's views.
- ``path_layout.rst``: the partition's clock tree, routing and whole sign-off
  run.
- ``apb_short_reset.rst``: a write across a short ``rst_n`` pulse that ended
  in an error and took effect, and the fix.
- ``path_layout.rst`` also holds the shift-hold ECO and the partition's
  passing sign-off run.
- ``top_closure.rst``: the top at the locked outline, class by class
  (constraints, floorplan and pins, the reference select chain, the clock
  spine, hold at the memories, repeatability, routing and sign-off), and the
  third route: the supply drop at the strips, the crossings of the stack, the
  global route stage's repair, the scan budget, the band-port buffers, the
  ECO stage and its sign-off run; the fourth route with the band columns;
  the fifth, whose reroute knows the clock nets and whose crossings stand
  clear of the M7 straps, and its sign-off run.
- ``ci_time.rst``: CI's steps side by side, 30 to 12.6 minutes.
- ``insertion_skew.rst``: the insertion delay and crossing skew report of
  the top's current route at SS and FF, as ``make flat-timing`` wrote it.
- ``divider_phase_netlist.rst``: the divider phase bench on the final
  netlists, and why the earlier top netlist could not be read.
- ``top_layout.rst``: the top's clock tree, its hold repair at the fast corner
  alone, the FastRoute global route that does not converge, the CUGR route
  whose detailed routing stops at the Gram stores' pins, the whole sign-off
  run of the first route, and the second route with its sign-off run.

Rebuild from a clean clone
--------------------------

``make layout-path`` on a clean clone of commit c09ee67, with an empty HOME
and an empty build folder (21 December, 15:37 to 17:00 UTC, beside the top's
fifth route on the same machine), wrote the partition's ``final.def``,
``final.v``, LEF and slow, fast and typical Liberty views byte for byte equal
to those of the signed-off partition, and a ``final.gds`` whose records are
equal but for the dates in its library and structure headers (compared
record by record with the dates left out); ``final.spef`` differs in its
``*DATE`` line alone. The stages took 4,484 s in all, the longest drt (1,914 s) and
eco (1,581 s).

The same clone, brought to commit 2d533c4 (whose top flow is that of
0a9ea50), then ran ``make layout-top`` from the top's synthesis to its GDS
(21 December, 20:21 to 22:30 UTC, 5,788 s of stages, beside other runs):
its ``drt``, ``eco``, ``eco_route`` and ``final`` databases, ``final.def``
and ``final.v`` are byte for byte those of the fifth route that the whole
sign-off run at 9e0ab87 judged. Its ``place.odb`` differs in the mirroring
of some cells, which the tree stage's output does not carry: ``cts.odb``
onwards are equal.

``make signoff`` on a clean clone of commit d13817c (21 December 23:09 to
22 December 02:23 UTC) rebuilt the partition byte for byte again (2,916 s of
stages), but not the top: its ``pdn`` stage, on the same input, placed one M6
core strap 0.192 um lower than the fifth route's, and the stage gives the one
grid or the other from run to run on the same database (``top_closure.rst``,
"make signoff from a clean checkout of d13817c"). The top's layout is
therefore not repeatable from a clean checkout; its stages after ``pdn``
were shown to repeat only from equal inputs.

``make signoff`` at commit bde4ca1 on a copy of that build (22 December from
02:23 UTC) found the partition and the top up to ``eco_route`` up to date,
passed the partition's sign-off again, and reran the top's final stage with
its new retry; that stage put the violating net back in the same place in
two further attempts and was in its fifth when this was written
(``top_closure.rst``, "The changed final stage on that route").

``make signoff`` on a clean clone of commit 6aafd53, moved to 1c3d039 before
any step that reads what changed (22 December from 13:14 UTC), is the
release run: the rows "partition, release" and "top layout 12, release",
both whole sign-off runs with SIGNOFF PASS. The top's grid stage no longer
uses pdngen's channel repair, and gave the same database in five runs on
the release run's input (``top_closure.rst``, "Power grid stage made
repeatable" and "Release run"). The partition's results cannot be compared
byte for byte with the earlier builds, whose databases are no longer
kept; its sign-off figures equal theirs.

The row "top ECO 1" is ECO 1's stages (commit 00de65e) and whole sign-off
run on the release run's build of 1.0, on 23 December 2026: SIGNOFF PASS at
``stilbite_dpd_eco1``; its overflow is CUGR's total over every net before
the changed nets were routed (``eco1.rst``).

The three rows "1.1 release" are the release run of 1.1, ``make signoff`` on
a clean clone of 07e56e0 with an empty build folder (23 December from 04:41
UTC): the partition, the 1.0 top and the ECO'd top, each a whole sign-off
run with SIGNOFF PASS and ``--release`` passing after it. Every database,
DEF and netlist of the three equals the earlier run's byte for byte, so
their figures are the same (``eco1.rst``, "Release run of 1.1").
