Stilbite-DPD specification
==========================

Stilbite-DPD predistorts the three band streams of each of eight antenna paths
of a multiband radio unit, and captures reference and feedback samples from
which firmware trains the predistorter coefficients. It is built in ASAP7 as a
two-level hierarchy: the partition ``dpd_path`` holds the datapath of one
antenna path and is placed eight times (``u_path0`` to ``u_path7``) inside the
top level ``stilbite_dpd``, which adds the clock divider, reset and sync
distribution, the APB register file, the reference-tap select, capture memory
and the Gram engine. Ports and registers are listed in :doc:`interface`.

Sample streams
--------------

Every stream carries complex samples on a 32-bit AXI4-Stream bus. Bits [15:0]
hold the in-phase part I and bits [31:16] the quadrature part Q, each a signed
16-bit number in Q1.15 (value = integer / 2^15).

======  ==============  ===========  ==============
band    bandwidth       sample rate  sample clock
======  ==============  ===========  ==============
A       up to 200 MHz   614.4 Msps   ``clk_h``
B       up to 100 MHz   307.2 Msps   ``clk_q``
C       up to 100 MHz   307.2 Msps   ``clk_q``
======  ==============  ===========  ==============

Every rising edge of a band's sample clock is one time slot of that band. A
band-A slot that falls on a ``clk_q`` edge is an even slot: band-A slot 2k and
band-B and band-C slot k fall on the same ``clk_f`` edge and describe the same
instant. A slot in which ``tvalid`` is low is a bubble. A bubble is treated as
the sample zero: it enters the tap history as zero, its envelope is zero for
the other bands, and the output slot that it produces has ``tvalid`` low and
``tdata`` zero. ``tready`` is high whenever the logic behind it is out of
reset, so a path accepts one sample per slot on every band at full rate.

Predistortion
-------------

For band b, with memory depth M (``MEMORY_DEPTH``, 1 or 2), the output is

    y_b(n) = sum over m < M of x_b(n-m) G_m(n)

    G_m(n) = c1_m + c3_m e_b(n-m) + c5_m e_b(n-m)^2 + [m = 0] (d_1 e_o1(n) + d_2 e_o2(n))

where e is the envelope, o1 and o2 are the other two bands in the order A, B,
C, and the coefficients c1_m, c3_m, c5_m, d_1 and d_2 are complex and belong to
band b. The cross-band terms are added to G_0 alone, so that the path applies
exactly the basis x_b(n) e_o(n) that the Gram engine accumulates. The gain is
evaluated in Horner order, c1 + e (c3 + e c5), so the envelope square is never
formed on its own.

Arithmetic
~~~~~~~~~~

