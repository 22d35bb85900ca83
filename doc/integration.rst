Integration notes
=================

``stilbite_dpd`` is the hard macro that predistorts the three band streams of
the eight antenna paths of the radio-unit chip. Each path is a copy of the
partition ``dpd_path``, placed as a strip across the core, and the eight
strips are stacked in path order with path 0 at the north. The south region
holds the logic of the top level and its 22 SRAM macros (16
``fakeram_256x64`` capture memories and 6 ``fakeregfile_128x64`` Gram stores).
The crest-factor block feeds the block from the west, the upconverter takes
its output on the east, the observation receiver brings the feedback in from
the south, and firmware reaches the registers over APB from the north. Ports
and registers are described in :doc:`interface` and the design in
:doc:`plan`.

Release 1.2 is signed off by its release run, ``make signoff`` on a clean
clone at commit 816e3b3 (layout of d842ed4), with SIGNOFF PASS at both
levels (``runs/release_1_2.rst``). It keeps the outline, ports, pins and pin
order of release 1.0, lays both levels out again with ECO 1
(:doc:`interface`, "Run events") in the sources, and adds spare cells at
both levels. The figures on this page are those of the 1.0 release run
unless they say otherwise (see `Open items`_).

Outline
-------

The die is 272.700 x 432.000 um (117,806 um2, 1.584 times as tall as wide).
The core is 270.108 x 427.680 um. Its margins are 1.296 um on the west and
east edges and 2.160 um on the south and north edges, which puts its
lower-left corner at (1.296, 2.160) um. Every coordinate on this page is
counted from the lower-left corner of the die.

Each strip is 268.380 x 36.180 um, stands at x = 2.160 um in R0, and is
followed to the south by a channel of 4.86 um. Beside each strip a band
column of 0.864 um on each side holds the port buffers of that strip's band
pins. The south region takes the core from y = 2.160 um to 100.980 um, under
the channel below path 7.

======  ===================
strip   y (um)
======  ===================
path 0  393.120 to 429.300
path 1  352.080 to 388.260
path 2  311.040 to 347.220
path 3  270.000 to 306.180
path 4  228.960 to 265.140
path 5  187.920 to 224.100
path 6  146.880 to 183.060
path 7  105.840 to 142.020
======  ===================

The top routes its signals on M2 to M7 and its clock on M6 and M7, and its
power grid reaches M9. The abstract blocks every layer from M1 to M9 over the
whole block, and no wire of the chip may cross it.

Pins
----

Every signal pin lies on the die edge, on the routing tracks of the top. The
band pins are on M4 and the pins of the south and north edges on M5. The
abstract in the hand-off views gives the exact position of each pin.

=====  =====  ============================================  ====================================================
edge   layer  ports                                         position
=====  =====  ============================================  ====================================================
west   M4     ``cfr_a_*``, ``cfr_b_*``, ``cfr_c_*``         level with the strip pin that it feeds
east   M4     ``uc_a_*``, ``uc_b_*``, ``uc_c_*``            level with the strip pin that drives it
south  M5     ``fb_a_*``, ``fb_b_*``, ``fb_c_*``,           under the capture channels
              ``scan_en``, ``test_mode``, ``rst_n``,
              ``sync``, ``clk_f``
north  M5     ``presetn``, ``apb_*``, ``pclk``, ``irq``     19% to 27% of the core width
north  M5     ``scan_in``, ``scan_out``                     from 29% of the core width to 2 um short of the
                                                            east edge of the core
=====  =====  ============================================  ====================================================

West and east edges
~~~~~~~~~~~~~~~~~~~

Path p owns bits [32p+31:32p] of each band bus and bit p of each ``tvalid``
and ``tready``, and its pins stand level with the strip of path p. The
crest-factor inputs and the upconverter outputs are therefore in path order
with path 0 at the north. Within a strip, band A takes the northern 40% of the strip
height and bands B and C the next 30% each. In each lane the pins run from
``tdata`` bit 0 at the south end, through the higher bits, to ``tvalid`` and
(on the west edge) ``tready`` at the north end. No band signal crosses another
path, and a neighbour can face each lane with its pins at the same heights.
Each band pin meets a port buffer of the top (BUFx2) in the band column
between the die edge and its strip, in the free row nearest the pin.

South edge
~~~~~~~~~~

The south pins are spread evenly over the M5 tracks under the four channels
between the pairs of capture-memory columns, west to east in the order below.
``clk_f`` stands at the east end of channel 2, which is the nearest to the
clock pins of the strips, and the root clock buffer and the divider of the top
stand beside it.

