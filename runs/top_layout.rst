Top clock tree and global route
===============================

The top was taken from placement into the clock tree by ``make layout-top``
on the routed partition's views (``views_final``). Five tree runs decided the
structure now in ``flow/stilbite_dpd/cts.tcl``; the global route that follows
does not converge.

Clock tree
----------

=====  ==============================================  =====================================
run    change                                          outcome
=====  ==============================================  =====================================
1      tree builder's trunk to the strips              strip pins 125 ps behind their last
                                                       buffer, placed up to 140 um away
2      one spine buffer a channel                      250 ps more to the far strip than to
                                                       the near one
3      binary trunk in the channels, root at the port  strips within 21 ps of each other
4      copies of the ``clk_q`` gate merged back        the far copy's 59 registers at 1,268 ps
5      copies kept and named ``u_icg_copyN``           every group within 35 ps (mean of the
                                                       two corners), except two gates
=====  ==============================================  =====================================

The place stage had buffered the clock port's net like any long net (five
SLVT repeaters ahead of the trunk), so the clock nets and gates are now kept
from repair until the tree stage, and the port drives a single root buffer. The tree builder copies the
``clk_q`` gate beside the APB acknowledge registers at the north edge; the
generated clocks match ``u_icg*`` so that the copy carries ``clk_q``. Run 5,
from the top's ``clk_f`` port, on placement parasitics:

.. code-block:: text

   corner  clock  registers  least_ps  mean_ps  most_ps  spread_ps
   slow    clk_q  1343       519.7     577.3    679.5    159.8
   slow    clk_h   578       509.3     534.9    586.1     76.7
   slow    clk_f    62       437.2     646.0    693.0    255.8
   fast    clk_q  1343       479.5     499.9    577.9     98.4
   fast    clk_h   578       451.5     472.7    509.1     57.6
   fast    clk_f    62       283.4     405.9    437.9    154.5

The ``clk_h`` and ``clk_q`` gates stay 39 ps and 72 ps after the latest strip
(mean of the corners), since delaying everything to them would push the
insertion further over the limit. The strips' registers sit about 600 ps from
the port at SS, so ``clk_f`` insertion misses the specification's 590 ps.

Hold
----

With both corners loaded, hold repair at the top stopped at its buffer limit
(RSZ-0060) after 7,132 buffers with 3,641 endpoints still failing, down to
-316 ps at the capture memories' data inputs. The report showed the capture
clock's trunk at slow-corner delays inside a fast-corner path: with several
corners in one session, the divided clocks take the slow corner's latency up
to their gates. Hold is now repaired in a ``hold`` stage with the fast corner
alone: -125.9 ps before, 3,929 buffers, +9.0 ps after.

Global route
------------

The global route of the top on M2 to M7 did not finish within 40 minutes.
Scratch runs of five rounds with ``-allow_congestion`` on the ``hold``
database showed why it will not converge:

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M3      1659756    422157    25.4%   87358
   M5      1365379    123751     9.1%    5552
   M7       999658     15635     1.6%     126

Every one of the first 10,000 overflow cells is a vertical one with no
capacity, spread evenly over the strips' height and across the die, mostly
with one net each (the band reference, coefficient and status buses between
the south region and the strips). M7 is the only vertical layer that may
cross a strip and it is almost unused. A layer adjustment of 0.10 instead of
0.25 left M3's overflow at 85,838, and removing the M7 straps at 86,663, so
neither capacity nor the grid is the cause. The next step is to find why the
router assigns these crossings to M3 rather than M7 (the partition's
abstract, the pins' access from the channels, or the router's layer
assignment), and whether the strips' control and reference pins should move
to the strips' east ends so that these buses run in the east gutter.

CUGR
----

``global_route -use_cugr`` on the same database left 3,355 of wire overflow
after its third stage, in 14 s, so the grt stage now uses it and goes on with
the overflow. After repair at global route, setup misses at three endpoints
only, all from the south edge into the far strips:

.. code-block:: text

   slack    stages arrival  required clock  start -> end
   -290.7   3      1601.9   1311.2   clk_f  scan_in[2] -> u_path0/scan_in[2]
   -48.7    2      1323.2   1274.5   clk_f  scan_in[15] -> u_path3/scan_in[3]
   -43.0    2      1343.4   1300.4   clk_f  u_sync/sync_path[2] -> u_path2/sync

