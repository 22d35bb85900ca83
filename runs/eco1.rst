ECO 1: run outcomes on the released top
=======================================

ECO 1 changes the top's APB interrupt logic so that a capture or Gram run
that ``rst_n`` ends raises an aborted event, not its done event
(:doc:`../doc/interface`, "Run events"; :doc:`../doc/plan`, "Run outcomes").
It is made on the released top's final database, with the partition and every
other released cell left where they are.

The patch
---------

``eco/eco1/rtl.patch`` adds one module (``run_outcome``, two instances) and
changes three (``apb_slave``, ``apb_regfile``, ``stilbite_dpd``): 139 lines
added and 17 removed. The bench patch ``eco/eco1/tb.patch`` widens the 1.0
bench's model of the interrupt registers and adds four tests (``run_abort``,
``run_end``, ``gram_end``, ``run_back_to_back``), written from the changed
specification by an author who did not write the RTL patch.
``make layout-eco1`` applies it to a copy under ``build/eco1/src``,
synthesizes the copy with the top's own script (``flow/synth.tcl``), and runs
the stages of ``flow/eco1.mk``:

==========  ==================================================================================
stage       what it does
==========  ==================================================================================
patch       ``scripts/eco_patch.py`` compares each register input, memory input and output
            of the new netlist with the released synthesis, by structure, over every input
            where a cone has at most 16 leaves, and otherwise by ABC's ``cec``; it copies the
            cones of the changed ones into the released layout's netlist, reusing a released
            net only where it is proved equal, and sweeps the gates left without loads
edit        creates the cells and nets by name, rewires the changed register inputs, removes
            the dropped registers and joins their scan chain around them, places each new
            cell in the nearest stretch of fill beside the cells that it joins (taking out
            only the fill under it), hangs each new register on the clock leaf, scan enable
            and chain of the nearest released register of its clock, and takes up the wires
            of every net whose pins changed; no released cell moves
setup       slow corner alone: setup repair of the new cells, every released cell and net
            held
hold        fast corner alone, shift constraints with ``scan_en`` low as the released eco
            stage: hold repair of the new cells
route       a global route of every net, then detailed routing of the nets without wires,
            every other net's guides cleared and its wires held; the signal nets of any
            violation that the router's check leaves are taken up and routed again
gds, frozen the final views and GDS as the flow writes them, and the frozen table's
            exceptions from the stages' records
==========  ==================================================================================

The run
-------

The stages ran on the release run's build of 1.0 (``make signoff`` from a
clean checkout of 1c3d039, whose top ``final.odb`` they start from), at commit
00de65e, on 23 December 2026. Its route stage wrote the final database, DEF,
netlists and SPEF and then stopped on reading the SPEF back for the fast
corner, which its session had not loaded (STA-0107); commit 9d5d03e writes
the views without that read, and the GDS and frozen stages ran on the views
as written. Their own lines:

.. code-block:: text

   eco_patch: endpoint comparisons: 5992 by structure, 5 different on random vectors, 12 over every input, 286 by ABC
   eco_patch: patch: 136 new gates, 24 new registers, 5 register inputs rewired, 2 registers removed, 24 gates swept
   eco: removed u_apb/capture_busy_last$_SDFF_PN0_, its chain joined around it
   eco: 160 cells placed, 197 fill cells taken out
   eco: 289 nets changed, wires of 129 taken up
   eco: setup inserted 0 cells
   eco: hold inserted 0 cells
   eco: attempt 1, 289 nets to route, guides of 34345 other nets cleared, their wires held
   eco: detailed routing ended on attempt 1 with no violation on a signal net

The route stage took 1,784 s on eight threads, almost all of it in the
detailed router, which visits the whole die on every pass however few nets it
routes. The router's check still lists 23 entries, every one a clock wire
against its non-default spacing beside a rail or a divider gate, as in the
released layout's own check (README, weaknesses). The global route before it
is CUGR's route of every net, which ends with a total overflow of 38; it
writes no congestion report in this mode, so whether any of it lies on a
changed net is not shown.

Three earlier attempts decided the present form:

* The first patch reused a released net wherever random vectors gave it the
  same function as a net of the new netlist. Sign-off's ``equiv`` found 8
  registers whose next state differed: the reused decode nets differed only
  where 14 address bits take one value, which 4,096 random vectors never hit.
  A released net is now reused only where the cones are equal in structure
  or over every input, and a register counts as unchanged only when ABC
  proves it; ``equiv`` then passed before routing.
* New cells placed in fill with no gap left 23 router violations after 20
  passes (42 min), and with one site on each side, 6 violations on signal
  nets, each at a pin of a new register against a held wire on M2. Routing
  those nets again, then with the nets of the cells around them, met the
  same places each time (about 30 min a pass). Three sites of fill on each
  side of a new register routed clean on the first pass.