=======  ===================  ==============================================================
channel  x (um)               pins, west to east
=======  ===================  ==============================================================
0        18.016 to 35.336     ``fb_a_tdata[0]`` to ``fb_a_tdata[31]``, ``fb_a_tvalid``,
                              ``fb_a_tready``
1        68.776 to 86.096     ``fb_b_*`` in the same order
2        119.536 to 136.856   ``scan_en``, ``test_mode``, ``rst_n``, ``sync``, ``clk_f``
3        170.296 to 187.616   ``fb_c_*`` in the same order
=======  ===================  ==============================================================

North edge
~~~~~~~~~~

The APB pins stand from 19% to 27% of the core width (x = 52.29 to 73.76 um),
over the stretch of the strips that has no south pins, in this order from west
to east: ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[0]`` to ``[15]``, ``apb_pwdata[0]`` to ``[31]``, ``pclk``,
``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr`` and ``irq``.
The scan ports follow from 29% of the core width to 2 um short of the east
edge of the core (x = 79.13 to 267.68 um): ``scan_in[0]`` to ``scan_in[35]``,
then ``scan_out[0]`` to ``scan_out[35]``.

Clocks and bring-up
-------------------

=========  =================  ====================================================
clock      frequency          source
=========  =================  ====================================================
``clk_f``  1228.8 MHz         south pin, 813.802 ps
``clk_h``  614.4 MHz          ``clk_f`` / 2, made inside by the dividers
``clk_q``  307.2 MHz          ``clk_f`` / 4, made inside by the dividers
``pclk``   100 MHz or slower  north pin, at any phase to ``clk_f``
=========  =================  ====================================================

The block has nine dividers (one in the top and one in each strip), and they
take their phase from ``sync`` alone. A ``sync`` sampled at the port on
``clk_f`` edge t0 gives ``clk_q`` rising edges at t0 + 7 + 4j in all nine.
The crest-factor block and the upconverter must derive their band clocks from
the same ``sync`` with the same offset.

Bring the block up in this order:

1. Start ``clk_f`` and ``pclk``.
2. Pulse ``sync`` once.
3. Release ``rst_n`` and ``presetn``. ``rst_n`` must stay low for at least 8
   ``clk_q`` cycles (26 ns) after the ``sync``, because its synchronizer is
   clocked only once the ``sync`` has opened the divider gates. Every later
   assertion of ``rst_n`` must also last at least 8 ``clk_q`` cycles (26 ns),
   and at least 3 ``pclk`` cycles when ``pclk`` is slower than 100 MHz. From
   release 1.1, ``presetn`` must also stay low for at least 8 ``clk_q``
   cycles after the ``sync``, and every assertion of it for at least 3
   ``pclk`` cycles, because it clears the run outcome units on ``clk_q`` and
   their synchronized view on ``pclk`` (:doc:`plan`, "Run outcomes").
4. Write and commit a coefficient set for each path.
5. Write 0xFFFFFF to ``SAT`` before you set ``IRQ_ENABLE[2]``, because
   samples that arrive before the first commit can clamp with the power-up
   coefficients and set its bits.
6. Set the bit of each path in ``OUT_ENABLE``. Until then the path sends zero
   samples.

A later ``rst_n`` keeps the coefficient banks and the divider phase but
clears ``OUT_ENABLE``, so firmware must set it again. A later ``sync`` at the
current phase changes nothing. One at a new phase moves the dividers and sets
the ``SLIP`` bit of each level that it moves.

Port timing budgets
-------------------

Every budget is counted from the mean arrival of its clock at the registers of
the block, not from the clock port, and every minimum delay is 0 ps. Every
input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output with a
5 fF load, in both modes. The figures below are those of
``constraints/stilbite_dpd.func.sdc``.

================================================  =====  =========  ================  =================
ports                                             dir    clock      input delay (ps)  output delay (ps)
================================================  =====  =========  ================  =================
``cfr_a_tdata``, ``cfr_a_tvalid``                 in     ``clk_h``  650
``cfr_a_tready``                                  out    ``clk_h``                    730
``cfr_b_tdata``, ``cfr_b_tvalid``,                in     ``clk_q``  1,300
``cfr_c_tdata``, ``cfr_c_tvalid``
``cfr_b_tready``, ``cfr_c_tready``                out    ``clk_q``                    1,465
``uc_a_tdata``, ``uc_a_tvalid``                   out    ``clk_h``                    730
``uc_b_*``, ``uc_c_*``                            out    ``clk_q``                    1,465
``fb_a_tdata``, ``fb_a_tvalid``                   in     ``clk_h``  895
``fb_a_tready``                                   out    ``clk_h``                    730
``fb_b_tdata``, ``fb_b_tvalid``,                  in     ``clk_q``  1,790
``fb_c_tdata``, ``fb_c_tvalid``
``fb_b_tready``, ``fb_c_tready``                  out    ``clk_q``                    1,465
``sync``                                          in     ``clk_f``  325
``apb_psel``, ``apb_penable``, ``apb_pwrite``,    in     ``pclk``   5,000
``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``,  out    ``pclk``                     5,000
``irq``
================================================  =====  =========  ================  =================