Detailed routing then stopped after 217 s on DRT-0255 (the maze router found
no path) for 8 nets at the Gram stores' pins, in the two 20 um channels
between facing stores (x = 120 to 124 um and 136 to 140 um, y = 88 to 116 um):

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_gram/pairs\[0\].read_address\[5\]
       in worker of routeBox ( 135660 103740 ) ( 139650 107730 ).

Pin access on that database (``pin_access -verbose 1``) gave DRT-0418 for
every pin of the six stores: no pin on the routing grid. Their pins lie on M4
every 0.144 um from 0.06 um above the origin, and the stores' origin at
y = 87.48 um put them half an M4 track off. The memories' origins now lie on
a multiple of the 0.048 um M4 pitch, which moved the stores up by 24 nm; the
floorplan check still passes 10 of 10.

The incremental route after repair at global route then stopped on CUGR's
overflow (GRT-0232), so the grt stage now only routes, and the scan ports
have their 325 ps in ``func`` mode again, since sign-off's ``sdc`` check
failed the 0 ps budget in CI's early run. With both, global route gives:

.. code-block:: text

   endpoints slack    launch -> capture
   1         -1155.1  clk_f:scan_in -> clk_f:u_path1
   3         -698.6   clk_f:scan_in -> clk_f:u_path0
   1         -371.7   clk_q:u_coef/coef_wdata -> clk_f:u_path0
   1         -331.0   clk_q:u_coef/coef_wdata -> clk_f:u_path1

The long scan and coefficient paths into the northern strips follow the
detours around CUGR's overflow. Hold at the fast corner went from -203.4 to
+7.6 ps with 5,582 buffers in the hold stage.

Detailed route
--------------

With the memories on the M4 pitch, detailed routing of the top ran to its
60th iteration in about 70 minutes and left 8 metal spacing violations.
The final stage then extracted the layout and wrote the GDS (``make
layout-top`` at commit 24c0795):

.. code-block:: text

   endpoints slack    launch -> capture
   1         -744.2   clk_f:scan_in -> clk_f:u_path1
   3         -600.7   clk_f:scan_in -> clk_f:u_path0
   2         -192.4   clk_f:scan_in -> clk_f:u_path3
   13        -176.3   clk_h:u_gram/units[0].u_mac/data_pair -> clk_h:u_gram/units[0].u_mac/write_im
   2         -115.4   clk_f:u_path0 -> clk_f:scan_out

The top has 32,751 cells of its own (9,368 buffers). Its hold figure in this
report (-192.0 ps) comes from a session with both corners loaded and is not
the fast corner's; no sign-off run has been made on the routed top yet.

Whole sign-off of the first route
---------------------------------

A whole ``signoff run`` of that layout (at commit 140c991) ended in SIGNOFF
FAIL. Sign-off's own Verilog and SPEF readers refused the hand-built trunk:
the flow had given each trunk buffer the name of the net that it drives.

