Closure of the top at the locked outline
========================================

The locked limits give the top a die area of 114,000 to 120,000 um2 and an
outline 1.58 to 1.62 times as tall as wide, where the first two routes stood
at 293.87 x 470.34 um (44.5% flat). This record follows the top through the
new floorplan class by class: constraints, floorplan and pins, the reference
select, the clock, hold, and routing. Figures are from the runs named in each
section, on partition views of the partition run named with them.

Constraints
-----------

The scan ports were timed on ``clk_f`` in func, since the ASAP7 scan flop's SI
setup arc is unconditional. They are now static test pins in func at both
levels (``set_max_delay -ignore_clock_latency`` with ``set_false_path
-hold``), 325 ps inside the partition and one ``clk_f`` period at the top,
and shift times them at 100 MHz. ``signoff run signoff/dpd_path.toml --only
sdc,constrained,exceptions`` passed on the change (292 s). The flow's own
endpoint check counts no constraint at an endpoint that only an input without
an input delay reaches, so the scan inputs join the free inputs of that check
at both levels, as ``rst_n`` already was at the top. The 288 scan repeaters
are gone.

=======================================  ==============  ==============
figure                                   second route    this floorplan
=======================================  ==============  ==============
func setup WNS at global route (ps)      -891.7          +1.4 (note 1)
scan repeaters in the channels           288             0
=======================================  ==============  ==============

Note 1: ``grt`` stage of the assessment run on the first ECO's views (commit
b857032 content), before the clock and hold changes below.

Floorplan and pins
------------------

The strips span the whole core (268.38 um), the die is 270.97 x 434.16 um
(117,645 um2, 1.602), the channels are 4.86 um and the south region 100.98
um, with the six Gram stores beside the capture tiers in two tiers of their
own. ``make check-top`` reads 51.3% flat utilization against 52% within a
point. The strips' south pins moved from M3 to M5. The APB pins stand on the
north edge over the stretch of the strips without south pins, and ``clk_f``
at the east end of the capture channel nearest the strips' clock pins.

Reference select
----------------

On the new floorplan with the 8 to 1 select in the south region, CUGR left
2,142 of overflow on the tree database (placed partition views). The guides
showed that reference taps made 77% of the channels' M4 demand and 76% of
their M6 demand (105,621 of 138,033 gcell crossings on M4), because every
path's taps jogged along the channel below its strip towards the select. The
select is now a chain of one stage per path, each stage placed in the channel
below its strip, level with the strip's tap pins, and registered at the end
of the chain as before. ``make ref-select-proof`` proves the chain equal to
the direct select (96 registers) and fails on a chain in reverse order.

=====================================  ==============  ===============
figure (tree database, CUGR)           direct select   stage chain
=====================================  ==============  ===============
total wire overflow                    2,142           82
total wire length (um)                 544,104         409,358
channels' M4 demand (gcell crossings)  138,033         44,820
=====================================  ==============  ===============

The first placement with the stages held in exclusive fences made the global
placer diverge (GPL-0307, the fences' overflow stayed near 0.5 while the
wire length grew by 28%). The stages are now placed by script before global
placement, each cell at the mean x of the strip pins that it takes, held
there, and legalized with the rest.

Clock
-----

The binary trunk of the second route rose to the middle of the stack and came
back down, 430 um and seven buffers to every strip (348 ps at SS). The trunk
is now a spine of BUFx16f in every second channel straight up the stack, with
a BUFx12 tap beside each strip's pin. A rule of double width and spacing
on the spine stopped the incremental global route after repair on a broken
edge count (GRT-0228, usage 65535), so the spine keeps the default rule. The
top's clock nets route on M6 and M7, and the tree
stage estimates them on M7: with the partition's M5 estimate the spine read
60 ps a stage. Registers that global placement left over the strips (122 of
them, the coefficient registers among them, whose clock branches reached 828
ps) are brought down to the south region, and the divider stands beside the
``clk_f`` pin.

Hold at the memories
--------------------

Each memory had a copy of its nearest leaf buffer placed beside that leaf. A
capture memory was then clocked 104 ps after the registers that write it, 57
ps of it on the wire from the copy to the memory, and the memory's 50 ps hold
time made the rest: 4,186 hold buffers at the tree stage. The copy is now of
the buffer one level above the leaf, placed beside the memory's clock pin,
which clocks the memory about a leaf buffer's delay earlier.

==================================  ================  ================
figure (tree stage, trial runs)     leaf copy         one level up
==================================  ================  ================
hold buffers inserted               4,186             1,915
CUGR overflow on the hold database  6,761             374
worst hold at a capture memory      -104.8 ps         -74.4 ps
==================================  ================  ================

The capture memories on ``clk_q`` are still written from ``clk_h`` registers,
whose gated tree ends about 26 ps ahead of the ``clk_q`` tree at FF, so they
still take hold buffers.

Repeatability
-------------

The tree and hold stages were run twice each at 8 threads from the same
database, and gave byte-equal databases. Two global-route stages from the
same hold database did not:

.. code-block:: text

   < grt_before_repair: hold_wns_ps -187.0
   > grt_before_repair: hold_wns_ps -187.2
   < [INFO RSZ-0038] Inserted 81 buffers in 49 nets.
   > [INFO RSZ-0038] Inserted 81 buffers in 46 nets.

CUGR on 8 threads routes differently from run to run. On one thread two runs
wrote equal guides, in the same 9 s, so the top's stages now route globally
on one thread and go on with 8.

