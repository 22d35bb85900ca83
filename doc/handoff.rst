Hand-off views
==============

``make handoff`` builds every view that you receive for ``stilbite_dpd`` and
for its hardened partition ``dpd_path`` into ``build/handoff``, from the routed
databases of the flow (``build/flow/<level>/final.*``), and then reads each
view back once. ``make handoff-check`` does the same from the routed results as
they stand, without running the flow first. Every step that runs a tool is
content-hashed like the flow's stages: a second run with unchanged inputs does
nothing.

What you receive
----------------

=================================  ==============================================================
file in ``build/handoff``          where it comes from
=================================  ==============================================================
``stilbite_dpd.gds``               the top's final GDS, streamed by the flow, the eight
                                   partitions and 22 memories merged in (a copy)
``dpd_path.gds``                   the partition's final GDS (a copy)
``stilbite_dpd.lef``               ``write_abstract_lef -bloat_occupied_layers`` on the top's
                                   ``final.odb``, in an OpenROAD session of its own: every layer
                                   that the top uses (M1 to M9) is blocked whole
``dpd_path.lef``                   the partition's abstract stage (``views_final``), as the top
                                   read it: M1 to M6 blocked whole, the top routes over it on M7
``stilbite_dpd_<corner>.lib``      ``write_timing_model`` on the routed top, one OpenROAD session
                                   a corner (slow, fast, typical) with that corner alone loaded,
                                   its clocked output tables measured again in a second session
``dpd_path_<corner>.lib``          the partition's abstract stage, written the same way
``<level>.v``, ``<level>_pg.v``    the final netlists of each level, without and with power pins
``<level>.spef``                   the flow's extraction of each level (see below)
``<level>.func.sdc``,              the constraints of each mode, written by OpenSTA after reading
``<level>.shift.sdc``              ``constraints/<level>.<mode>.sdc`` on the routed database
``check.txt``                      what the read-back compared, and the figures
=================================  ==============================================================

Liberty
~~~~~~~

Each Liberty view is written in a session with one corner loaded: with several
loaded, ``write_timing_model`` gives every view the slow corner's
clock-to-output. The session reads the routed database and its SPEF, propagates
the clocks and keeps only the clocks defined on ports, ``clk_f`` (813.802 ps)
and, at the top, ``pclk`` (10 ns). Port delays, loads, derates and
``set_driving_cell`` are left out, since you apply your own, and a driving cell
would be counted into every arc (25 ps on ASAP7).

``write_timing_model`` drops every arc of a clock generated on an inner pin, so
the views carry no ``clk_h`` or ``clk_q``: their registers are timed from
``clk_f`` through the divider gates. Apply the multicycle paths that the top
applies to its partitions: 2 ``clk_f`` cycles (setup, counted at the capturing
end for inputs and the launching end for outputs, hold one less) for the ports
on ``clk_h`` (``cfr_a_*``, ``uc_a_*``, ``fb_a_*``) and 4 for those on ``clk_q``
(bands B and C). Setup and hold are given for an ideal input edge at the pin,
the clock-to-output delays against the load on the pin. Both views list the
supply ports ``VDD`` and ``VSS`` as plain pins without arcs, as
``write_timing_model`` writes them.

``write_timing_model`` builds each clocked output arc from the arrival at the
port with no load on it, plus the port driver's own table along the load axis
less its delay at the net's load: the wire inside the block is left out of the
load, and its delay stays that of an unloaded port. Where an output buffer
drives a long wire to its pin, the arc comes out early: in the release run of
1.2, ``apb_prdata[0]`` (a ``BUFx2`` over 7.8 fF of wire) read 577.4 ps at
5.76 fF in the slow view against 598.6 ps timed on the routed top, and
``apb_prdata[10]`` 30.1 ps early. The top's views are therefore finished in a
second session a corner (``HANDOFF_STEP=outputs`` of
``flow/stilbite_dpd/handoff.tcl``): for each load of the axis, every clocked
output carries that load, the extraction is read again (OpenSTA keeps a
driver's reduced parasitics and delay once found, and a later ``set_load``
alone does not change them), and each table takes OpenSTA's worst arrival at
the port from its clock's rising edge, and the port's slew. A table whose delay
or slew does not grow with the load stops the step, as stale timing. The
header of each view notes the number of tables measured and the largest change.

The partition's views are those of its abstract stage, which the top's layout
and sign-off read, and are written by ``write_timing_model`` alone: they carry
the same error. Measured the same way on the routed partition at the slow
corner (a probe, not part of the flow), its clock-to-output tables are up to
3.9 ps early at 1.44 to 5.76 fF (``ref_c_tdata[27]``, ``in_a_tready``) and
16.4 ps at 92.16 fF. The top's flat timing (``make flat-timing``), which reads
the partitions as their netlist and SPEF, does not rest on them.