.. code-block:: text

   ERROR: Cannot add cell `\clk_f_root' because a signal with the same name
   was already created at .../layout/final.v:4137.7-4137.17!
   fail SS: 18 of 36576 loaded nets have no or partial parasitics: clk_f_root,
   clk_f_trunk_1, clk_f_trunk_2, clk_f_trunk_3, clk_f_trunk_4 and 13 more

So ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``
and ``ir`` could not run, and every clock figure read the trunk without its
wires. ``drc`` took 36 minutes and passed (144,026 stock-rule markers in 288
of 1,440 windows); ``lvs`` traced every wire; ``mutants`` passed. The
gate-level runs of the synthesized netlist failed the coefficient bank's
commit assertion before reset had acted, from every random start; the bench
now holds the design's assertions until the end of its reset.

Second route
------------

The tree, repeater and routing stages changed as follows, each for a cause
read in the reports of the first route:

- Trunk buffers are named ``clk_f_root_buf`` and ``clk_f_trunk_buf_N``, apart
  from their nets.
- Each memory has its own copy of the nearest leaf buffer, beside that buffer
  on the same input net. Hung on the leaf nets, the six Gram stores slowed five
  leaves' edges to 134 ps against the 60 ps limit. A first try that placed the
  copy beside the memory lengthened the leaf's input net by up to 140 um and
  clocked a Gram store 200 ps after the registers that write it (-128.5 ps of
  hold at its data pins, on a fresh global route).
- Each strip's scan ports pass a ``BUFx4`` repeater in every channel below the
  strip, level with the strip pin (288 repeaters). The first route had carried
  ``scan_in[4]`` 870 um up the east gutter on M3 and back along a channel on
  M4, with 0.72 ns on its last wire. The repeaters stay ``dont_touch``, since
  timing repair at the tree and at global route removed seven of every eight.
- The ``grt`` stage repairs slew, capacitance and setup on CUGR's parasitics,
  and the next stages route afresh in sessions of their own, since a second
  route in one session counted the first one's wires again (25,007 of
  overflow against 3,199). A ``hold_grt`` stage repairs hold at the fast
  corner alone on a fresh route, and ``drt`` routes once more before it fills
  the rows.

``make layout-top`` at commit 432440a, on the signed-off partition's views:

=========  ==========  =================  ===========================
stage      time        setup WNS (ps)     hold, fast corner (ps)
=========  ==========  =================  ===========================
cts        121 s       n/a                n/a
hold       36 s        n/a                -114.5 to +7.8 (3,630 buffers)
grt        416 s       -891.7 (clk_f),    n/a
                       +2.7 (clk_h),
                       +24.0 (clk_q)
hold_grt   59 s        n/a                -41.9 to +6.7 (4 buffers)
=========  ==========  =================  ===========================

At global route, repair fixed 234 slew and 3 capacitance misses with 481
buffers, and the Gram MAC's ``clk_h`` paths went from -192.8 ps to +2.7 ps.
What misses setup is the scan ports of the strips in ``func`` mode, where the
ports have 325 ps: ``u_path0/scan_out[1]`` leaves the strip 831 ps after the
``clk_f`` edge (462 ps of trunk and 369 ps inside the strip), crosses seven
strips on eight repeaters in 480 ps and needs 700 ps more to cross the south
region to its pin, against a required time of 1,140 ps.

Detailed routing of the second route started from 2,351 of CUGR overflow.
It fell from 7,068 violations to between 50 and 170 by its 40th iteration,
where the first route had reached 8 by its 60th, and then slowed to one
worker at a time: at its 49th iteration, 2 hours 30 minutes in, it showed 52
violations with one worker in a maze search and the other seven threads
idle. It was stopped after 3 hours, still in that iteration, with 44
violations in its last report line. The repeaters and the memories' clock buffers add
cells in the channels and beside the Gram stores, which are the crowded
places of the first route, and the second route's repairs added 481 buffers
at global route. Nothing past global route exists for this route, so the
sign-off figures of the top are still those of the first route.

The global route that the second route's detailed routing started from
(CUGR, in the ``hold_grt`` session):

.. code-block:: text

   Stage 1: Pattern routing.
   Nets with overflow: 5472.
   Stage 2: Pattern routing with detours.
   Nets with overflow: 1644.
   Stage 3: Maze routing on sparsified graph.
   Nets with overflow: 2617.
   Total wire overflow:   2351
   [INFO GRT-0018] Total wirelength: 714881 um

The first route's layout, with its M7 wires over the strips, is
``doc/images/stilbite_dpd_routed_large.png`` (made from its final DEF by
``flow/stilbite_dpd/picture.py``): the crossings gather above the strips'
reference, coefficient and scan pins between x = 120 and 220 um.

Flat timing on the first route
------------------------------

``make flat-timing`` first failed to start: the script needed the flow's
environment and ran in OpenROAD, which wants a technology for
``read_verilog``. It now runs in OpenSTA with the kit's paths set by the
Makefile. On the first route, whose trunk nets lost their parasitics in the
SPEF (``pin clk_f_root:35 not found``, 1,142 such lines), it reads:

=========  ===========  ==========  =======================================
mode       corner       setup (ps)  hold (ps)
=========  ===========  ==========  =======================================
func       SS           -1,060.8    -182.6
func       FF           +57.7       -66.5
shift      SS           +4,569.6    -179.9
shift      FF           +4,790.2    -115.8
=========  ===========  ==========  =======================================

At FF each placement's registers sit at 256 to 300 ps and their skew is
42.3 ps, while the crossing skew reaches 159.1 ps at every placement. The
bad case puts 200 ps on the buffer that drives ``u_path3``'s clock pin; it
exits 1 with ``insertion u_path3 clk_f 623.8 > 590.0`` and a crossing skew of
283.4 ps at ``u_path3`` against about 213 ps at the others (func, SS).