* A first outcome design kept a flag on ``pclk`` and levels that the next
  start cleared. The review found the race of R-1 (:doc:`../doc/design_review`);
  the toggles also kept the APB response logic out of the patch, which had
  grown to 394 gates with the flag's refusal.

Sign-off
--------

``signoff run signoff/stilbite_dpd_eco1.toml -j 8 --record`` on these
results (23 December, 02:48 to 03:17 UTC) ends with ``SIGNOFF PASS
stilbite_dpd_eco1: 31 passed; not applicable: antenna, faults, record``.
``--release`` on the same results (03:18 to 03:48 UTC) ends with ``SIGNOFF
PASS stilbite_dpd_eco1: 32 passed; not applicable: antenna, faults``, with
``lock`` and ``record`` (21 figures within 2% of ``runs/signoff.csv``). Its
figures against the whole sign-off run of 1.0's release run:

===================================  ==================  ==================
figure                               1.0 (release run)   1.1 (ECO 1)
===================================  ==================  ==================
setup at SS, ``func``                +158.8 ps           +158.7 ps
hold at FF, ``func`` and ``shift``   +6.7 ps             +6.7 ps
setup at SS, ``shift``               +5,338.9 ps         +5,305.4 ps
DRC, router violations               0, 0                0, 0
static drop                          1.73%               1.73%
power                                304.3 mW            304.3 mW
clock slew, skew, port skew          58.0, 63.4, 16.1    58.0, 63.3, 17.3
placed cells, registers              30,650, 2,138       30,784, 2,160
wire                                 361,801 um          364,346 um
cells added, removed, moved          n/a                 160, 26, 0
nets rerouted                        n/a                 315
===================================  ==================  ==================

The frozen comparison against 1.0's final database passes with only its
exceptions: the 2 dropped registers and 24 swept gates (placement), and the 24
new registers with the 2 dropped ones (clock tree sinks). No released cell
moved or changed size. The 197 fill cells taken out are not exceptions:
sign-off's placement comparison leaves fill out, so an exception for them
would match no change and fail; they stand as comments in the frozen table.

The project's own scripts on the ECO'd top
------------------------------------------

================================  ==================================================================
check                             result
================================  ==================================================================
flat timing, ``func``             SS setup +51.5 ps, hold +29.2 ps; FF setup +376.6, hold +4.6; no
                                  clock plan miss; both bad cases fail as they must
flat timing, ``shift``            SS +5,305.4 / +31.8 ps, FF +5,484.5 / +10.3 ps (1.0: +5,338.9 /
                                  +32.9, +5,503.2 / +10.5)
scan shift                        36 chains, 0 mismatches; chain 32 (``clk_q``) 1,335 flops (1,327
                                  in 1.0), chain 35 (``pclk``) 199 (185); chain 35 broken fails
                                  alone
targets                           SLVT 0.1% flat, 1,871 hold buffers ahead of 2,076 memory inputs
                                  (at most 4); the bad case fails
divider phase on the netlists     passes; the late sync of path 3 fails on path 3 alone
four-state run of the 1.1 RTL     passes
hand-off views of 1.1             at 07e56e0 every read-back passes (LEF against GDS, LEF and pins
                                  equal 1.0's for all 1,877 pins, the moved-pin case fails, Liberty
                                  within 1.3 ps at SS and 1.2 at FF, netlists, SPEF, stand-alone SDC
                                  28,422 ``func`` and 12,113 ``shift`` slacks within 0.05 ps); at
                                  00de65e the SDC failed (see below)
================================  ==================================================================

Not run or not shown
--------------------

Zero global-route overflow on the changed nets is not shown (see above):
CUGR reports a total wire overflow of 38 on 226 nets over the whole die and
names none of them, and the usage that it leaves in the database's GCell
grid exceeds capacity in 3,746 GCells, which does not reproduce that total
(a scratch session on the route stage's input, 23 December 2026).

Hand-off read-back of the stand-alone SDC
-----------------------------------------

At 00de65e the 1.1 hand-off failed one read-back: the stand-alone SDC gave
1,475 ``func`` and 862 ``shift`` slacks that differed from the reference
slacks by more than 0.05 ps, by up to 0.38 ps at the ``pclk`` ports and by up
to 134 ps inside (``u_gram_outcome/ran`` to ``done_toggle``). A path report
in each session (23 December, 04:25 UTC) showed the cause on the reference
side: the session that writes the reference slacks read ``final.odb`` with
``final.spef``, and OpenROAD's SPEF reader warned STA-1650 for every pin of
a new cell (``u_capture_outcome/eco1__26_`` and the like) and timed their
nets with part of their wire (``u_capture_outcome/eco1__25_/Y`` at 0.38 fF
where the read-back had 5.64 fF). The ECO stage creates its cells in the
database's top module under flat names, while 1.0's cells stand in 65
modules, and the reader looks such a name up through the modules. The same
SPEF on the netlist ``final.v``, in OpenROAD or OpenSTA, annotates every net,
and gives the read-back's slacks (2,889.69 and 2,823.56 ps on the two paths
in both).