At the top, the eight partitions are read through their own Liberty view of the
same corner and their LEF, and the 22 memories (``fakeram_256x64``,
``fakeregfile_128x64``) through the kit's only view, the typical one, at every
corner. **Every figure of the top that rests on the memories is therefore an
estimate**, and the views drop the constraints' 10% memory derate. The
Liberty's header comment says so. No port arc of the top's view starts or ends
at a memory pin, since the top registers every memory's inputs and outputs
(each port's cone is traced to the memories' pins while the view is written);
the memories bear on the top's internal paths, which the view does not carry
and which the top's own timing holds as an estimate, and on the ``clk_f``
clock-tree arcs through their clock pins' load.

SPEF
~~~~

The flow extracts each level once with OpenRCX and the kit's
``rcx_patterns.rules``, which holds a single corner (one density model). The
same extraction therefore serves the slow, fast and typical corners: read
``<level>.spef`` at each of them. For the top, read the partition's SPEF at
each placement (``read_spef -path u_path<k> dpd_path.spef``), or time the
partitions through their Liberty views.

SDC
~~~

The source constraints ``source /opt/signoff/sdc.tcl`` and count every port
budget from each clock's mean arrival at the block's registers
(``at_mean_arrival``), which you may not have. The hand-off SDC stands alone:
it is written by OpenSTA's ``write_sdc`` after the source was read on the
routed database at the slow and fast corners, with the test inputs held as the
mode says. Each budget stays a plain number against ``-reference_pin``, the
register clock pin whose latency is nearest the clock's mean at every corner,
as sign-off chose it, so the file holds at every corner. Its header lists each
reference pin with its latency and the clock's mean at both corners: a tool
without ``-reference_pin`` adds the pin's latency at its corner to each budget
of that clock. The alternative, budgets with the latency folded in, would need
one file a corner and hold only at the corner it was written for.

What was read back
------------------

``build/handoff/check.txt`` holds every comparison; ``make handoff-check-bad``
runs each check once more on a bad view of its own (``tests/cases/handoff_bad``)
and passes only when the check fails on it. A check that can't run (a missing
file, a tool that stops) fails.

LEF against GDS
  The LEF's ``SIZE`` against the GDS's ``DIEAREA`` shape and the top cell's box,
  and every LEF pin, by name, layer and rectangle, against the GDS pin shapes
  and the label of its name, read with KLayout. GDS labels without a LEF pin
  count too. ``dpd_path``: 268.380 x 36.180 um, 359 of 359 pins matched.
  ``stilbite_dpd``: 272.700 x 432.000 um, 1,877 of 1,877 pins matched.
  Bad case: a LEF pin moved 0.144 um.

Liberty read
  OpenSTA reads the three views of each level without a warning, and each
  view's pins and directions are the LEF's signal pins. Bad case: a view
  without one pin.

Liberty timing
  For one port of each interface of the top, the Liberty's setup and hold
  (inputs, ideal edge) and clock-to-output delay (outputs, 5.76 fF, a point of
  the load axis), rising and falling, against OpenSTA on the routed top read
  from its hand-off netlist and SPEF with the same clocks, at the same corner.
  The ports are ``cfr_a_tdata[0]`` (``clk_h``), ``cfr_b_tdata[0]``
  (``clk_q``), ``cfr_a_tready[0]``, ``uc_a_tdata[0]``, ``uc_c_tdata[0]``,
  ``fb_a_tdata[0]``, ``fb_b_tready``, ``apb_pwdata[0]``, ``apb_prdata[0]`` and
  ``sync``: 30 figures a corner, within 5 ps or the check fails. The load of
  every output is set before the SPEF is read and anything is timed: OpenSTA
  does not time a driver again for a later ``set_load`` on the port it drives,
  and the check, which set each port's load in turn, timed every output after
  the first with no load until release 1.2's release run (there the slow view
  of ``apb_prdata[0]``, 21.2 ps early, passed at 5.1 ps). On the release run's
  views as written by ``write_timing_model`` alone, the repaired check fails at
  21.2 ps (slow), 10.1 ps (fast) and 14.1 ps (typical). With the output
  tables measured again, the release run at 816e3b3 gives 0.0 ps at all
  three corners.
  The same figures with the partitions read flat (their netlist and SPEF at
  each placement) are listed for the record, not judged: they differ where a
  port meets a partition pin, since the partition's view is early on
  clock-to-output (see "Liberty" above): 4.2, 2.2 and 3.0 ps at slow, fast
  and typical in the same run, at ``cfr_a_tready[0]``. Keep that much margin on the outputs
  that leave a partition. Bad case: a setup arc 30 ps
  longer.

