Divider phase on the final netlists
===================================

``make divider-phase-netlist`` runs the divider phase bench of the RTL,
``tests/divider_phase_tb.sv``, on the top's final netlist with the
partition's final netlist in all eight places. It uses the same stimulus and
checks, and the same verdict. The bench is compiled with ``NETLIST`` defined,
so that it probes the GCLK pin of each original ``u_divider/u_gate_h/u_icg``
and ``u_gate_q/u_icg`` cell and the slip flops instead of the RTL signals.
``scripts/divider_phase_netlist.sh`` builds the cell models from the kit's
Liberty as the scan shift does, with the ICG models in ``tests`` and the
memory models in ``sim``, and compiles with Verilator. Every flop and latch
starts from a random value (seed 1), not from Verilator's zeros. The
simulation has no delays, so the clock tree between ``clk_f`` and the gates
adds nothing, and being in phase means rising on the same ``clk_f`` edge.
``scan_en`` and ``test_mode`` stay low.

The netlists were read from ``build/flow`` of the project's build:

==========================  ======================  ============  ==========================================
netlist                     written (UTC)           sha256        route
==========================  ======================  ============  ==========================================
``dpd_path/final.v``        21 December, 00:50      03c050ac79ec  partition ECO 2 (b857032), by its stage times
``stilbite_dpd/final.v``    21 December, 02:51      e42adf857351  top layout 7 (2ef76e5) taken through detailed
                                                                  routing, by its stage times
``stilbite_dpd/final.v``    20 December, 16:23      not kept      the earlier route, replaced at 02:51
==========================  ======================  ============  ==========================================

Results
-------

The make target passed on the new top netlist in 9 min 16 s:

==========================================  ==============================================  =========
run                                         result                                          time
==========================================  ==============================================  =========
new top with the partition                  DIVIDER PHASE PASS, 1,000 edges, 0 mismatches   270 s
bad case, ``u_path3``'s sync a cycle late   DIVIDER PHASE FAIL, 1,501 mismatches, all on    286 s
                                            path 3
==========================================  ==============================================  =========

Almost all of the time goes to Verilator's conversion and the C++ build
(269 and 286 s). Each simulation runs in under a second. Both runs checked
four syncs, the first one before the resets are released and three in
traffic, which move the phase by one, none and two ``clk_f`` cycles. The
two slip pulses came where they were expected. Seeds 2 to 11 also pass on
the same build.

The bad case puts one more flop, clocked by ``u_path3``'s own ``clk_f``,
between the top's ``sync_path[3]`` and the partition's ``sync`` pin in a
copy of the top netlist. That divider then runs one ``clk_f`` cycle behind
the other eight, and ``clk_h``, ``clk_q`` and ``sync_slip`` of path 3 miss
from the first edge checked after the first sync. The make target also checks that
no other divider has a mismatch.

The earlier top netlist could not be read. Eighteen instances, the clock
root buffer and the trunk buffers, have the names of their own output nets
(``clk_f_root`` and ``clk_f_trunk_1`` to ``clk_f_trunk_17``). The script
refuses such a netlist and ends with ``DIVIDER PHASE FAIL: netlists not
usable``. It was tried once on a copy of that netlist with those 18
instances renamed, only to develop the script. That copy passed with 0
mismatches, and its bad case failed on path 3 alone. This is no result for
the earlier route.

The first build of that copy took 17 minutes. Verilator spent 514 of the
731 s of conversion in its data-flow graph passes, so the script now turns
them off with ``-fno-dfg``. That build showed another problem: Verilator
keeps running after ``$finish`` to the end of the time step. The bench
printed ``DIVIDER PHASE PASS`` and then ``DIVIDER PHASE FAIL``, so the fail
branch is now an ``else``. The RTL run gives the same verdict and counts as before.

Not run
-------

- Timing. A zero-delay simulation shows which ``clk_f`` edge each gate
  passes, not when. Insertion delay and skew between the dividers belong to
  the flat timing report.
- Unknown values. Verilator has two states, so random start values stand in
  for X. ``make fourstate`` covers the start from X at RTL.
- Test mode and scan shift through the dividers.
- CI and ``make signoff``. The target needs the final netlists of both
  levels, and neither list runs it yet.
- The default paths in a checkout without a routed build. There the target
  fails with ``DIVIDER PHASE FAIL: build/flow/stilbite_dpd/final.v is
  missing``.

Third route
-----------

On the top's final netlist of the third route (flow of commit 6264fd9,
``stilbite_dpd/final.v`` written 21 December 08:12 UTC, sha256 38951f6fbc73)
with the same partition netlist (03c050ac79ec), ``make
divider-phase-netlist`` passed: 1,000 edges compared in 9 dividers, 2 slip
pulses, 0 mismatches; the bad case failed with 1,501 mismatches, all on path
3 (313 s).

Fourth route
------------

On the top's final netlist of the fourth route (flow of commit 8d41c2a,
``stilbite_dpd/final.v`` written 21 December 13:42 UTC, sha256 a3d13633cc22)
with the same partition netlist (03c050ac79ec), ``make
divider-phase-netlist`` passed: 1,000 edges compared in 9 dividers, 2 slip
pulses, 0 mismatches; the bad case failed with 1,501 mismatches, all on path
3 (313 s).

Fifth route
-----------

On the top's final netlist of the fifth route (flow of commit 0a9ea50,
``stilbite_dpd/final.v`` written 21 December 17:37 UTC, sha256 e4370f8b2066)
with the same partition netlist (03c050ac79ec), ``make
divider-phase-netlist`` passed: 1,000 edges compared in 9 dividers, 2 slip
pulses, 0 mismatches; the bad case failed with 1,501 mismatches, all on path
3.

The final stage's reroute of the last nets (the flow of 975c0b3, run at
d13817c) changes wires only: its ``final.v`` is the same file (sha256
e4370f8b2066), and ``make divider-phase-netlist`` at d13817c on the
signed-off top (22 December, 00:38 to 00:46 UTC) passed again with 1,000 edges
compared in 9 dividers, 2 slip pulses and 0 mismatches, its bad case failing
on path 3 alone (1,501 mismatches).

Release route
-------------

On the top's final netlist of the release run (``make signoff`` from a clean
checkout of commit 1c3d039; ``stilbite_dpd/final.v`` sha256 b15c26c68548)
with the partition netlist of the same run, which is the same file as
before (03c050ac79ec), ``make divider-phase-netlist`` (22 December, 16:50 to
16:58 UTC) passed: 1,000 edges compared in 9 dividers, 2 slip pulses, 0
mismatches. Its bad case, with path 3's ``sync`` taken from a flop a
``clk_f`` cycle late, failed with 1,501 mismatches, all on path 3.
