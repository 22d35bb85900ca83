CI time
=======

CI (``.ci/run``, which runs ``make ci``) took 30m37s at 3feb0a0, its steps one
after another. Most of them do not read each other: the function checks of both
levels, the simulations and the reference select's proof read only the
sources, and the partition's flow and the top's synthesis meet only at the
top's floorplan, which needs the partition's abstract. ``scripts/ci.sh`` runs the
steps in four lanes side by side, each step once the steps
that it reads have passed. Every step of before still runs, with the same make
target, command and pass criterion, including ``check-bad`` and the ``--bad``
cases of ``short-reset`` and ``ref-select-proof``.

==========  =======  =====================================================================
lane        threads  steps, in order
==========  =======  =====================================================================
path        4        ``place-path``, ``abstract-path``, ``floorplan-top``, ``check-top``
top         4        ``synth-top``, ``early-top``, ``function-path``, ``early-path``,
                     ``check-path``, ``check-bad``
function    6        ``function-top`` (``signoff -j 6``; ``FUNCTION_JOBS``, 4 elsewhere)
sim         1        ``fourstate``, ``divider-phase``, ``short-reset``,
                     ``ref-select-proof``
==========  =======  =====================================================================

The lanes hold at most 15 threads, the CI machine's cores. A step that reads a
failed step is skipped, the other steps still run, and CI fails on any failed or
skipped step. Each step's output is kept in ``build/ci/steps/STEP.log``, every
line led by the seconds since CI started, and printed in one piece when the step
ends; the table of step times and the load at the start and the end close the
output. ``make ci-serial`` runs the same steps one at a time in the old order.

Times
-----

Before is ``make ci-serial`` at 6854593 from an empty build folder in a
worktree. After is ``.ci/run`` on a fresh clone with an empty HOME, with the
scripts of this commit before they were merged (their own commit 3893110)
and the system's ``PATH``: 12m36s in all (``scripts/ci.sh``'s 757 s, plus
checking the tools). Run 1 is a first trial of the same lanes on 6854593, before
``ref-select-proof`` and the chained reference select came in: 11m40s in all.
Layout runs of 8 threads shared the machine with every run: the
one-minute load averaged 11.7 (6.3 to 15.9) over the serial run, 14.9 (5.1 to
21.6) over run 1 and 15.4 (9.0 to 23.7) over the run after, of which CI's own
tools took 2.2, 5.4 and 5.3 cores on average (at most 10.9 in a 5 s sample).
The times are therefore longer than on a quiet machine, and the steps side by
side longer than alone (``synth-top`` 79 to 104 s).

================  ==========  =========  ===========  =========  =========
step              before (s)  lane       after, from  after (s)  run 1 (s)
                                         to (s)
================  ==========  =========  ===========  =========  =========
function-path     70          top        171-286      115        101
function-top      560         function   0-471        471        462
place-path        447         path       0-547        547        544
early-path        60          top        548-613      65         51
check-path        15          top        613-627      14         9
abstract-path     46          path       547-599      52         39
synth-top         79          top        0-104        104        105
early-top         61          top        104-171      67         70
floorplan-top     136         path       599-749      150        111
check-top         3           path       749-752      3          2
check-bad         6           top        751-757      6          5
fourstate         46          sim        0-54         54         55
divider-phase     11          sim        54-68        14         14
short-reset       283         sim        68-423       355        337
ref-select-proof  --          sim        423-425      2          --
whole CI          1,823       --         --           757        700
================  ==========  =========  ===========  =========  =========

A first trial of the lanes, with ``function-top`` at ``-j 4`` and the three
simulations side by side, took 731 s under a load of 16.7, with
``function-top`` at 632 s, within 100 s of the path lane. The top's function
run now takes 6 threads and the simulations one, within the same 15. The
sign-off verdicts, notes, survivors and figures of both function runs are the
same at ``-j 6`` (run 1) as at ``-j 4`` (before), and so are the placement's
figures and ``check-bad``'s findings. Only the lock check's notes differ,
between a worktree and a fresh clone.