Netlists
  Yosys reads each netlist, and its ports and directions are the LEF's pins
  (the power pins in ``_pg.v`` only). ``dpd_path.v`` and ``dpd_path_pg.v`` pass.
  Bad case: an instance named after the net it drives.

SPEF
  OpenSTA reads the SPEF onto the hand-off netlist at both corners: every name
  must be found and every driver with loads annotated in full.
  ``dpd_path.spef`` passes. Bad case: a connection's pin renamed.

SDC
  The SDC holds nothing of ``/opt/signoff`` or of Tcl, OpenSTA reads it on the
  hand-off netlist and SPEF with nothing of ``sdc.tcl`` defined, and the setup
  and hold slack of every port, register input and macro pin equals, within
  0.05 ps, that of the source SDC read with ``sdc.tcl`` on the routed
  database: 31,136 slacks in ``func`` and 10,192 in ``shift`` for
  ``dpd_path``, 28,294 and 12,021 for ``stilbite_dpd``, all equal. Bad cases:
  a budget 100 ps longer, and an SDC that still sources ``sdc.tcl``.

The release route
-----------------

On release 1.2's route (``make signoff`` on a clean clone at commit 816e3b3,
the layout of d842ed4, whose whole sign-off runs give SIGNOFF PASS at both
levels), its ``make handoff`` step (24 December, 12:02 to 12:22 UTC) passes
all 17 checks: both LEFs against their GDS (359 and 1,877 pins; the
partition's M6 supply straps are written as abutting pieces, one for each
crossing of the top's M7 straps, which the check takes when they tile their
GDS pin shape exactly, and fails with one piece dropped), the six Liberty
views read, all four netlists read by Yosys, both SPEF files annotated in
full, the four stand-alone SDC files equal to the source constraints' slack
within 0.05 ps (31,136 and 10,312 slacks for ``dpd_path``, 28,392 and 12,219
for ``stilbite_dpd``), and the top's Liberty within 0.0 ps of the routed top
at all three corners (4.2, 2.2 and 3.0 ps against a flat run). Its 3,560
clocked output tables moved by up to +47.1 ps (slow), +26.9 (fast) and
+33.4 (typical) from ``write_timing_model``'s, each at ``apb_prdata[10]``
and 92.16 fF. The same step at d842ed4, before the repair, failed at 5.1 ps
on figures that were timed stale.

Release 1.0's route (``make signoff`` from a clean checkout of commit
1c3d039) passed all 17 checks with the top's Liberty within 1.3 ps of the
routed top at the slow corner and 1.2 ps at the fast and typical ones; those
output figures were read with every output after the first at no load, and
its views were written by ``write_timing_model`` alone. An earlier route named each ``clk_f`` trunk buffer after the
net that it drives, which Yosys refused and which cost the trunk wires in
the SPEF; the flow has named them apart since commit 432440a.

Release 1.1
-----------

``make handoff-eco1`` writes the views of release 1.1 into
``build/handoff_eco1``: the top's GDS, netlists, SPEF, stand-alone SDC and one
Liberty view a corner from the ECO stage's final files in ``build/eco1``, each
read back as 1.0's are, and a LEF of the ECO'd top written the same way, which
must equal 1.0's macro, pins and obstructions (a copy with one pin moved must
fail that comparison). ECO 1 keeps the partition, so its views are copies of
1.0's. The top's SDC and Liberty sessions read the ECO'd netlist
``build/eco1/final.v``, not its database: the ECO's new cells stand in the
database's top module under flat names, and OpenROAD's SPEF reader finds no
pin of them there. Every hand-off session stops when the SPEF annotates a
driver to only some of its loads. On the ECO's results of 23 December, at
commit 07e56e0, every check passes, in a run on the earlier build and again
in the release run of 1.1 (``runs/eco1.rst``, "Release run of 1.1"): the top's LEF and all 1,877 pins equal
1.0's (the moved-pin copy fails), the stand-alone SDC gives 28,422 ``func``
and 12,113 ``shift`` slacks within 0.05 ps of the reference, and the Liberty
views agree with the netlist's timing within 1.3 ps (the outputs read as
1.0's were, after the first at no load). Before that commit the
sessions read the database, and the SDC read-back failed by up to 0.38 ps at
the ``pclk`` ports (``runs/eco1.rst``, "Hand-off read-back of the
stand-alone SDC").