From 07e56e0 the top's SDC and Liberty sessions of 1.1 read the netlist
(``HANDOFF_FROM=netlist`` in ``make handoff-eco1``), and every hand-off
session stops when a driver is annotated to only some of its loads. On the
ECO'd database that stop fires (103 drivers); on 1.0's databases of both
levels it passes, and their SDC and Liberty views came out as before (the
Liberty byte for byte, the SDC but for its date line and the order of two
derate lines). ``make handoff-eco1`` at 07e56e0 on the ECO's results then
passed every check (table above).

Release run of 1.1
------------------

``make signoff`` on a clean clone of commit 07e56e0 with an empty build
folder (23 December 2026, from 04:41 UTC, 15 cores) is the release run of
1.1. It built 1.0 at both levels, then ECO 1, and ran every sign-off run and
own script:

==========================  ========  ===============  ========  ================================================================================================
step                        lane      from - to (s)     seconds  result
==========================  ========  ===============  ========  ================================================================================================
layout-path                 layout    0 - 3154            3,154  pass
fourstate                   sim       0 - 33                 33  pass
divider-phase               sim       33 - 41                 8  pass
short-reset                 sim       41 - 236              195  pass
ref-select-proof            sim       236 - 239               3  pass
fourstate-eco1              sim       239 - 272              33  pass
layout-top                  layout    3154 - 11795        8,641  pass
signoff-path                path      3155 - 3614           459  pass: SIGNOFF PASS, 27 checks
signoff-top                 layout    11795 - 14191       2,396  pass: SIGNOFF PASS, 30 checks
layout-eco1                 path      11796 - 14713       2,917  pass: 160 cells placed, 289 nets routed clean in one pass
scan-shift                  final     11796 - 12137         341  pass
flat-timing                 final     12137 - 13705       1,568  pass: func SS +51.5 / +29.2, FF +376.6 / +4.6; shift SS +5,338.9 / +32.9, FF +5,503.2 / +10.5
targets                     final     13705 - 13716          11  pass
divider-phase-netlist       final     13716 - 14122         406  pass
handoff                     final     14122 - 14961         839  pass: every read-back passes
signoff-eco1                layout    14714 - 16469       1,755  pass: SIGNOFF PASS, 31 checks
scan-shift-eco1             final     14961 - 15506         545  pass: 36 chains, 0 mismatches; chain 35 broken fails alone
flat-timing-eco1            final     15506 - 17181       1,675  pass: func SS +51.5 / +29.2, FF +376.6 / +4.6; shift SS +5,305.4 / +31.8, FF +5,484.5 / +10.3
targets-eco1                final     17181 - 17194          13  pass
divider-phase-netlist-eco1  final     17194 - 17620         426  pass
handoff-eco1                final     17620 - 18251         631  pass: 11 of 11 read-backs; moved-pin case fails
==========================  ========  ===============  ========  ================================================================================================

Total wall time 18,251 s (5 h 4 min); ``make signoff: every step passed``.
The sign-off runs end with ``SIGNOFF PASS dpd_path: 27 passed``, ``SIGNOFF
PASS stilbite_dpd: 30 passed`` and ``SIGNOFF PASS stilbite_dpd_eco1: 31
passed; not applicable: antenna, faults, record``. ``signoff run
signoff/NAME.toml --release`` on the same results, from the same checkout
with the locked limits beside it, each level once its whole run had ended:
``dpd_path`` 05:53 to 06:04 UTC, SIGNOFF PASS, 28 checks;
``stilbite_dpd`` 08:38 to 09:29, SIGNOFF PASS, 31 checks;
``stilbite_dpd_eco1`` 09:18 to 10:13, SIGNOFF PASS, 32 checks; ``lock`` and ``record`` among the checks at
each level.

The partition's and the 1.0 top's final database, DEF and netlist are byte
for byte those of 1.0's release run, their SPEF differ only in the date
line, and their GDS only in the date fields of the library and structure
headers. The ECO stages, on five threads here against eight in the run of
00de65e (the route stage took 2,706 s against 1,784), wrote the same
``final.odb``, ``final.def`` and ``final.v`` byte for byte, the same GDS but
for its dates, and the same frozen table, so every 1.1 figure of the tables
above stands as recorded, and ``--record`` left ``runs/signoff.csv`` as it
was at all three levels.