The band inputs have 40% of their period, the feedback inputs 55% and every
band output 45%. The other ports are treated as follows.

=======================  ==========================================================================
ports                    treatment in ``func``
=======================  ==========================================================================
``rst_n``                asynchronous, 813.802 ps (one ``clk_f`` period) to its first synchronizer
                         stage, clock latency ignored, no hold check
``presetn``              asynchronous, 3,255.208 ps (one ``clk_q`` period) to its synchronizers on
                         ``pclk`` and ``clk_q``, clock latency ignored, no hold check
``scan_in``,             static test pins, see `Test`_
``scan_out``
``scan_en``,             held at 0
``test_mode``
=======================  ==========================================================================

The constraints find the mean arrivals with a procedure of the sign-off
tools. The stand-alone SDC of the hand-off views gives each budget as a plain
number against a reference register pin instead (see :doc:`handoff`).

The ``sync`` budget
~~~~~~~~~~~~~~~~~~~

The requirements give ``sync`` no budget. The block assumes an input delay of
0 to 325 ps on ``clk_f`` (40% of the period), and you must confirm that the
source of ``sync`` meets it. A late ``sync`` shifts every divided clock by one
``clk_f`` cycle against the crest-factor block and the upconverter, and no
check inside the block can see that.

Clock insertion
---------------

The specification limits the insertion delay from the ``clk_f`` port at the
slow corner to 590 ps for the ``clk_f`` registers and to 700 ps for the
registers on the divided clocks, in the top and in every strip. Because the port budgets
count from the mean arrival at the registers of the block, you must build the
clock trees of the neighbours to the same insertion delay, or move their
budgets by the difference.

The top takes ``clk_f`` at one root buffer beside the pin. A spine of
``BUFx16f`` buffers, one in every second channel, runs straight up the stack,
and a ``BUFx12`` tap beside the ``clk_f`` pin of each strip takes the clock
from the spine. The tree of the top is then balanced to the latest strip,
with each strip counted 15 ps late so that its registers end ahead of those
of the top.

``make flat-timing`` measures the insertion delay of every register from the
top's ports on the extracted route, with all eight placements read from the
partition's netlist and extraction. On the release route (``make signoff``
from a clean checkout of commit 1c3d039, whose whole sign-off runs give
SIGNOFF PASS at both levels), in ``func`` (``runs/insertion_skew.rst``,
written by that run's ``make flat-timing``):

================================  ====================  ====================  ======
registers                         slow corner (ps)      fast corner (ps)      limit
================================  ====================  ====================  ======
top, ``clk_f``                    490.8 to 502.7        282.5 to 300.4        590
top, ``clk_h``                    445.7 to 508.3        273.3 to 312.9        700
top, ``clk_q``                    446.3 to 509.1        268.1 to 313.4        700
placements, ``clk_f``             419.4 to 480.9        260.8 to 292.1        590
placements, ``clk_h`` and ``q``   423.8 to 490.5        260.2 to 299.1        700
skew inside a placement           42.4 to 43.2          28.6                  80
skew, top against a placement     34.0 to 62.8          24.5 to 34.8          100
skew, ``clk_f`` against divided   -46.1 (top), 36.1     -27.5 (top), -25.4    100
clocks                            to 36.9 (placements)  (placements)
================================  ====================  ====================  ======

A skew is the capture register's insertion less the launch register's, on
the worst setup and hold paths across the crossing, so a negative figure is
a capture clock that arrives early.

The neighbours' trees should reach their port registers near the block's
mean arrivals at the slow corner, from which the port budgets count: 499 ps
for ``clk_f``, 491 ps for ``clk_h`` and 487 ps for ``clk_q`` at the top's
port registers on the release route (top sign-off, ``clocks``). The report
fails on a bad case with 200 ps ahead of ``u_path3``'s clock pin (crossing
skew 155.2 ps), and on a bad case with 200 ps in the top's ``clk_h`` gate
(divided crossing skew -207.4 ps).