Global and detailed route
-------------------------

``make layout-top`` with the flow of commit 2ef76e5, on the partition of
commit b857032 that passed sign-off. The tree stage balanced every group to
380 to 399 ps against a target of 389 ps (mean of the corners, each strip
counted 15 ps late), once the registers on the root and spine nets stood
behind a buffer of their own; before, inserting delay ahead of them had
taken their load off the spine, and every strip ended 51 ps earlier than
measured. Two repairs after global route stopped, and the stage now keeps
its buffers and routes at an adjustment of 0.2:

.. code-block:: text

   Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
   #1 rsz::Resizer::stitchTrees(...)
   #4 rsz::UnbufferMove::doMove(sta::Path const*, float)
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (193, 165) usage=65535 limit=3300

==========================  =========  =========  =========
stage                       time       overflow   hold (ps)
==========================  =========  =========  =========
tree (810 hold buffers)     2 min      n/a        +9.7
global route and repair     2 min      16         n/a
hold at global route        1 min      18         -7.8
detailed route              67 min     n/a        n/a
==========================  =========  =========  =========

Detailed routing fell from 6,179 violations after its first pass to 8 by
its 20th iteration and kept those 8 to its 64th. All are M4 spacing
violations at the lowest data pin of the eight upper capture memories, 0.06
um above the abutted lower memory:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_capture/u_memory/g_memory\[0\].u_sram/u_macro net:u_capture/u_memory/memory_data\[512\]
     bbox = (17.9920, 44.1600) - (18.0160, 44.2080) on Layer M4

The flow at commit 1e714e3 leaves a row between the tiers; it has not run.
At global route four reference chain bits read -1,758 ps, on guides that
detoured around the stage cells in a channel; on the routed database setup
is met in every mode and corner.

Sign-off of the route
---------------------

``signoff run signoff/stilbite_dpd.toml -j 8 --record`` at commit 1e714e3.

==================  ======================================================
check               result
==================  ======================================================
slack               setup met everywhere; hold -24.3 ps at FF in func and
                    -46.5 ps in shift, all at ``fb_a_tdata`` into
                    ``u_capture/fb_a``
clocks              pass (was 179.5 ps of ``clk_f`` port skew)
electrical          coefficient bus: slew 1.163 ns on 15 pins, 203.6 fF
                    on 7 drivers
ir                  7.69% on VSS, 6.87% on VDD at ``u_path0``, against 2.5%
routing             8 M4 spacing violations (above)
lvs                 pass
gatesim, equiv,     pass; each still had a pending row from the first
rtl, power,         route, which fails the check until removed
parasitics
crossings           static scan inputs not listed; a shift entry that
                    matched nothing
structure           ``apb_paddr[1:0]`` unread, not listed
==================  ======================================================

Flat timing of the route
------------------------

``make flat-timing`` on the same route, each mode and corner in a session of
its own:

=========  ======  ==========  =========  ==========================
mode       corner  setup (ps)  hold (ps)  clock plan
=========  ======  ==========  =========  ==========================
func       SS      -98.7       +0.6       met
func       FF      +61.4       -24.4      met
shift      SS      +5,291.0    +24.5      met
shift      FF      +5,441.3    +6.2       met
=========  ======  ==========  =========  ==========================

The setup miss at SS is on the scan ports, whose one ``clk_f`` period bound
in func spans the whole stack in flat timing. The hold miss at FF is the
band-A feedback inputs, as in sign-off. The clock plan at SS: the top's
``clk_f`` registers 474.7 to 491.3 ps from the port, ``clk_h`` up to 527.7
ps, ``clk_q`` up to 533.6 ps, the placements' registers 416.7 to 480.1 ps;
skew inside each placement 42.3 to 43.2 ps, and at the crossings 42.4 to
63.5 ps (24.3 to 36.7 ps at FF). The bad case, with 200 ps on the buffer
ahead of ``u_path3``'s clock pin, fails on ``u_path3`` as it must (crossing
skew 166.4 ps).

==========================================  ======================  ==============
figure                                      earlier routes          this route
==========================================  ======================  ==============
top ``clk_f`` insertion at SS (ps)          684.7 (second, tree)    491.3 (flat)
crossing skew at FF (ps)                    159.1 (first, flat)     36.7
hold buffers ahead of memory inputs         6,522 (first)           1,722
most hold buffers ahead of one input        10 (first)              4
==========================================  ======================  ==============

A second whole run, ``signoff run signoff/stilbite_dpd.toml -j 6 --record``
at commit e1c411d on the same route, with the pending rows replaced by the
first run's misses and the crossing and unread-input entries added, gives:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 345 s
   PASS  clocks       22 of 22 items passed, 460 s
   PASS  drc          3 of 3 items passed, 3052 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN stilbite_dpd (not signed off): 26 passed; open: routing, ir, slack, electrical

Third route: supply drop, strip crossings, scan budget and the routed ECO
------------------------------------------------------------------------

The second whole run left four checks open: the drop at the strips, the
coefficient bus's slew and load, hold at the feedback inputs and the 8 spacing
violations at the capture tiers. This route takes each at its cause, and adds
the scripted ECO stage on the routed database (``eco`` and ``eco_route``).

Supply drop at the strips
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``ir`` at 1e714e3 read its worst drop at the centre of each strip
(``u_path0`` at (135.486, 412.917): 0.651901 V on VDD), with every strip within
a few mV of it, and the top's own cells in the channels at up to 28 mV. Its
current report showed why: the heaviest currents in the grid, up to 12.5 mA on
one M8 segment, all ran towards x = 135.486, and on M6 each pin shape of the
strip fed a single node at its middle:

.. code-block:: text

   Node0 Layer,Node0 X,Node0 Y,Node1 Layer,Node1 X,Node1 Y,Current
   M8,144.9540,416.6280,M8,148.5550,416.7870,1.248e-02
   M6,133.9200,396.7170,M6,135.4860,396.7170,6.654e-03

The analysis sinks a block's current at the centre of each of its supply pin
shapes, and the strip's view gave each M6 strap as one shape across the
strip, so a strip's 41 mA went to seven points. The grid itself was sound:
every M7 strap crosses every strip strap with a 4 x 7 via array. The strip's
layout view now gives each strap as abutting segments, one centred on each
crossing of the top's M7 strap of its net (``flow/dpd_path/abstract.tcl``);
the geometry and the partition's GDS are unchanged. The top's grid stage
stops unless each segment has its via at its centre (2,800 segments checked;
the whole-strap view fails with 112 of 112), and the hand-off check takes
pieces that tile a GDS pin shape exactly (fails with one piece dropped).
OpenROAD's ``analyze_power_grid`` on the route of 1e714e3, with the same bump
points, 28.6 mW a strip and the top's 75 mW spread by cell area, run by hand
and not committed:

=====================================  =============  ============
figure (same route, VDD)               whole straps   segments
=====================================  =============  ============
worst drop                             7.00%          1.61%
worst instance                         ``u_path0``    a capture memory
strips                                 0.651 V        0.696 V
=====================================  =============  ============

Crossings of the stack
~~~~~~~~~~~~~~~~~~~~~~

Sign-off read 61.6 fF on the 42 um of ``coef_commit[6]`` and 203.6 fF on a
coefficient bit to all eight strips, where the placement and global-route
estimates had left the nets unbuffered. The place stage now gives every net
that would cross more than one strip a BUFx4 repeater in each channel that
it passes (342 on 82 nets): the coefficient bus and ``out_enable`` up from the
south region, the scan inputs down from the north edge, ``sat`` and
``sync_slip`` down to the south region. Inserted at the global route stage
instead, the setup repair after it stopped on GRT-0228.

The detailed route of this flow then showed the larger part of the load: the
routers took crossings of the stack through the 1.3 um gaps between the strips
and the die's west and east edges, on M3 and M4, instead of over the strips on
M7. One coefficient bit from one strip's channel to the next ran 143 um east
along its channel, 40 um up the east gap and 147 um back:

.. code-block:: text

   - strip_repeater_269__net5847 ( strip_repeater_270_5853 A ) ( u_path3 coef_wdata[23] ) ...
     NEW M4 ( 123921 269916 ) ( 266337 * )
     NEW M3 ( 269901 270012 ) ( * 309804 )
     NEW M4 ( 123165 309804 ) ( 269901 * )

That net carried 68 fF and 765 ps of slew at FF. The ECO's reroute keeps M3
and M5 out of the side gaps; the band ports reach their strip pins across the
gaps on M4, which stays free.

Global route stage
~~~~~~~~~~~~~~~~~~

With the repeaters in, the repair on CUGR's global-route parasitics stopped
twice: on a broken edge count (GRT-0228, usage 65535) and on a tree built from
guides that miss a pin (RSZ-0074, "found route to 5 pins, expected 6"). It
had crashed before (SIGSEGV in ``UnbufferMove``). The stage now reports on
the global route and repairs on placement parasitics: setup +3.3 ps after the
repair, against -402.5 ps read on the global route before it (the reference
chain bits whose guides detour around the stage cells, as before).

Scan budget across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the second route read -98.7 ps at SS from ``scan_in[29]`` to
the first scan flop in ``u_path7``: 893.0 ps against the one-period bound,
741.7 ps of it on the top's wire. The strip's timing view folds its inner
path into the scan pin's setup time, which counts the strip's clock latency,
so the top alone read the whole period as its own. The top's func constraints
now bound the scan inputs to 488.8 ps up to a strip's scan pin, the period less
the strip's own 325 ps.

Band-port hold buffers
~~~~~~~~~~~~~~~~~~~~~~

The detailed route of this flow ended with 26 violations (12 spacing, 14
shorts), all at x = 1.23 to 1.58 um beside the strips, on nets from hold
buffers that the hold stages had put between ``cfr_*`` ports and their strip
pins (116 on the route, 125 with chains). A band port stands level with its
strip pin in the 1.3 um gap, where no row is, so its buffer stood in a
channel and its wires climbed the gap back to the pin. The earlier route had
none there. The ECO takes them out and stops if a top cell is left on a band
port net; its hold repair keeps the port nets.

The ECO stage
~~~~~~~~~~~~~

``eco`` reads the routed database at the fast corner alone, under the shift
constraints with ``scan_en`` low and ``test_mode`` free, so that every divider
gate passes ``clk_f`` and the inputs are timed from ``clk_f``'s mean arrival,
earlier than ``clk_h``'s (sign-off's feedback-input misses were -46.5 ps in
shift and -24.3 ps in func). It extracts the routed wires, takes out the
band-port buffers, adds repeaters where a segment over the slew limit less
35% still crosses two strips, repairs slew and then hold to 10 ps, and places
the new cells alone. ``eco_route`` reroutes every net in a session of its own:
global routing in the repair's session stopped on GRT-0076 (a net without a
guide), and in a fresh session it stopped again until the ports', the cell
pins' and the masters' stored access points were cleared; then it passed on
two trials.