Every step below is exact integer arithmetic. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` with an arithmetic (flooring) shift, so halves round
up. ``sat(v, w)`` clamps v to the signed w-bit range.

=================  ==========================================================  ==============
quantity           definition                                                  format
=================  ==========================================================  ==============
x                  input sample, I and Q                                       s16, 2^-15
e                  ``min((I*I + Q*Q) >> 15, 65535)``                           u16, 2^-15
c1, c3, c5, d      coefficient, real and imaginary part                        s16, 2^-13
u_m                ``c3_m + rnd(c5_m * e(n-m), 15)``, per part                 s18, 2^-13
v_m                ``rnd(u_m * e(n-m), 15)``, per part                         s19, 2^-13
k_o                ``rnd(d_o * e_o(n), 15)``, per part                         s17, 2^-13
G_m                ``sat(c1_m + v_m + [m = 0](k_o1 + k_o2), 18)``, per part    s18, 2^-13
acc (real)         ``sum over m of xI(n-m)*G_m.re - xQ(n-m)*G_m.im``           s36, 2^-28
acc (imaginary)    ``sum over m of xI(n-m)*G_m.im + xQ(n-m)*G_m.re``           s36, 2^-28
y                  ``sat(rnd(acc, 13), 16)``, per part                         s16, 2^-15
=================  ==========================================================  ==============

The envelope is unsigned. Only (-32768, -32768) reaches 2^31 and is clamped
to 65535. A unit gain is c1 = 8192. The sample is saturated when either part
of y is clamped, and the band's ``sat`` bit is then high in the output slot.

Resampled envelopes
~~~~~~~~~~~~~~~~~~~

The cross-band terms need the other bands' envelopes at the band's own slots.
Band-B and band-C envelopes are carried to band-A slots by linear
interpolation, and the band-A envelope to band-B and band-C slots by a
[1 2 1]/4 filter centred on the even slot:

    e_B->A(2k) = e_B(k)

    e_B->A(2k+1) = (e_B(k) + e_B(k+1) + 1) >> 1

    e_A->B(k) = (e_A(2k-1) + 2 e_A(2k) + e_A(2k+1) + 2) >> 2

Band C is handled as band B. Bands B and C use each other's envelope at the
same slot. A bubble, a slot before the first slot after reset, and a slot
never received all count as envelope zero. Band A slot 2k+1 needs band-B slot
k+1, which arrives one band-A slot later, and band B slot k needs band-A slot
2k+1; this look-ahead is counted in the latency below.

Latency
~~~~~~~

A sample accepted on ``clk_f`` edge t (the edge at which ``tvalid`` and
``tready`` are both sampled high) leaves from the output register loaded at
edge t + 40, on every band. That is 20 ``clk_h`` or 10 ``clk_q`` cycles,
inside the limit of 12 ``clk_q`` cycles, and equal for all bands because the
cross-band terms and the combiner assume aligned bands. The stage table below
is the partition's; the RTL keeps each band's stages in these cycle counts.

==========================================================  ========  ==============
stage, in ``clk_f`` cycles                                   band A    bands B and C
==========================================================  ========  ==============
input register on the band clock                            (edge t)  (edge t)
envelope (two squares, sum, shift, clamp)                   4         4
look-ahead for the other bands' next slot                   2         2
resampler                                                   2         2
gain unit: c5 e, add c3, times e, add c1 and k_o            7         6
MAC engine: products, accumulate, adder, round, saturate    7         10
alignment delay and output register with enable             18        16
total, input edge to output register edge                   40        40
==========================================================  ========  ==============

The alignment delay is what each band adds to reach edge t + 40 exactly. Every
multiplier starts from registered operands, reduces its radix-4 Booth rows to
two carry-save rows in the next stage, and adds them in the stage after, since
a 16 by 18 multiply with its final adder does not fit one ``clk_f`` period at
the slow corner.

Time sharing
~~~~~~~~~~~~

The gain unit and the MAC engine run on ``clk_f``. Band A has 2 ``clk_f``
cycles per sample and bands B and C have 4, so each multiplier serves several
products of one sample in turn (real and imaginary parts, taps, cross-band
terms). The MAC engine keeps its accumulator in carry-save form, so that its
one-cycle loop is a single 3:2 compressor level, and the carry-propagate adder
follows the loop.

Coefficient bank
~~~~~~~~~~~~~~~~

Each band has a shadow bank and an active bank. ``coef_wen`` writes
``coef_wdata`` into the shadow bank at ``coef_addr``. ``coef_commit`` copies
the whole shadow bank of all three bands into the active bank, so the shadow
bank always holds the newest set. A coefficient word has the real part in
[15:0] and the imaginary part in [31:16].

=================  ===========================================
``coef_addr``      coefficient
=================  ===========================================
[4:3]              band: 0 A, 1 B, 2 C (3 is not decoded)
[2:0] = 0, 1, 2    c1_0, c3_0, c5_0
[2:0] = 3, 4, 5    c1_1, c3_1, c5_1 (at ``MEMORY_DEPTH`` 2 only)
[2:0] = 6, 7       d_1, d_2 (other bands in the order A, B, C)
=================  ===========================================

A write to an address that is not decoded changes nothing. The commit is
sampled on a ``clk_q`` edge T. Every sample accepted before edge T + 4 uses
the old set in every term (for band A that includes the sample accepted at
T + 2), and every sample accepted at edge T + 4 or later uses the new set in
every term. The commit travels down the gain unit with
the first new sample, and each active coefficient is loaded from the shadow
bank when that sample reaches the stage that reads it, so no sample mixes two
sets. The shadow bank must therefore stay still while the commit travels:
``coef_wen`` must stay low for 8 ``clk_q`` cycles after ``coef_commit``. The
top guarantees this, and an assertion in the partition checks it. ``rst_n``
leaves both banks unchanged.

Output enable
~~~~~~~~~~~~~

At power-up both banks hold unknown values. Each path therefore has an output
enable (``out_enable``), cleared by ``rst_n`` in the top's register file. While
it is low, every output and reference sample of the path is zero, with
``tvalid`` still following the input. The partition samples ``out_enable`` on
``clk_q`` edges, and a value sampled at edge T applies to every output register
load after T (band A from T + 2, bands B and C from T + 4). Firmware sets it
after it has written and committed a coefficient set.

Clocks
------

=========  =================  ============================================
clock      frequency          source
=========  =================  ============================================
``clk_f``  1228.8 MHz         port, ten times the 122.88 MHz base rate
``clk_h``  614.4 MHz          ``clk_f`` / 2, divider at each level
``clk_q``  307.2 MHz          ``clk_f`` / 4, divider at each level
``pclk``   100 MHz or slower  port at the top, at any phase to ``clk_f``
=========  =================  ============================================

Each level has its own divider: a two-bit counter on ``clk_f`` whose decoded
and registered enables drive clock-gate cells (ICG). ``clk_h`` passes every
second ``clk_f`` pulse and ``clk_q`` every fourth. ``clk_f`` itself passes an
equal gate, held open by the level's clock-on register, so that all three
clocks leave the root through the same cell and the clock tree balances them
as one tree with gated branches. No register uses a falling edge.

Sync and phase
~~~~~~~~~~~~~~

A ``sync`` pulse loads every counter. The divider counters are never reset:
they run from power-up and take their phase from ``sync`` alone, so the
bring-up order is ``clk_f``, one ``sync``, then ``rst_n`` high, and a reset in
traffic keeps the phase.

In the partition, ``sync`` is registered once. If that register takes a high
value at ``clk_f`` edge s, then from edge s + 2 on ``clk_h`` rises at
s + 3 + 2j and ``clk_q`` at s + 5 + 4j (j = 0, 1, ...). The pulse at edge s + 1
still follows the old phase. A sync that agrees with the current phase changes
nothing. One that disagrees can only lengthen the gap between two pulses of a
divided clock, never shorten it, and raises ``sync_slip`` for the one ``clk_f``
cycle after edge s + 1.

The top registers its ``sync`` port and sends it to the eight partitions and to
its own divider through two registers each, so every divider sees the pulse
after the same register depth. ``sync`` sampled at the top's port on edge t0
therefore gives ``clk_q`` edges at t0 + 7 + 4j in all nine dividers. The port
is timed on ``clk_f`` with an input delay of 0 to 325 ps (40% of the period),
which chip integration must provide.

Clock tree
~~~~~~~~~~

The tree builder balances each gate's branch on its own and never weighs a
``clk_f`` launch against a ``clk_q`` capture, so the flow's clock stage builds
the trees in three steps at each level.

1. A tree is built below each divider gate only. The tree builder's own
   latency balancing is not used: it takes the gates for macros and, in the
   partition's first run, put 300 ps of delay ahead of ``clk_h`` and
   ``clk_q``.
2. At the top, the port drives one root buffer beside the pin, and the
   divider stands beside it. A spine of BUFx16f buffers, one in every second
   channel from the lowest, runs straight up the stack, and a BUFx12 tap
   beside each strip's ``clk_f`` pin takes the clock from the spine net that
   passes its channel. The top's clock nets are routed on M6 and M7 and
   estimated on M7. The divider's gates are sized up to ``ICGx4``, registers
   and gates far from the root are moved onto the nearest spine net behind a
   buffer of their own, and a gate that the tree builder copies beside far
   registers is kept and named ``u_icg_copy1`` and on, which the generated
   clocks match. The memories' clock pins are held back while the trees are
   built. Each memory then gets a clock buffer of its own beside its clock
   pin, a copy of the buffer one level above its nearest leaf, so that it is
   clocked about a leaf buffer's delay ahead of the registers that write it,
   which covers most of its 50 ps hold time.
3. Every group of sinks (the registers below each gate, the registers on the
   root and spine nets, and each strip, counted with the strip's own mean
   register latency) gets delay buffers ahead of it up to the latest group's
   mean latency. The mean is taken midway between the slow and fast corners,
   because a delay buffer gains less from slow to fast than a deep tree does.
   At the top the latest strip sets the target, a branch that is later still
   is left as it is, and each strip is counted 15 ps later than it is, so
   that its registers end that much ahead of the top's. The band inputs
   reach the strips through their port buffers in the band columns with no
   input delay at hold, and their hold buffers stand in the same columns.

The budget below is from the top's ``clk_f`` port at the slow corner against
the 590 ps limit for ``clk_f`` and the 700 ps limit for the divided clocks,
with 20 ps kept at SS on the extracted route. The partition's figures are
from its own routed run, the top's from ``make flat-timing`` on the route
made with the flow of commit 2ef76e5 (``runs/top_closure.rst``).

=====================================================  ==========  ======================
budget                                                 planned ps  measured ps
=====================================================  ==========  ======================
spine, tap and balancing delay to a strip's pin        250         about 200 to 250
divider gate (ICG) and partition tree to its sinks     310         209 to 243
common sink arrival, ``clk_f``                         570         top 474.7 to 491.3,
                                                                   placements 416.7 to
                                                                   470.6
common sink arrival, divided clocks                    680         up to 533.6
margin to 590 ps for ``clk_f``                         20          98.7
skew within a partition                                80          42.3 to 43.2 (SS),
                                                                   28.6 (FF)
skew at each crossing, across levels too               100         42.4 to 63.5 (SS),
                                                                   24.3 to 36.7 (FF)
=====================================================  ==========  ======================

The strips' registers stand 15 ps ahead of the top's at balancing, which
leaves the crossing skew well inside its limit at both corners.

The insertion and skew report (``make flat-timing``) measures every register
of the top and of each placement from the top's ports, at both corners.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each port of the partition has a budget on the clock of the registers behind
it, counted from that clock's mean arrival at the partition's registers. A
band port meets the top's pin through the top's port buffer alone, so it
takes the top's budget plus 50 ps (that buffer and the difference between the
two levels' clock arrivals). Ports that meet the top's logic in the south region leave the top
55% of their period, which covers the reference select chain and the wires
across the stack.

=====================================  ======  ===========================
ports                                  clock   budget at the partition
=====================================  ======  ===========================
band A inputs                          clk_h   700 ps input delay
band B and C inputs                    clk_q   1,350 ps input delay
band A outputs and ``in_a_tready``     clk_h   780 ps output delay
band B and C outputs and ``tready``    clk_q   1,515 ps output delay
reference taps A, ``sat[0]``           clk_h   895 ps output delay
reference taps B and C, ``sat[2:1]``   clk_q   1,790 ps output delay
coefficients, ``out_enable``,          clk_q   1,790 ps input delay
``rst_n``
``sync``                               clk_f   325 ps input delay
``sync_slip``                          clk_f   450 ps output delay
``scan_in``, ``scan_out`` in func      none    325 ps, no hold check
``scan_in``, ``scan_out`` in shift     clk_f   4,000 ps at 100 MHz
=====================================  ======  ===========================

In func the scan ports are static test pins. ``scan_en`` is held low, so no
scan flop captures its SI pin, but the scan flop's SI setup arc has an
unconditional form, so they are bounded as ``rst_n`` is at the top, with no
hold check.

Scan shift
~~~~~~~~~~

In ``shift`` mode ``test_mode`` opens the test-enable pin of the three divider
gates, so ``clk_h`` and ``clk_q`` follow ``clk_f``, and ``clk_f`` and ``pclk``
run at 100 MHz. Functional clock gates take ``scan_en`` on their test-enable
pin. A chain never mixes ``clk_f`` and ``pclk`` registers. The top's own
chains take one gated branch each (32 ``clk_q``, 33 ``clk_h``, 34 ``clk_f``,
35 ``pclk``), so that no link crosses the skew between branches. In ``func``
mode the scan ports are static test pins, bounded by ``set_max_delay
-ignore_clock_latency`` with no hold check: 325 ps inside the partition and
one ``clk_f`` period (813.8 ps) at the top.

Resets
------

``rst_n`` resets the sample-clock logic and ``presetn`` the APB side. Data
registers have no reset. Control registers use a synchronous reset, because no
ASAP7 scan flip-flop has an asynchronous one.

The top takes ``rst_n`` through a two-register synchronizer on ``clk_f`` and
then through one ``clk_q`` register, whose output goes to the eight partitions.
Each partition registers its ``rst_n`` port once more on ``clk_q``, and the
top's own sample-clock logic takes a second ``clk_q`` register of its own. Every sample-clock register of every
path therefore enters and leaves reset on one common ``clk_q`` edge, whichever
``clk_f`` edge the asynchronous port was first sampled on.

A partition enters reset at the ``clk_q`` edge k at which its first reset
register takes a low value. From edge k, every ``tready`` and ``tvalid`` of the
path is low, and every sample accepted at or before edge k is discarded: no
output slot comes from it. The tap history and the resampler history read as
zero after the reset. The first edge at which a transfer can be accepted after
the release is the ``clk_q`` edge after the one at which the reset register
takes a high value (for band A, the ``clk_h`` edge that follows that register's
change by two ``clk_f`` cycles). ``rst_n`` changes neither the coefficient
banks nor the divider phase.

Run outcomes
------------

Release 1.1 (ECO 1) reports how each capture or Gram run ends (:doc:`interface`,
"Run events"). The outcome is decided on ``clk_q`` by a small unit beside each
engine and carried to ``pclk`` as two toggle levels, done and aborted. Each
accepted start changes exactly one of them, once:

====================  =========================================================================
edge on ``clk_q``     action of the outcome unit
====================  =========================================================================
start accepted        the register file accepts a start write (the acknowledge rises on the same
                      edge): open the run
run open, busy fell   busy was high on an earlier edge and is low now: toggle done, close the
                      run. On the edge after the natural end this wins over a reset on the
                      same edge, and over a new start accepted on the same edge, which opens
                      the next run
run open, in reset    ``rst_n`` is asserted on the sample side and busy did not fall: toggle
                      aborted, close the run
``presetn``           clear everything, so that a run started before it sets no event
====================  =========================================================================

``rst_n`` does not reset the unit. A reset that follows the natural end
therefore leaves the done toggle alone, and a reset that stops the run, or
keeps the engine from taking its start, toggles aborted whatever its length.
A run is done exactly when its busy level fell before the reset reached the
engine. A run stopped in its first cycle is busy for one ``clk_q`` cycle
(3.3 ns), which a ``pclk`` synchronizer can miss, so the ``pclk`` side never
takes an outcome from the synchronized busy or reset levels.

Each toggle crosses to ``pclk`` through a two-register synchronizer, and each
change of the synchronized level sets its event in ``IRQ_STATUS``. A toggle
changes at least one ``clk_q`` edge after the acknowledge of its own start
rises, so the event is never set before the write ends. Two changes of one
toggle are at least a run (done) or a whole start write (aborted, about
30 ns) apart, so the synchronizer sees each of them. ``presetn`` clears the
toggles on ``clk_q`` and their last seen values on ``pclk``, and the 3
``pclk`` cycles that it must last cover the synchronizer, so that the two
sides agree when it ends.

A first form kept a flag per engine on ``pclk`` and outcome levels that the
next accepted start cleared. A start accepted on the edge after the previous
run's end then cleared the done level before ``pclk`` saw it, and one event
served two start writes. The toggles have no such race.

Capture
-------

Capture records reference and feedback samples for the Gram engine. Sixteen
single-port 256 x 64 memories (``fakeram_256x64``) on ``clk_q`` hold two
samples a word, the even sample in bits [31:0]:

=========  ============  =======  ========
memories   contents      samples  duration
=========  ============  =======  ========
0 to 3     feedback A    2,048    3.33 us
4, 5       feedback B    1,024    3.33 us
6, 7       feedback C    1,024    3.33 us
8 to 11    reference A   2,048    3.33 us
12, 13     reference B   1,024    3.33 us
14, 15     reference C   1,024    3.33 us
=========  ============  =======  ========

Sample n of a band is stored in memory (first + (n >> 9)), word
((n >> 1) & 255), half (n & 1). Capture records slots, so a bubble is stored as
zero. The reference is the output of the path that ``REF_SELECT`` names, taken
from its reference tap and registered on the band clock. The select is a chain
of eight stages, one for each path from path 0 to path 7. A stage passes its
own path's taps when its path is selected, with bubbles (``tvalid`` low at
the tap) as zero, and the
chain from the paths above it otherwise. Each stage is placed in the channel
below its path's strip, so that one 96-bit bus crosses each strip rather than
the taps of every path above it. The chain is combinational, so its latency
is that of a direct 8 to 1 select, to which ``make ref-select-proof`` proves
it equal.

A capture starts on ``clk_q`` edge S, two ``clk_q`` edges after the start
request is carried out on the sample side. Reference sample n of bands B and C
is the output slot at ``clk_q`` edge S + n, and of band A the output slot at
``clk_h`` edge 2S + n. The feedback capture of band b starts ``FB_OFFSET_b``
slots of band b later, to take out the loop delay through the upconverter, the
amplifier and the observation receiver, which firmware measures from a trial
capture. With the feedback ports wired straight to the output ports (a loop
of zero delay), an offset of zero pairs the samples exactly. A capture across
a ``sync`` at a new phase can lose one band-A slot of the reference and one of
the feedback near the move, since one ``clk_q`` cycle then holds three band-A
slots. Band-A sample 2k stays paired with band-B and band-C sample k. A
capture is complete when its last sample, reference or feedback after its
offset, is written.

Gram engine
-----------

The Gram engine accumulates the indirect-learning correlations of each band b
from the captures, on ``clk_h``, at one complex multiply-accumulate per cycle:

    R[i][j] = sum over n of conj(phi_i(n)) phi_j(n), for i <= j

    p[k] = sum over n of conj(phi_k(n)) r(n)

where phi is the basis of the feedback capture of band b and r the reference
capture of band b. There are K = 3M + 2 basis functions per band:

==========  ===============================================  ============
k           phi_k(n), per part                               format
==========  ===============================================  ============
3m          x(n-m)                                           s16, 2^-15
3m + 1      rnd(x(n-m) * e(n-m), 15)                         s17, 2^-15
3m + 2      rnd(phi_3m+1(n) * e(n-m), 15)                    s18, 2^-15
3M          rnd(x(n) * e_o1(n), 15)                          s17, 2^-15
3M + 1      rnd(x(n) * e_o2(n), 15)                          s17, 2^-15
==========  ===============================================  ============

x is the feedback sample, e its envelope as in the path, and e_o the other
bands' feedback envelopes carried to band b's slots by the path's own
resampler filters. A sample index outside the capture (n - m below zero, or a
resampler neighbour below zero or beyond the last sample) counts as zero.
Feedback samples of the three bands are paired by capture index, so the
cross-band basis is aligned only when ``FB_OFFSET_A`` equals twice
``FB_OFFSET_B`` and twice ``FB_OFFSET_C``, which firmware sets from one
measured loop delay.

Each band's results sit in two two-port 128 x 64 memories
(``fakeregfile_128x64``), one for the real parts and one for the imaginary
parts, as 64-bit two's complement sums. No sum of a capture can exceed 2^46 in
magnitude, so the engine keeps 48 bits and sign-extends them into the word. R[i][j] is entry
i K - i (i - 1) / 2 + (j - i), and p[k] follows at entry K (K + 1) / 2 + k.
That is 20 entries a sample at ``MEMORY_DEPTH`` 1 and 44 at 2. The entry
sequence starts again at each sample and holds after its last entry, so the
sums do not depend on a ``sync`` at a new phase during the run.

At ``MEMORY_DEPTH`` 1 the bands are accumulated one after another, band A
first, so a run takes 2,048 x 20 + 2 x 1,024 x 20 = 81,920 accumulate cycles.
At ``MEMORY_DEPTH`` 2 the three bands accumulate side by side, one accumulate a
band a cycle, which takes 2,048 x 44 = 90,112 cycles. Each entry is a
read-modify-write of its two memories, and the first sample of a run writes
its product without reading. ``GRAM_CYCLES`` reads the whole run, start
request to done, which takes 30 ``clk_h`` cycles more than its accumulate
cycles because of the engine's pipeline.

Size
----

At ``MEMORY_DEPTH`` 1, the smallest accepted depth, ``dpd_path`` holds about
40,000 cells (40,375 synthesized in release 1.0) and the top about 25,000 of
its own (25,114). These are the planned sizes, under the ceilings of 52,000
and 32,000. The first estimates of about 26,000 and 16,000 assumed an area
mapping. The partition's arithmetic must meet 1228.8 MHz at the slow corner,
so synthesis maps it for delay (Booth multipliers, Kogge-Stone carry chains,
ABC's speed script), which accounts for about 17,000 of its cells: an area
mapping of the same RTL gave 30,925. At ``MEMORY_DEPTH`` 2 the partition
counts 70,631 cells, over its ceiling, so the depth stays at 1. The whole
block holds about 8 x 40,000 + 25,000 = 345,000 synthesized cells, and
8 x 45,082 + 30,640 = 391,296 once routed in release 1.0, with the clock
trees, hold and port buffers.

Floorplan
---------

The partition is a strip with its data flowing west to east. Band inputs enter
on the west edge in three lanes (A at the north, then B and C), the outputs
leave on the east edge in the same lanes, and ``clk_f``, ``sync``, ``rst_n``,
the reference tap, the coefficient bus, ``out_enable``, ``sat``,
``sync_slip`` and the scan ports are on the south edge on M5, facing the top's
logic. The strip is routed on M1 to M6 and its supply pins are on M6.

The strip is sized from the synthesized cell area, so that the cells fill 58%
of its core at the start: 5,419 um2 of cells once the scan flops are in, a
core of 266.22 x 35.10 um (9,344 um2) and a die of 268.38 x 36.18 um (134 rows
of 0.27 um, 9,710 um2). The flow's ``DIE_ROWS`` setting holds the row count.

Area budget of the top
~~~~~~~~~~~~~~~~~~~~~~

The top is sized by the flat measure: every cell of the eight placements, the
top's own cells and the memories, over the top's core, at the 52% starting
utilization.

==========================================  ===========
item                                        area (um2)
==========================================  ===========
eight partitions' cells, 8 x 5,419          43,352
top's own cells after scan insertion        2,945
16 capture memories, 16.72 x 42.00 um       11,236
6 Gram stores, 8.36 x 33.60 um              1,685
total                                       59,218
core at 52%                                 113,881
==========================================  ===========

The core is one strip wide (268.38 um) plus a band column of 0.864 um on each
side, and the die adds a margin of three M5 and site grid steps (1.296 um) on
each side of the core. A band column holds the port buffers of the band pins
that stand level with the strip beside it: a row of 16 sites beside each of
the strip's 134 rows, with a tap cell as end cap at each end and room for two
BUFx2 between them. The outline is 1.585 times as tall as wide on the row
grid, which gives a die of 272.70 x 432.00 um (117,806 um2, 1.584) and a core
of 270.108 x 427.68 um (115,520 um2), or 51.3% flat. At 1.6 the die would be
436.32 um tall and 50.7% flat, more than a point under the starting
utilization. The floorplan check holds the flat figure within one point of
52%.

The height is shared out as follows.

==============================================  ===========
item                                            height (um)
==============================================  ===========
south and north margins                         2 x 2.16
eight strips                                    8 x 36.18
seven channels between strips and one above
the south region, 18 rows each                  8 x 4.86
row left above the top strip                    0.54
south region                                    98.82
==============================================  ===========

A strip stands on a multiple of 2.16 um, the common step of the rows and the
M4 tracks of its band pins, so the strip pitch is 41.04 um (19 steps) with
channels of 4.86 um. The next step, a pitch of 43.20 um with channels of 7.02
um, would leave a south region of 83.7 um, lower than the two capture tiers.
The channels hold the reference select stages, the clock trunk and the
repeaters of the nets that cross strips. The rest of the top's logic is kept
out of them during global placement.

Placement
~~~~~~~~~

The eight strips are stacked in one column in path order, path 0 at the north,
all in R0. Each strip takes its band inputs from its path's ``cfr_*`` pins on
the top's west edge and drives its path's ``uc_*`` pins on the east edge, each
pin level with the strip pin that it serves, so no band signal crosses another
path. Each band pin has a port buffer in the band column between it and the
strip, in the free row nearest its pin; the place stage sets them there, since
the legalizer alone found no site for some. Hold buffers on band inputs go
after the port buffer, in the same column. In the margins beside the stack,
and across each band column above and below each strip, M3 and M5 are
blocked, so that no wire passes a strip there instead of over it on M7. Every other strip signal runs between the strip's
south pins and the south region on M7 over the strips below, and turns down
to the pin in the channel under the strip. A wire over a strip runs above the
strip's own M6, and its extracted capacitance is several times what the
placement and global-route estimates give (up to about 1.4 fF/um on the first
route of this floorplan), so the repairs left such nets unbuffered. The place
stage therefore gives every net that would cross more than one strip a
repeater (BUFx4) in each channel it passes, at its pins' x: the coefficient
bus and ``out_enable`` up from the south region, the scan inputs down from the
north edge, and ``sat`` and ``sync_slip`` down to the south region. Each
segment then spans one strip.

The south region holds the 16 capture memories as four pairs of columns
(feedback memory k with reference memory k + 8 above it), each pair facing a
17.32 um channel, and, at its east end, the six Gram stores as real and
imaginary pairs facing 16.2 um channels, two pairs in the lower tier and one
above. The Gram engine, the APB register file, the top divider and the clock
entry are placed among them, and the reference select stages in the channels
between the strips. Every memory has its pins on one edge on M4 and faces its
logic, with room for about five hold buffers on each input. The feedback pins,
and ``clk_f``, ``sync``, ``rst_n``, ``scan_en`` and ``test_mode``, are on the
south edge under the capture channels, ``clk_f`` at the east end of the third
channel, the nearest to the strips' clock pins. The requirements' limit of 12
um applies to the channels between the strips. The channels that the memories
face take the width that the south region leaves over its memory columns, and
hold the memories' own logic and hold buffers. Their rows must be at least 14
um long, since tapcell gives a shorter row no tap (the band columns' rows get
theirs as end caps from the flow).
The APB pins, ``pclk`` and ``presetn`` included, are on the north edge from
19% to 27% of the core width, over the stretch of the strips that has no south
pins, so that the APB wires cross the stack away from the strips' own wires.
The scan ports are on the north edge east of them, since their nets run to
every strip up the stack, and under a capture channel they filled its M3
tracks between the memories' pin fields.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later functional change can be made
on the metal layers alone. A group holds the cells that the netlists use most,
in the flow's own LVT threshold and the drives that it uses most:

==========================  ======  ==========
cell                        count   width (um)
==========================  ======  ==========
``SDFHx1`` (scan flop)      2       1.350
``INVx1``                   2       0.162
``BUFx2``                   2       0.270
``NAND2x1``                 2       0.324
``NOR2x1``                  2       0.324
``AOI21x1``, ``OAI21x1``    1 each  0.432
``XOR2x2``, ``XNOR2x2``     1 each  0.594
``TIELOx1``, ``TIEHIx1``    1 each  0.162
==========================  ======  ==========

The 16 cells stand in two rows of 3.618 um, so a group takes 1.95 um2. Every
combinational input and each flop's D, SE and SI are tied to the group's
``TIELO`` (net ``spare_gNN_zero``), and every output, the ``TIEHI``'s too, is
open. Each flop's clock pin hangs on a leaf of one of the divider's gates or
on a clock port, never behind a functional clock gate, so the timer sees a
clocked register with constant data and needs no exception. The flops are on
no scan chain, and the scan-shift run lists them as excluded. Every spare cell
is named ``spare_gNN_...`` and is placed and fixed (``FIRM``) before global
placement, so the placer works around it.

In the partition, 30 groups (1.08% of its 5,419 um2 of cells) stand in ten
columns of 26.6 um across the strip, one group a column in each band lane, at
78%, 47% and 16% of the core height (lanes A, B and C). Lanes B and C lie in
the south half of the strip and lane A in the north half. The first flop of a
group is on ``clk_f`` and the second on the lane's band clock (``clk_h`` in
lane A, ``clk_q`` in lanes B and C). From any cell of the strip the nearest
group centre is at most 13.3 um away in x and 11 um in y. The farthest cell
is 22.7 um (Manhattan) from a group centre on the placement, and the
floorplan check holds the partition to 24 um.

In the top, 30 groups (2.0% of the top's own 2,958 um2 of cells) stand in the
south region, which holds the capture, Gram, APB and register-file logic, the
divider and the clock entry. They are spread by the density of the top's own cells: a
first global placement of the top's logic is split into 30 parts of equal cell
area by recursive bisection across the longer side, and a group stands at
each part's centre. Once the top's logic is placed, the first flop of a
group takes the clock net of the nearest register, and the second the net
that the 40 nearest registers use most besides, if one of its registers
stands within 15 um, else the same net, so that no spare flop stretches a
leaf of the clock tree. No group stands in a channel, which is kept for
the reference select stages, the clock trunk and the repeaters, or in a band
column, which at 0.864 um is narrower than a scan flop. The top's cells in the
channels and band columns (reference select stages, repeaters and port
buffers, about 4,000 cells) are therefore far from any group, up to 415 um
for a port buffer beside path 0, and a change there must take a spare cell
from the south region or be made on all layers. In the south region every
cell is within 94.8 um (Manhattan) of a group centre on the placement of the
development build, the farthest being APB registers that the placement
lowers from the band column to the region's north-west corner after the
groups stand, and input buffers on the south edge, which it adds after them.
Where the logic is dense, in the Gram engine and along the top of the
region, groups stand 10 to 20 um apart. The floorplan check holds the south
region to 100 um.

The spare cells count in the starting utilization: 58.6% in the partition
(58.0 + 0.6), and 51.7% by the flat measure of the top (51.3 + 0.5, with the
eight partitions' groups), both within the one-point tolerance, so no outline
grows. The spare-cell map (:doc:`spare_cells`) gives each group's
place and each spare flop's clock and gate, from the final databases.

Power
-----

Each partition has M1 rails with M5 and M6 straps and its supply pins on M6.
Its layout view gives each M6 strap as abutting segments, one for each
crossing of the top's M7 strap of the same net, each centred on the crossing:
the drop analysis of the top sinks a block's current at the centre of each of
its supply pin shapes, and with whole straps it put a strip's current at
seven points in its middle. The top's grid stage checks that each segment has
its via at its centre.
The top grid uses M1 and M2 rails and M5 and M6 straps every 5.4 um where it
has rows (the east band column has an M5 pair of its own, since the core's
pitch passes it by), M7 straps every 10.8 um that cross each strip at the
same points of its own grid, M8 straps of 1.6 um with each rail every 10 um,
and M9 straps of 1.6 um with a pair every 40 um, one under each bump column.
It reaches every memory and every partition. The Gram stores are the
densest load of the top: sign-off counts 4.6 mW for each in the workload,
its Liberty power with the 1.2 mW that the requirements add. They get M5
straps of their own every 1.35 um; through the core's straps each reached the grid by
one pair, and M8 at 20 um a rail carried the south-east corner's current
sideways from the nearest M9 strap, which left 3.04% of drop on VSS there on
the third route. The chip feeds the block through bumps at 40 um on each rail,
each given to sign-off as five source points across its 16 um pad. The 3%
static drop is shared as 0.5% inside a partition and 2.5% from the bumps to
the partition pins and the top's cells. Each capture memory adds 1.8 mW and
each Gram store 1.2 mW to its Liberty power.