Power
-----

Inside each strip, M1 rails are strapped on M5 and M6, and the strip takes
its supply on M6 pins. The strip's LEF gives each M6 strap as abutting
segments, one centred on each crossing of the top's M7 strap of the same net,
so that a drop analysis that sinks a block's current at the centre of each
pin shape puts it where the top's vias land. If your M7 straps stand
elsewhere, keep the segments' centres on them or analyse the drop with the
strips' own grid. The grid of the top is built as follows:

* M1 rails doubled on M2, with M5 and M6 straps at a 5.4 um pitch, wherever
  the top has rows. The east band column has an M5 pair of its own.
* M5 straps at a 1.35 um pitch over each Gram store, onto its M4 supply pins.
* M7 straps 0.544 um wide, each rail every 10.8 um, over the whole block,
  crossing every strip at the same points of its width. They drop onto the M6 supply pins of the strips and, through the M5
  and M6 straps, onto the M4 supply pins of the memories.
* M8 straps 1.6 um wide, each rail every 10 um.
* M9 straps 1.6 um wide, each rail every 40 um and VSS 20 um from VDD. M9 is
  the supply pin layer of the block, with a strap of each rail on every bump
  column.

The block assumes bumps 40 um apart on each rail, along the M9 straps. VDD
bumps are centred at x = 29.296 + 40i um (i = 0 to 6) and y = 12.151 + 40j um
(j = 0 to 10), and VSS bumps at x = 9.296 + 40i um and y = 32.151 + 40j um
(j = 0 to 9), which gives 77 VDD and 70 VSS bumps. Sign-off's drop analysis
feeds each bump at five points 3.2 um apart across its 16 um pad (385 VDD and
350 VSS feed points, listed in ``signoff/stilbite_dpd.power.toml``). If your
bump map differs, the drop of the top must be analysed again with your feed
points.

The 3% static drop of the specification is shared between the levels as
follows.

================  ========================================  =======  ===============  ===========================================
level             from                                      share    measured         run
================  ========================================  =======  ===============  ===========================================
``dpd_path``      the partition's M6 pins to its cells      0.5%     0.46% (3.19 mV)  path sign-off, release run
``stilbite_dpd``  the bumps to the partition pins and the   2.5%     1.73% VSS,       top sign-off, release run, worst
                  cells of the top                                   1.30% VDD        at the Gram stores in the south-east
                                                                                      corner
================  ========================================  =======  ===============  ===========================================

Both shares are met. The worst point of the top is at the Gram stores in the
south-east corner (12.1 mV on VSS), the densest load of the block, which is
why M8 carries each rail every 10 um and the stores have M5 straps of their
own; with M8 every 20 um and the core's straps alone, the third route read
3.04% there.

A partition draws 28.6 mW in the workload (path sign-off, release run). The
top's sign-off reads 304.3 mW in the same workload, counting each of the
eight partitions at the 28.6 mW of its own run and the memories at what their
typical Liberty view and the sign-off configuration state, so that figure is
an estimate. Activity comes from a simulation without cell delays, so glitch
power is left out.

Test
----

The block has 36 scan chains. Each strip carries four, each through one
quarter of the strip from its west end to its east end, and the top has four
of its own, one for each gated branch, so that no link crosses the skew
between branches.

=====================================  ===========================================
``scan_in`` and ``scan_out`` bits      chain
=====================================  ===========================================
[4p+3:4p]                              the four chains of path p
[32]                                   registers of the top on ``clk_q``
[33]                                   registers of the top on ``clk_h``
[34]                                   registers of the top on ``clk_f``
[35]                                   registers of the top on ``pclk``
=====================================  ===========================================

In ``shift`` mode ``scan_en`` and ``test_mode`` are high. ``test_mode`` opens
the test-enable pin of the divider gates, so ``clk_h`` and ``clk_q`` follow
``clk_f``. The tester drives ``clk_f`` and ``pclk`` at 100 MHz. Every port has
4 ns of the 10 ns period as input and output delay, on ``clk_f`` for chains 0
to 34 and the sample ports, and on ``pclk`` for chain 35 and the APB ports.
``rst_n``, ``presetn`` and the paths between ``clk_f`` and ``pclk`` are
bounded to one shift period with no hold check. The constraints have no
capture mode.