========================================  ===========================
figure (eco stage, route of 4bcd15b's      value
flow, fast corner, shift, gates free)
========================================  ===========================
hold before the repair                    -18.4 ps
slew misses before the repair             56 (0 load misses)
band-port buffers taken out               125
repeaters added                           12 on 12 nets
hold buffers added                        373
hold after, before the new wires          -8.3 ps (ports kept)
========================================  ===========================

Sign-off of the third route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout-top`` with the flow of commit 6264fd9 on the partition of
commit b857032, then ``signoff run signoff/stilbite_dpd.toml -j 8 --record``
at commit e71be1c:

==========================  ===========================================================
stage                       result
==========================  ===========================================================
place                       342 repeaters on 82 nets; setup +110.6 ps, placement
                            parasitics
global route, repair        setup -402.5 ps on the global route, +3.3 ps after the
                            repair on placement parasitics
hold at global route        -4.5 to +7.1 ps at FF (1 buffer)
detailed route (drt)        26 violations, all beside the strips (5,415 s)
eco                         above
eco_route                   global overflow 132; detailed route to 0 violations
                            at its 6th iteration
final                       setup +131.0 ps at SS; 27,336 cells of the top's own
==========================  ===========================================================

Its whole sign-off run gives **SIGNOFF OPEN**: 27 checks pass and three stay
open, each in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 71 s
           fail slew/func/SS: 5 pins over; worst u_regfile/_1456_/A2 0.4972 ns (at most 0.32)
           fail port_buffers: 1608 ports meet logic with no buffer or pad between: cfr_a_tdata[0], ...
   OPEN  slack        34 of 36 items passed, 71 s
           fail hold/func/FF: -0.003328 ns (at least 0), cfr_a_tdata[104] to u_path3/in_a_tdata[8]; 8 of 7057 endpoints miss
           fail hold/shift/FF: -0.002423 ns (at least 0), cfr_b_tdata[122] to u_path3/in_b_tdata[26]; 16 of 7093 endpoints miss
   PASS  routing      5 of 5 items passed, 311 s
   OPEN  ir           0 of 2 items passed, 418 s
           fail drop/VSS: 3.043 % (at most 2.5), 21.3 mV at u_gram/pairs[1].u_real/u_macro (265.456, 18.72)
           fail drop/VDD: 2.5569 % (at most 2.5), 17.9 mV at u_gram/pairs[1].u_real/u_macro (265.456, 19.104)
   PASS  lvs          7 of 7 items passed, 512 s
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN stilbite_dpd (not signed off): 27 passed; open: ir, slack, electrical; not applicable: frozen, antenna, faults, record

The other passing checks are lock, rebuilt, placement, size, structure,
design, parasitics, corners, grid, crossings, equiv, bench, coverage, macros,
gatesim, clocks, constrained, exceptions, power (303.9 mW), sdc, mutants and
rtl. The band ports' missing buffers failed in the second whole run too,
under the same ``electrical`` row, whose text named only the coefficient
bus; the row now names them.

==========================================  ==================  ==================
figure                                      second whole run    this run
==========================================  ==================  ==================
static drop, worst rail                     7.69% (strips)      3.04% (Gram store)
hold at FF, worst                           -46.5 ps (fb_a)     -3.3 ps (band in)
slew over the limit at SS                   15 pins, 1.163 ns   5 pins, 0.497 ns
load over the limit                         7 drivers           none
router and deck violations                  8                   0
flat ``func`` SS setup                      -98.7 ps            +51.5 ps
==========================================  ==================  ==================

Flat timing of the route (``make flat-timing``, each mode and corner in a
session of its own):

=========  ======  ==========  =========  ==========================
mode       corner  setup (ps)  hold (ps)  clock plan
=========  ======  ==========  =========  ==========================
func       SS      +51.5       +17.5      met
func       FF      +349.1      -12.8      met
shift      SS      +5,302.1    +31.7      met
shift      FF      +5,488.3    +9.9       met
=========  ======  ==========  =========  ==========================

The scan group now has +285.8 ps at SS (-98.7 on the second route). The hold
miss at FF is at band-A inputs into the strips (``cfr_a_tdata[104]`` into
``u_path3``), the paths that sign-off reads at -3.3 ps through the strip's
timing view; the flat report reads 9.5 ps worse, as the partition alone
foretold (4 to 6 ps). ``make targets``: 1,684 hold buffers ahead of 2,076
memory inputs, at most 4 ahead of one; SLVT 0.1% flat. ``make scan-shift``:
the top's 36 chains and the partition's 4 flush with no mismatch, and the
broken chain fails.

What the third run leaves
~~~~~~~~~~~~~~~~~~~~~~~~~

Each open item has a cause read from the run; none of the changes below has
been made or run.

* Band ports. A band port stands in the 1.3 um between the die edge and its
  strip, where the top has no row, so no buffer can stand between the port
  and the strip pin. That is both the ``port_buffers`` miss and the hold
  miss at ``u_path3``'s band inputs (-3.3 ps, -12.8 ps flat). A column of
  rows beside the strips on each side would take a buffer level with each
  pin. The outline can take it: the die would grow by about 4.3 um in width
  and 1 um in height to about 275.3 x 435.2 um (119,800 um2, aspect 1.58),
  inside the locked limits, at the cost of a new floorplan and a full run.