Inside the long steps
---------------------

CI now lasts as long as the path lane: the partition's synthesis and stages to
placement, its abstract and the top's floorplan (``place-path``,
``abstract-path``, ``floorplan-top``), 749 s of the 757. In the serial run:

- ``place-path`` (447 s): synthesis 90 s, of which Yosys's ABC mapping 76 s on
  one core, one module after another; floorplan 24, pins 20, pdn 47 and place
  266 s. Placement spends 18 s loading, 207 s in global placement at 1.4 cores
  on average, 18 in repair design, 2 in detailed placement, 12 in repair
  timing, and 9 in the supplies, the stage report and the write.
- Each OpenROAD stage spends about 18 s before its own work: a probe on the
  placed partition read the slow and fast Liberty of the three flavours in
  16.5 s, the database in 0.3 s and the constraints with the endpoint check in
  4.9 s; the stage report took 9.0 s. Eight stages on the path lane read both
  corners, about 2 of its 12.5 minutes.
- ``abstract-path`` (46 s) runs its four corner sessions one after another.
- ``floorplan-top`` (136 s): floorplan 21, macros 19, pins 21 and pdn 74 s.
- ``function-top`` (560 s at ``-j 4``): design 5, bench 77, coverage 99 and
  mutants 558 s, side by side. After the benches are built and run once,
  the mutant runs keep exactly 4 cores busy for about 400 s, so they shorten
  with more cores.
- ``short-reset`` (283 s): the passing bench 124 s and the bad case 158 s.