In ``func`` mode ``scan_en`` and ``test_mode`` are held low, and the scan
ports are static test pins. The setup arc of the ASAP7 scan flop at its scan
input is unconditional, so the ports would still be timed at 1228.8 MHz.
They are bounded instead with ``set_max_delay -ignore_clock_latency`` and no
hold check, to one ``clk_f`` period (813.802 ps) from a port, to 325 ps of it
inside each partition, and to the rest (488.802 ps) from a ``scan_in`` port to
a partition's scan pin, so that the levels together keep the period. Hold
``scan_in`` still and leave ``scan_out`` unread while ``scan_en`` is low.

The four chains of the routed partition and the 36 chains of the routed top
(1,391 bits each, 32 of the chains through the strips) shift with no
mismatch in ``make scan-shift`` on the release route, and a chain with a
broken link fails it.

Spare cells
-----------

From release 1.2 each level carries 30 groups of spare cells for metal-only
ECOs: two scan flops (``SDFHx1``), two each of ``INVx1``, ``BUFx2``,
``NAND2x1`` and ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``,
``XOR2x2`` and ``XNOR2x2``, and a tie-low and a tie-high cell, in two rows
of 3.618 um (:doc:`plan`, "Spare cells"). The partition's groups stand in
ten columns along each band lane, the top's in the south region. The
channels and band columns hold none. Every cell is named
``spare_gNN_...`` and is fixed (``FIRM``).

Every input of a group is on its tie-low net ``spare_gNN_zero``, and every
output is open. Each spare flop's clock pin is on a leaf of a divider gate's
tree or on a clock port, never behind a functional clock gate, and no spare
flop is on a scan chain. To use spare cells in a metal-only ECO:

* Take a spare flop whose clock and gate are those of the new register, or
  move its clock pin to a leaf of that clock's tree. A register behind a
  gated branch clocks only while the gate is open.
* Disconnect the inputs you need from the tie net and leave the tie cells
  in place for the inputs that stay tied.
* Stitch a new register into the nearest chain of its clock, and list it in
  the scan-shift run.
* Clear the cell's do-not-touch mark before editing it in OpenDB, which
  otherwise refuses the connection.

The map of every group (place, region) and of each spare flop's clock and
gate is :doc:`spare_cells`, which ``make spare-map`` writes from the final
databases of both levels.

Memory models
-------------

The kit has a single Liberty view of the memories, the typical one, which
stands in for every corner. The constraints derate the memories 10% each way,
and the Liberty views of the top leave that derate out. Every figure that
times the memories is therefore an estimate. That covers the internal timing
of the top, the hold buffers ahead of the memory inputs, and the ``clk_f``
arcs through the load of the memory clock pins. The top registers every input
and output of each memory, and no port arc starts or ends at a memory pin.

Views
-----

``make handoff`` builds every view in ``build/handoff`` from the routed
layouts and reads each one back. None is committed, because each is rebuilt
from the RTL, the scripts and the kit. :doc:`handoff` says where each view
comes from, what was read back and what you must apply yourself (the
multicycle paths of the band ports, which the Liberty views cannot carry, and
the reference pins of the stand-alone SDC).

==================  ==============================================================
view                contents
==================  ==============================================================
GDS                 the top level with the eight partitions merged in
LEF                 the abstract of the top, with M1 to M9 blocked over the block
Liberty             one view for each corner (slow, fast, typical)
netlist             the final Verilog of each level, without and with power pins
SPEF                one extraction of each level, read at every corner
SDC                 the ``func`` and ``shift`` constraints, written to stand alone
==================  ==============================================================

The views of release 1.2 (``make handoff`` within ``make signoff`` on a
clean clone at commit 816e3b3, the layout of d842ed4) pass all 17 read-back
checks: both LEFs against their GDS (1,877 and 359 pins, the partition's
supply straps as pieces that tile their GDS pin shapes), the Liberty views
read by OpenSTA, the top's Liberty within 0.0 ps of OpenSTA on the routed top
at the slow, fast and typical corners (10 ports, 30 figures each), the
netlists, the SPEF and the stand-alone SDC of each mode at both levels. The
top's clocked output arcs are OpenSTA's timing of the routed top at each load
of the axis; the partition's views, which the top's sign-off reads, are up
to 3.9 ps early on clock-to-output at loads up to 5.76 fF (``handoff.rst``,
"Liberty").
Every figure that times the memories is an estimate (`Memory models`_).

Open items
----------

What stays open in release 1.2:

* The top's detailed routing starts from global-route overflow (8 at the
  drt stage and 5 at the ECO's reroute on the release route) and ends with
  none; sign-off's routing check passes.
* The memories have typical views only.
