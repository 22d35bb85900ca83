Integration notes
=================

``stilbite_dpd`` is a hard macro for the radio-unit chip. It sits between the
crest-factor block on its west side and the upconverter on its east side, takes
band-selective feedback from the shared observation receiver on its south side,
and is controlled by firmware over APB from the north. This page lists what you
must provide around it and what it hands over.

Views
-----

``make`` builds every view from this repository and the installed tools. None
is committed, because every one of them is rebuilt from the RTL, the scripts
and the kit.

============================  =====================================================
view                          what it is
============================  =====================================================
GDS                           the top level with the eight partitions merged
LEF                           the top level's abstract, pins on the sides below
Liberty                       one file a corner, written in a session of its own
netlist                       the final Verilog of each level
SPEF                          extracted parasitics of each level and corner
SDC                           ``constraints/stilbite_dpd.func.sdc`` and ``.shift.sdc``
============================  =====================================================

``make handoff`` collects them in ``build/handoff``. Both levels are routed
and streamed; the README says which checks each level passes.

Clocks and timing budgets
-------------------------

You provide ``clk_f`` at 1228.8 MHz with the insertion delay that the
neighbours set: the block's tree is built to a common sink arrival within
590 ps of the ``clk_f`` port for ``clk_f`` and 700 ps for the divided clocks.
``pclk`` is asynchronous to the rest.

The port budgets of the specification apply from the mean clock arrival at the
block's registers, so the neighbours' budgets must be written against the same
reference.

=============================  ========  ===============  ===============
ports                          clock     input delay      output delay
=============================  ========  ===============  ===============
``cfr_a_*``                    ``clk_h`` 650 ps           730 ps
``cfr_b_*``, ``cfr_c_*``       ``clk_q`` 1,300 ps         1,465 ps
``fb_a_*``                     ``clk_h`` 895 ps           730 ps
``fb_b_*``, ``fb_c_*``         ``clk_q`` 1,790 ps         1,465 ps
``uc_a_*``                     ``clk_h``                  730 ps
``uc_b_*``, ``uc_c_*``         ``clk_q``                  1,465 ps
``sync``                       ``clk_f`` 0 to 325 ps
``scan_in``, ``scan_out``      ``clk_f`` 0 to 325 ps        0 to 325 ps
``apb_*``, ``irq``             ``pclk``  5 ns             5 ns
=============================  ========  ===============  ===============

``sync`` has no budget in the specification. The block assumes 0 to 325 ps
(40% of the ``clk_f`` period) and you must confirm that the source meets it,
because a late ``sync`` shifts every divided clock by one ``clk_f`` cycle
against the crest-factor block, and no check inside the block can see that.
``rst_n`` and ``presetn`` are asynchronous and are synchronized inside.

The scan ports carry no data in functional mode, but they are timed there
with the same 325 ps so that every port has a budget. The chains of the
northern strips cross the whole stack and miss that budget (see the README);
hold ``scan_in`` still and leave ``scan_out`` unread while ``scan_en`` is low.
In ``shift`` mode every port has 4 ns of the 10 ns shift period.

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Phase and bring-up
------------------

The block's ``clk_h`` and ``clk_q`` are made inside it from ``clk_f`` and take
their phase from ``sync``. A ``sync`` sampled at the port on ``clk_f`` edge t0
gives ``clk_q`` rising edges at t0 + 7 + 4j in all nine dividers, so the
crest-factor block and the upconverter must derive their band clocks from the
same ``sync`` with the same offset. Bring the block up in the order of
:doc:`interface` (``clk_f``, one ``sync``, then the resets), and keep
``OUT_ENABLE`` low until every path has a committed coefficient set.

Power
-----

The top grid uses M7 to M9 and expects bumps at a 40 um pitch on each rail. The
3% static drop of the specification is shared as 0.5% inside a partition and
2.5% from the bumps to the partition pins and the top's cells.