The flow has no switch that leaves out a report (nothing like ORFS's
``SKIP_REPORT_METRICS``), and none was added. What could still shorten the path
lane lies in the flow, which this change does not touch: one session for the
partition's floorplan, pins and pdn, or only the slow corner before placement
(the stages' summaries print hold from the fast one); the abstract's corners
side by side (about 30 s); and the stage reports' path groups. Running ABC on a
thread pool would shorten synthesis, but with more than one thread Yosys's ABC
has given different netlists from run to run (YosysHQ/yosys#6170), against the
flow's content-hashed stages. ``check-bad`` checks the good floorplan again
before the bad one, as ``check-top`` does; that costs 3 s.

Run at 1c3d039
--------------

``.ci/run`` on a clean clone at commit 1c3d039 (22 December, 13:26 to 13:35 UTC,
an empty HOME, only /usr/local/bin, /usr/bin and /bin on the path, 15 cores,
beside the release run's partition layout on eight threads) passed every step
in 527 s of steps and 8 min 47 s in all. The longest lanes were the path lane
(``place-path`` 397 s, ``abstract-path`` 30 s, ``floorplan-top`` 96 s) and
``function-top`` (364 s, mutants 30 of 30 after the top bench's new checks).

Run at b9f1d6d, with ECO 1's bench
----------------------------------

CI now also runs ``function-eco1`` after ``function-top`` in the function lane:
the patches of ECO 1 apply to a copy of the sources, and ``signoff run
--only lock,design,bench,mutants`` of ``stilbite_dpd_eco1`` passes. ``.ci/run``
on a clean clone at commit b9f1d6d (23 December, 02:18 to 02:31 UTC, an empty
HOME, the same path, beside the ECO stage's detailed routing on eight threads)
passed every step in 766 s of steps and 12 min 46 s in all. The function lane
is now the longest: ``function-top`` 326 s, then ``function-eco1`` 440 s
(12 bench runs, mutants 30 of 30).
The same on a clean clone at commit 2efeb5c (23 December, 03:52 to 04:06 UTC,
with nothing else running) passed every step in 878 s of steps
(``function-eco1`` 530 s).

The same on a clean clone at commit a73a805 (23 December, 09:57 to 10:11 UTC,
an empty HOME, only /usr/local/bin, /usr/bin and /bin on the path, 15 cores,
beside the last minutes of a ``--release`` run of ``stilbite_dpd_eco1`` on
four threads) passed every step in 810 s, ``function-eco1`` in 492 s.

Run at 0cd456b, release 1.2's CI
--------------------------------

CI no longer runs ``function-eco1``; it runs ``spare-trial-path`` (the
spare-cell trial on the placed partition) in the top lane, places the top
(``place-top``) before ``check-top`` and ``check-bad``, so that the spare
cells of both levels are checked, and runs ``gram-end`` in the sim lane.
``.ci/run`` on a clean clone at commit 0cd456b (23 December, 16:03 to 16:19
UTC, an empty HOME, only /usr/local/bin, /usr/bin and /bin on the path, 15
cores, beside the top's detailed routing on eight threads) passed every step
in 961 s: the path lane was the longest (``place-path`` 493 s,
``floorplan-top`` 146 s, ``place-top`` 221 s), ``function-top`` took 452 s
and ``gram-end`` 643 s (its good and bad runs).
The same on a clean clone at commit a8c8366, whose top floorplan keeps the
rows under the channels' supply pairs out and blocks the Gram tier gap
(23 December, 17:33 to 17:50 UTC, the same path and HOME, beside the top's
detailed routing on eight threads), passed every step in 996 s
(``place-top`` 228 s, ``gram-end`` 682 s).

Run at 6cd225f, with the capture, Gram and flag repairs
-------------------------------------------------------

The top bench has seven runs (``loop_pairing`` and ``gram_phase`` added, the
saturation check across a phase move in ``sync_slip``). ``.ci/run`` on a
clean clone at commit 6cd225f (24 December, 06:04 to 06:24 UTC, an empty
HOME, only /usr/local/bin, /usr/bin and /bin on the path, 15 cores, beside
the top's detailed routing on eight threads and simulations of up to four,
load 8 to 11) passed every step in 1,178 s: ``place-path`` 571 s, then the
top's floorplan and placement (``place-top`` 267 s) in the path lane,
``function-top`` 559 s, and ``gram-end`` 836 s in the sim lane.

``.ci/run`` on a clean clone at commit ce3f151 (24 December, 14:29 to 14:47
UTC, an empty HOME, the same short path, 15 cores, a quiet machine) passed
every step in 18 min 21 s (1,101 s of wall time as ``time`` reports it).

Run at 76354e6, with the top bench at depth 2
---------------------------------------------

CI runs ``depth2`` in the top lane, after ``spare-trial-path`` and before
``check-bad``: every run of the top bench on a copy of the RTL with
``MEMORY_DEPTH`` 2 and depth-2 vectors, and its bad case. ``.ci/run`` on a
clean clone at commit 76354e6 (25 December, 12:25 to 12:47 UTC, an empty
HOME, only /usr/local/bin, /usr/bin and /bin on the path, 15 cores, nothing
else running) passed every step in 1,288 s (21 min 28 s as ``time``
reports it). ``depth2`` took 379 s (838 to 1,217 s; its two Verilator
builds 287 s side by side, the seven runs 49 s four at once, the bad case
40 s), and the top lane ended at 1,250 s. The sim lane was the longest:
``gram-end`` 962 s, then ``short-reset`` 247 s, ending at 1,288 s;
``place-path`` took 630 s and ``function-top`` 608 s.

The same on a clean clone at commit a0b2232, whose ``depth2`` applies its
bad case's patch with ``--forward`` (25 December, 12:52 to 13:08 UTC, the
same path and HOME, nothing else running), passed every step in 925 s
(15 min 25 s as ``time`` reports it): ``depth2`` 319 s (529 to 848 s),
``gram-end`` 694 s, ``place-path`` 384 s, ``function-top`` 435 s; the sim
lane again ended last. The two runs differ by 363 s with the same steps;
each step took longer in the first, which was the first CI run on a newly
started machine.