* ``u_regfile`` slew. The net is driven from a repair buffer in the second
  channel down across two strips to the south region; the place stage's
  repeaters cover nets with a strip pin at one end or a top cell below them,
  and the ECO's pass took only nets already over the limit on the first
  route. The ECO's pass can take every net whose segment crosses two
  strips.
* Drop. The worst point is the Gram stores in the south-east corner, the
  part of the block farthest from the VSS bumps; the top's own cells there
  read up to 13.8 mV. The bump map and the grid over the Gram stores are
  the candidates; neither has been analysed.

Fourth route: band columns, the grid over the Gram stores and stronger crossings
--------------------------------------------------------------------------------

The third run left three checks open, each with its cause: the band ports
without a top buffer (with the hold miss at ``u_path3``'s band inputs), the
drop at the Gram stores, and slew at ``u_regfile``. This route answers the
three with one floorplan and grid change and one ECO change.

Band columns
~~~~~~~~~~~~

A band port stood in the 1.3 um between the die edge and its strip, where the
top had no row. The floorplan now has a column of rows 0.864 um wide on each
side of the stack (16 sites: two end caps, which are tap cells, and room for
two BUFx2), and each band port's buffer stands in the free row nearest its
pin, set there by the place stage. Left to the legalizer, 87 port buffers
found no site (DPL-0036); most were the north pins' buffers at the die's
north edge, so the place stage also moves every cell that stands on a strip
or north of the stack into the nearest channel before legalizing. The die is
272.700 x 432.000 um (117,806 um2, 1.584), 51.3% flat; at 1.6 it would be
436.32 um tall and 50.7% flat. The grid's first attempt stopped with PDN-0179
at the column rows beside the strips' edges, because the M3 and M5 blockages
beside the strips (laid then before the grid) cut the columns' M5 straps;
they are now laid after it. The east column has an M5 pair of its own, since
the core's 5.4 um pitch passes it by.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (270.5400, 105.2910) - (271.4040, 106.3890) on M2 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.
   [INFO DPL-0034] Detailed placement failed on the following 87 instances:

Drop at the Gram stores
~~~~~~~~~~~~~~~~~~~~~~~

The drop analysis of the third route put the largest currents in M8 beside
the south-east corner (6.1 mA in one VSS strap from the M9 strap at x =
249.3 um towards the Gram stores) and the worst drop at the Gram stores' own
pins, each reached through one pair of the core's M5 straps. OpenROAD's
``analyze_power_grid`` on the third route's placed database, with sign-off's
instance power and feed points, reproduced sign-off's 3.04% and judged three
grids on the same placement (a diagnostic, not sign-off):

================================================  =========  =========
grid on the third route's placement               VSS drop   VDD drop
================================================  =========  =========
as routed (M8 each rail every 20 um)              3.04%      n/a
M8 each rail every 10 um                          2.44%      1.88%
and M5 every 1.35 um over the Gram stores         1.59%      1.26%
================================================  =========  =========

M8 wider than 2.0 um is refused by the grid tool (PDN-0107). The flow takes the
last row, and the same analysis on this route's placement read 1.73% and
1.30%, which sign-off's ``ir`` repeats on the routed top.

Crossings of the stack
~~~~~~~~~~~~~~~~~~~~~~

The ECO's repeater pass now takes every net whose segment crosses two
strips, whatever its slew: 670 repeaters on 534 nets. With that flow (commit
d813764), sign-off read setup -93.9 ps at SS on the reference select's
control (four added repeaters on the way up the stack) and 22 slew pins up to
0.535 ns, on segments across one strip driven by BUFx4 repeaters and by the
select's AO22x2 cells, none of them over the limit on the drt stage's wires
that the ECO repairs: the reroute after the ECO routes every net afresh.

A repair stage on the final route was tried, which routed only the nets it
changed (``global_route -start_incremental``, ``repair_timing``, the touched
nets' wires taken up, ``detailed_route``). It mended setup (+46.3 ps) and
upsized 16 drivers, but detailed routing routed every net again over the
wires that stood and reached 389,526 violations half way through its first
pass; it was stopped and taken out of the flow. ``repair_design`` in that
session read no extracted wires (EST-0027) and took the 24 misses as mended
by one buffer.

The ECO instead drives every segment that crosses a strip from a BUFx12f
(commit 8d41c2a): 1,338 buffer drivers swapped and 806 other drivers given
one, 2,538 cells added or resized in all.

==========================  ===========================================================
stage                       result
==========================  ===========================================================
place                       1,608 band port buffers (220 more than four rows from
                            their pins), 345 repeaters on 82 nets, 657 cells moved
                            off the strips; setup +102.3 ps, placement parasitics
tree                        2 min
global route, repair        CUGR overflow 145; setup -436.7 ps on the global route,
                            +5.5 ps after the repair on placement parasitics
hold at global route        -11.9 to +0.4 ps at FF
detailed route (drt)        1 violation left (M2 spacing at ``u_path1``'s edge), 3,082 s
eco                         hold -16.5 to +10.0 ps at FF on the drt stage's wires
eco_route                   overflow 192; detailed route to 1 violation, 3,522 s
final                       setup +166.2 ps at SS (the flow's own report)
==========================  ===========================================================

Partial sign-off of the two ECOs (``--only slack,electrical,ir,routing``):

==============================  ==================  ==================  ==================
check                           third route         d813764's ECO       8d41c2a's ECO
==============================  ==================  ==================  ==================
setup at SS                     +131.0 ps           -93.9 ps            +166.2 ps
hold at FF                      -3.3 ps (8)         -3.6 ps (1)         -2.6 ps (1)
slew pins over at SS            5 (0.497 ns)        22 (0.535 ns)       12 (0.502 ns)
band ports without a buffer     1,608               0                   0
drop VSS / VDD                  3.04% / 2.56%       1.73% / 1.30%       1.73% / 1.30%
routing violations              0                   0                   1
==============================  ==================  ==================  ==================

The 12 slew pins are inputs of repeaters on segments across ``u_path1``,
``u_path2``, ``u_path3`` and ``u_path6``, most of them coefficient bus bits,
each driven by a BUFx12f in the next channel. The reroute took these 41 um
segments 138 to 465 um round the M7 tracks at x = 122 to 124 um, where every
bit of the bus crosses the stack at its pins' x, so the crossings want
spreading over more tracks. The one routing
violation is an M2 wire of ``u_apb/_0181_``, a cell that legalization put in
the west band column beside ``u_path1``, within spacing of the strip's edge;
the drt stage's route left one of the same kind beside it. The hold miss is
inside the Gram engine, a scan input after the ECO's 10 ps of margin and the
reroute.

Sign-off of the fourth route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout-top`` with the flow of commit 8d41c2a on the partition of
commit b857032, then ``signoff run signoff/stilbite_dpd.toml -j 8 --record``
at commit 2bdc912: **SIGNOFF FAIL**. 26 checks pass, among them ``ir``,
``grid``, ``drc`` (2,368 s), ``lvs``, ``gatesim``, ``equiv``, ``power``
(304.3 mW), ``crossings``, ``levels`` and the locked outline goals; three are
open as listed, and ``clocks`` failed without a row:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 435 s
           fail slew/func/TT: 82.759 ps (at most 60), u_gram/units[0].u_mac/write_im[39]$_DFF_P_/CLK
   OPEN  electrical   7 of 13 items passed, 100 s
           fail slew/func/SS: 12 pins over; worst strip_repeater_52_7068/A 0.5019 ns (at most 0.32)
   OPEN  routing      4 of 5 items passed, 629 s
           fail rules/Metal_Spacing/M2: 1 ... inst:u_path1 and u_apb/_0181_ at 2.154 370.935 um
   OPEN  slack        34 of 36 items passed, 100 s
           fail hold/func/FF: -0.002649 ns (at least 0), u_gram/units[0].u_mac/stage1_valid$_SDFF_PN0_/QN
           to u_gram/units[0].u_mac/read_pair[1]$_DFF_P_/SI

The clock pin's leaf net ``clknet_leaf_61_clk_h`` has 9 sinks within 30 um of
its BUFx8 driver in the south region, and the ECO's reroute took it 459 um on
M6 and M7, the clock layers, which the crossings of the stack also use there.
Its row is in ``signoff/pending`` now; the run was not repeated.

Flat timing (``make flat-timing``):

=========  ======  ==========  =========  ==========================
mode       corner  setup (ps)  hold (ps)  clock plan
=========  ======  ==========  =========  ==========================
func       SS      +51.5       +17.5      met
func       FF      +350.3      -2.6       met
shift      SS      +5,321.6    +30.9      met
shift      FF      +5,491.4    +8.2       met
=========  ======  ==========  =========  ==========================

The hold miss is the Gram engine endpoint that sign-off reads; the band-A
inputs, at -12.8 ps on the third route, now meet. The bad case fails on
``u_path3`` (crossing skew 160.2 ps). ``make targets``: SLVT 0.1% flat, 1,864
hold buffers ahead of 2,076 memory inputs, at most 4 ahead of one, and the bad
case fails. ``make scan-shift``: the top's 36 chains and the partition's 4
flush with no mismatch, and the broken chain fails. ``make
divider-phase-netlist`` passes and its bad case fails on path 3 alone.
``make handoff`` passes every read-back check (``doc/handoff.rst``).

What the fourth run leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every open item comes from the ECO's reroute, which routes every net afresh
after the repair has judged the drt stage's wires. None of the changes below
has been made or run.

* Coefficient bus crossings. Every bit crosses the stack at its pins' x (122
  to 124 um), so the M7 tracks there are full and the reroute detours some
  segments by up to 11 times their length. Spreading each bit's repeaters
  over a wider span of x, or putting some crossings on tracks further out,
  would leave the router room.
* Band column wires. A top cell that legalization puts in a band column can
  have an M2 wire within spacing of the strip's edge. An M2 keep-out of the
  spacing along each strip's west and east edges, or keeping other cells out
  of the columns, would answer it.
* Clock leaf and hold. The leaf net and the Gram engine endpoint are one-off
  results of the reroute; a repair on the final route that keeps the other
  wires is what the flow lacks (the trial above rerouted every net).

Fifth route: the reroute with the clock nets known, crossings clear of the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fifth route starts from the fourth route's drt stage (the flow of commit
8d41c2a up to it, unchanged) and reruns the ``eco`` and ``eco_route`` stages
with the flow of commit 0a9ea50. Each open item of the fourth run was read on
its layout first.

Clock nets in the reroute. The ``eco_route`` stage read the database alone,
without libraries or constraints, and its global router found no clock net
(``GRT-0019 Found 0 clock nets``; the drt stage found 412). It routed the
clock nets as signals on M2 to M7 with no priority. The Gram engine leaf net
``clknet_leaf_61_clk_h`` has one sink 30 um east of its driver, and its guide
went 52 um north on M7, east on M6 and back. The same global route on the
fourth route's ``eco`` database, run alone (a few seconds), left 192 of
overflow from the database alone and 50 with the libraries and constraints
loaded, and the leaf's guide went straight. ``eco_route`` now loads them as
the drt stage does.

Crossings under the straps. The fourth run's diagnosis, that the M7 tracks at
x = 122 to 124 um were full, was wrong: over ``u_path2`` on that route, 31 of
the 390 M7 tracks between x = 110 and 135 um carried a wire. The coefficient
bus's pins stand at x = 121.9 to 124.9 um (the partition's pins at 119.772 to
122.748 um plus the strips' x of 2.160), under the top's M7 strap pair at
122.688 to 124.256 um, and its repeaters stood at the pins' x. A segment from
a repeater there found no M7 track at its own x, and the global route sent 39
of them 120 to 150 um along their channel to cross at the east end of the
stack and come back (the guides of ``strip_repeater_51__net7062``: M4 east to
x = 270.8 um, M7 up, M6 back). The ``eco`` stage now puts the crossing
repeaters of each channel that stand closer than 0.4 um on a 0.4 um grid
nearest their group's centre, clear of the strap columns by 0.3 um (898 of
1,015 moved), moves the other cells of a channel that stand under a column
on a net that crosses a strip to its nearest side (408), and gives ``pclk`` a
BUFx12f beside its port at the north edge, since its tree's root buffer
stands 344 um away in the south region. On the fourth route's ``eco``
database, the same global route left 14 repeater segments wider than 20 um,
against 35.

Band column edges. The router left one M2 wire of a band column cell within
spacing of ``u_path1``'s west edge on the drt stage's route and on the fourth
route. ``eco_route`` lays M2 keep-outs 0.048 um wide along each strip's west
and east edges while it routes, and takes them out after.

Three reroutes from the same drt database, each with a partial sign-off run
(``--only slack,electrical,routing,clocks,ir``, ``build/signoff/quick7`` to
``quick9``):

==============================  ================  ================  ================  ================
check                           fourth route      trial A           fifth route       trial C
==============================  ================  ================  ================  ================
flow                            8d41c2a           before 0a9ea50    0a9ea50           after 0a9ea50
eco_route overflow              192               87                56                50
setup at SS                     +166.2 ps         +163.7 ps         +166.9 ps         +161.6 ps
hold at FF                      -2.6 ps (1)       +6.3 ps           +7.2 ps           +7.1 ps
clock pin slew at TT, worst     82.8 ps           59.0 ps           58.6 ps           58.7 ps
slew pins over at SS            12 (0.502 ns)     2 (0.340 ns)      1 (0.345 ns)      1 (0.363 ns)
routing violations              1                 1                 1                 2
drop VSS / VDD                  1.73% / 1.30%     1.73% / 1.30%     1.73% / 1.30%     1.73% / 1.30%
eco_route time                  3,522 s           3,549 s           3,160 s           3,692 s
==============================  ================  ================  ================  ================

Trial A had the clock nets known, the repeaters spread and the M2 keep-outs
left in the database. Sign-off's routing check read a wire end 1 nm from a
keep-out and 49 nm from the strip (spacing 18 nm) against the keep-out; its
slew pins were a repair buffer of the place stage under the strap pair
(0.340 ns), whose segment still went to the east end, and the root buffer of
``pclk`` (0.3232 ns), driven from the north edge by the constraints' BUFx4.
The fifth route (commit 0a9ea50) moves the other cells under the straps,
buffers ``pclk`` and takes the keep-outs out after routing. Legalization then
put one moved repair buffer, ``place4257``, back 0.55 um under the strap pair,
and its segment went to the east end again (0.345 ns), and the router left an
M4 wire of ``u_apb/_0334_``, a cell in the west band column, within spacing
of ``u_path1``'s west edge at (2.130, 355.404) um.

Trial C was tried and taken out. It legalized the changed cells with
placement blockages over the strap columns in the channels (no changed cell
under a column after it) and kept M4 off the strips' edges too, outside 1 um
of the band pins. Another coefficient bus segment across ``u_path6``, from
``strip_repeater_55`` clear of the straps at x = 116 um, went 301 um along its
channel all the same (0.363 ns), and the router left two violations at
``u_path1``'s west edge, on M4 beside a band pin and on M6. It gained
nothing over the fifth route, whose flow is the committed one.

Sign-off of the fifth route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make layout-top`` with the flow of commit 0a9ea50 on the partition of
commit b857032 (the fourth route's stages up to drt, then ``eco`` and
``eco_route`` anew), then ``signoff run signoff/stilbite_dpd.toml -j 8
--record`` at commit 9e0ab87: **SIGNOFF OPEN**. 28 checks pass, among them
``slack`` (setup +166.9 ps at SS, hold +7.2 ps at FF), ``clocks`` (clock pin
slew at most 58.6 ps at TT), ``ir`` (1.73% VSS, 1.30% VDD), ``grid``,
``drc`` (2,357 s), ``lvs``, ``gatesim``, ``equiv``, ``power`` (304.3 mW),
``crossings``, ``levels`` and the locked outline goals; two are open, each
on its row in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 103 s
           fail slew/func/SS: 1 pins over; worst place4257/A 0.3446 ns (at most 0.32)
   OPEN  routing      4 of 5 items passed, 522 s
           fail rules/Metal_Spacing/M4: 1 ... inst:u_path1 and u_apb/_0334_ at 2.130 355.404 um
   SIGNOFF OPEN stilbite_dpd (not signed off): 28 passed; open: routing, electrical

Flat timing (``make flat-timing``, with ``FLAT_THREADS=4``):

=========  ======  ==========  =========  ==========================
mode       corner  setup (ps)  hold (ps)  clock plan
=========  ======  ==========  =========  ==========================
func       SS      +51.5       +18.3      met
func       FF      +376.6      +4.6       met
shift      SS      +5,321.6    +30.9      met
shift      FF      +5,491.4    +8.2       met
=========  ======  ==========  =========  ==========================

The Gram engine endpoint that missed by 2.6 ps on the fourth route meets;
the bad case fails on ``u_path3`` (crossing skew 158.5 ps). The insertion and
skew report is ``insertion_skew.rst``: the top's ``clk_f`` registers 487.7 to
493.0 ps at SS, ``clk_h`` up to 501.5, ``clk_q`` up to 497.9, the placements'
registers 412.1 to 479.5 ps, skew inside each placement 42.4 to 43.2 ps (SS)
and 28.6 ps (FF), and at the crossings 36.7 to 61.8 ps (SS) and 23.1 to 33.4
ps (FF). ``make targets``: SLVT 0.1% flat (0.2% of the top's own cells),
1,864 hold buffers ahead of 2,076 memory inputs, at most 4 ahead of one, and
the bad case fails. ``make scan-shift``: the top's 36 chains and the
partition's 4 flush with no mismatch, and the broken chain fails. ``make
divider-phase-netlist`` passes and its bad case fails on path 3 alone (1,501
mismatches). ``make handoff`` passes all 17 read-back checks, the top's
Liberty within 1.5 ps of the routed top at the slow corner and 1.4 ps at the
fast and typical ones (4.3, 2.0 and 2.9 ps against a flat run).

Reroute of the last nets in the final stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage now routes again, alone and with every other net's wires
held, the nets that the reroute left over the slew limit (listed on the
input route's own extraction by the same script in a session of its own,
since extraction drops the router's patches) and the nets that the
reroute's own check found within spacing of a strip. It takes up their
wires, lays the M2 keep-outs at the strips' edges and M4 ones outside 1 um
of the band pins, routes globally, clears every other net's guides and routes
in detail with five iterations; a pin that the router finds without an
access point on its way (DRT-1231) adds its net, and the routing starts
again. The keep-outs go after it.

On the fifth route's ``eco_route`` database, in a worktree of commit
27e7808 with this final stage (21 December, 21:42 to 22:23 UTC): the nets
were the detoured coefficient bus segment and ``u_apb/_0334_``; DRT-1231 on
``u_gram/units[0].u_mac/stage1_sum1[13]``'s scan enable pin added
``net1355``, and the second attempt routed. The segment went from 340.4 um
to 91.9 um, setup stayed +166.1 ps (the flow's report), and the router ended
with 61 findings of its own: clock wires held to their non-default rule
against rails and gates, held wires beside the keep-outs, and five between a
rerouted net and a held one. A partial sign-off run on the result (``--only
slack,electrical,routing,clocks``): ``slack`` and ``clocks`` pass, and
``electrical`` and ``routing`` fail only on their rows in ``signoff/pending``,
which name misses that no longer stand (``nothing fails under the pending
row``). The slew pin and the M4 spacing violation are gone; drc, lvs and the
rest were not run on it, and no whole run has been made on this flow. The
script above, in its committed form, lists the slew nets in a child session
of the final stage; the trial read the same list (one net) from a file
written by a separate session with the same commands, and the committed
child session, run alone on the same database, gave the same list. The
committed stage, started at 22:35 UTC in the clean clone whose top equals
the fifth route, listed the same two nets and took the same retry on
``net1355``; its second attempt had not ended when this was written, so its
result is not recorded.

What the fifth run leaves
~~~~~~~~~~~~~~~~~~~~~~~~~

* One coefficient bus segment in each of the three reroutes went to the east
  end of the stack, each time a different one, once from a repeater clear of
  the straps. The global router (CUGR, ``-allow_congestion``) reads no M7
  capacity at those crossings that the detailed route's track use explains:
  the cause is not found. Driving such segments in the ECO by their route
  rather than their length, or a repair on the final route that keeps the
  other wires, would answer it; neither is made.
* A reroute of the detoured segment alone was tried on the fifth route's
  ``eco_route`` database, outside the flow: its wires and those of one net
  whose pin lost its access point in a first attempt (DRT-1231) taken up, a
  global route, every other net's guides cleared, and ``detailed_route``
  with five iterations. The router kept the other nets' wires and took the
  segment from 340.4 um to 53.2 um, in 2,055 s on 8 threads (its first pass
  visits the whole die). It ended with 24 spacing findings: the M4 one that
  is open, and 23 between clock wires with the tree's non-default rule and
  the supply rails on M1 and M2 (21) or the divider's clock gates (2), which
  it held to that rule and could not move for want of guides. Sign-off's
  routing check holds such nets to the LEF's spacing; the result was not run
  through it. A scripted stage of this kind on the
  final route, for the nets that sign-off finds, is the next step for both
  open items.
* The west band column beside ``u_path1`` holds APB and coefficient cells
  besides the band buffers, and each reroute left one or two of their wires
  within spacing of the strip's edge, on M2, M4 or M6. Keeping other cells
  out of the band columns is the change that answers it at its cause, and
  reruns the flow from placement.
