Partition clock tree, routing and sign-off
==========================================

``dpd_path`` was taken from placement through the clock tree, global and
detailed routing, extraction and GDS by ``make layout-path``, and then through
the whole ``signoff run signoff/dpd_path.toml`` (``make signoff-path``). The
figures are from the commit that adds this record.

Clock tree
----------

The first tree stage ran the tree builder on ``clk_f`` with its own latency
balancing. The builder took the three divider gates for macros and balanced
their branches against the six divider registers on the port's net by putting
13 delay buffers ahead of the gates of ``clk_h`` and ``clk_q``:

.. code-block:: text

   corner  clock  registers  least_ps  mean_ps  most_ps
   slow    clk_f  2989       260.6     270.7    280.0
   slow    clk_q  1307       463.6     484.7    520.5
   slow    clk_h   785       461.5     474.2    515.7

The 200 ps between ``clk_f`` and the divided clocks turned every scan link
from a ``clk_f`` register to a divided one into a hold miss (1,511 endpoints,
-386 ps), and hold repair stopped at its buffer limit (RSZ-0060).

The tree stage now builds a tree below each gate only (``-clk_nets``), then
delays the early gates, and the divider's own registers on the port's net,
with buffers to the latest branch's mean latency. The mean is taken midway
between the slow and fast corners, since a delay buffer gains less from slow
to fast than a five-level tree does. After routing and extraction:

.. code-block:: text

   corner  clock  registers  least_ps  mean_ps  most_ps  spread_ps
   slow    clk_f  2989       204.6     217.1    226.7    22.2
   slow    clk_q  1307       201.4     217.8    245.4    44.0
   slow    clk_h   785       199.6     213.3    235.2    35.6
   fast    clk_f  2989       119.3     127.9    137.3    18.0
   fast    clk_q  1307       140.1     158.7    180.4    40.4
   fast    clk_h   785       144.0     155.6    171.9    27.9

Every register of the partition lies within 46 ps of every other at the slow
corner and within 61 ps at the fast corner, under the 80 ps of the clock plan.
The insertion delay from the partition's pin is 245 ps at most, against the
260 ps that the plan's budget gives a partition.

Routing
-------

Global routing on M2 to M6 left no overflow (M2 55% used, M3 26%, M4 31%).
Detailed routing converged to 0 violations in about 33 minutes on 8 threads.
The cells and buffers stage by stage:

=========  =======  ========  ============  ========  ========
stage      cells    buffers   area (um2)    WNS (ps)  hold (ps)
=========  =======  ========  ============  ========  ========
place      38,966   1,541     5,597.6       +78.5     n/a
cts        44,838   7,257     6,101.1       +14.3     +9.8
grt        45,123   7,542     6,121.9       +2.4      +10.0
final      45,123   7,542     6,121.9       +34.8     +4.0
=========  =======  ========  ============  ========  ========

Most of the 5,700 buffers added at the tree stage are hold buffers on scan
links between branches, which the flow times with ``scan_en`` free. The
``final`` row is timed on the layout's own extraction. The tree and global
route stages were run twice with the same scripts, and the second runs gave a
hold slack 0.1 ps apart at global route; detailed routing was not repeated.

Sign-off
--------

The whole sign-off run passes every check but two:

- ``slack``: hold in ``shift`` at FF misses by 4.8 ps at six band-A inputs
  (``in_a_tdata`` to ``u_input_a/history``, 23.5 ps in all). In ``shift`` the
  ports are timed against ``clk_f``, whose mean arrival at FF is 28 ps earlier
  than that of the ``clk_h`` registers behind them. Setup slack is +42.6 ps.
- ``record``: the first run with ``--record`` writes ``runs/signoff.csv``.

``drc`` passes with 11,685 markers in 14 rules that stock blocks break too
(the deck ran on 36 of the die's 108 windows), ``lvs`` traced every wire to
the cells' pins, ``ir`` and ``power`` pass at 28.2 mW, ``equiv``, ``rtl`` and
``gatesim`` pass on the final netlist with ``scan_en`` at 0.

ECO for the shift hold
----------------------

The ``eco`` stage (``flow/dpd_path/eco.tcl``) repairs the shift hold on the
routed database, with the fast corner alone, the shift constraints, and
``scan_en`` low with the gates free so that OpenSTA times the paths that
sign-off times. Only paths from the input ports are repaired.

Its first run freed the wires of the 104 nets that the 52 new buffers
touched and routed them incrementally. The incremental global route on the
routed database left guides that missed the pins of many untouched nets, and
the detailed router then stopped with a segmentation fault:

.. code-block:: text

   Error: u_gain_c/g_slow.u_cross/_0816_ 2 pin not visited #guides = 6
   Error: checkConnectivity break, net u_gain_a/g_fast.u_cross_second/_0583_
   bash: line 1: 22823 Segmentation fault ... flow/dpd_path/eco.tcl

The stage now takes up the wires of every net after the repair and routes
the whole strip again from a fresh global route, as the ``grt`` and ``drt``
stages do. At commit 79afd15 with the stage in the list (``make
layout-top``, which builds the partition first):

.. code-block:: text

   route: shift hold at the inputs before the repair -9.4 ps
   [INFO RSZ-0046] Found 37 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 52 hold buffers.
   [INFO DRT-0199]   Number of violations = 11736.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The stage took 22 minutes on 8 threads. The ``final`` stage's timing on the
layout's own extraction, for the route at commit 70e783f and for the second
route with the ECO:

=================  ============  ==============
figure             70e783f       second + ECO
=================  ============  ==============
setup WNS, SS      +34.8 ps      +33.6 ps
hold, func         +4.0 ps       +4.9 ps
cells              45,123        45,175
router violations  0             0
=================  ============  ==============

Editing the shared routing script (a procedure that only the top uses) made
the flow redo this partition's ``grt`` and ``drt`` stages before the ECO, so
the routed database under the ECO is a second route of the same scripts;
its detailed route took 21 minutes.

Sign-off after the ECO
----------------------

The first whole run after the ECO (``make layout-top``'s partition, then
``signoff run signoff/dpd_path.toml --record``) passed every check and failed
only on the stale ``dpd_path:slack`` row in ``signoff/pending``. With the row
removed (commit c723140, whose flow and sources are those of 432440a), the
second whole run gives:

.. code-block:: text

   SIGNOFF PASS dpd_path: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

==============================  ==============
figure                          value
==============================  ==============
setup slack, func, SS           +36.6 ps
hold slack, func and shift, FF  +4.9 ps
clock skew / port skew          52.6 / 26.2 ps
clock slew                      57.5 ps (limit 60)
clock arrival, SS               216 to 231 ps
IR drop                         0.38% (2.68 mV)
power, workload                 28.2 mW
router and deck violations      0 (11,823 stock-rule markers, 36 of 108 windows)
mutants caught                  29 of 30, 19 of 20
==============================  ==============

The hold margin inside the partition is 4.9 ps at FF. Flat timing of the top
has read hold inside a block 4 to 6 ps worse than the block alone on other
designs, so the flat report of the top (``make flat-timing``) is the check
that counts for the placed copies.
