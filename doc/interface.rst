Interface
=========

This page gives what you see at the ports and registers of ``stilbite_dpd``
and of its partition ``dpd_path``. Sample formats, latency and the arithmetic
are in :doc:`plan`.

Top-level ports
---------------

Path p owns bits [32p+31:32p] of each band bus and bit p of each ``tvalid``
and ``tready``.

=========================  =====  ======  ===========  ================================================
port                       dir    width   clock        description
=========================  =====  ======  ===========  ================================================
``cfr_a_tdata``            in     256     ``clk_h``    band A from the crest-factor block, west edge
``cfr_a_tvalid``           in     8       ``clk_h``
``cfr_a_tready``           out    8       ``clk_h``
``cfr_b_*``, ``cfr_c_*``   alike          ``clk_q``    bands B and C
``uc_a_tdata``             out    256     ``clk_h``    predistorted band A, east edge, path order
``uc_a_tvalid``            out    8       ``clk_h``    the upconverter has no ``tready``
``uc_b_*``, ``uc_c_*``     alike          ``clk_q``
``fb_a_tdata``             in     32      ``clk_h``    band-selective feedback, south edge
``fb_a_tvalid``            in     1       ``clk_h``
``fb_a_tready``            out    1       ``clk_h``
``fb_b_*``, ``fb_c_*``     alike          ``clk_q``
``clk_f``                  in     1                    1228.8 MHz, south edge
``sync``                   in     1       ``clk_f``    divider phase, input delay 0 to 325 ps
``rst_n``                  in     1       async        sample-clock reset, active low
``scan_en``                in     1                    scan shift enable
``test_mode``              in     1                    opens the divider gates in shift mode
``scan_in``                in     36                   chains: [4p+3:4p] path p, [32] top ``clk_q``, [33] top ``clk_h``, [34] top ``clk_f``, [35] top ``pclk``
``scan_out``               out    36
``pclk``                   in     1                    APB clock, 100 MHz or slower, at any phase to ``clk_f``, north edge
``presetn``                in     1       async        APB reset, active low
``apb_psel``               in     1       ``pclk``
``apb_penable``            in     1       ``pclk``
``apb_pwrite``             in     1       ``pclk``
``apb_paddr``              in     16      ``pclk``     byte address, bits [1:0] ignored
``apb_pwdata``             in     32      ``pclk``
``apb_prdata``             out    32      ``pclk``
``apb_pready``             out    1       ``pclk``
``apb_pslverr``            out    1       ``pclk``
``irq``                    out    1       ``pclk``     level, high while an enabled event is pending
=========================  =====  ======  ===========  ================================================

Partition ports
---------------

=========================  =====  ======  ===========  ================================================
port                       dir    width   clock        description
=========================  =====  ======  ===========  ================================================
``in_a_tdata``             in     32      ``clk_h``    band A input, west edge
``in_a_tvalid``            in     1       ``clk_h``
``in_a_tready``            out    1       ``clk_h``
``in_b_*``, ``in_c_*``     alike          ``clk_q``
``out_a_tdata``            out    32      ``clk_h``    band A output, east edge
``out_a_tvalid``           out    1       ``clk_h``
``out_b_*``, ``out_c_*``   alike          ``clk_q``
``clk_f``                  in     1                    south edge
``sync``                   in     1       ``clk_f``    registered once inside
``rst_n``                  in     1       ``clk_q``    already synchronized by the top
``ref_a_tdata``            out    32      ``clk_h``    reference tap, a copy of ``out_a_tdata``
``ref_a_tvalid``           out    1       ``clk_h``
``ref_b_*``, ``ref_c_*``   alike          ``clk_q``
``coef_wen``               in     1       ``clk_q``    shadow-bank write
``coef_addr``              in     5       ``clk_q``
``coef_wdata``             in     32      ``clk_q``
``coef_commit``            in     1       ``clk_q``    copy shadow to active
``out_enable``             in     1       ``clk_q``    zero outputs while low
``sat``                    out    3       band clock   [0] A on ``clk_h``, [1] B and [2] C on ``clk_q``
``sync_slip``              out    1       ``clk_f``    one cycle, sync at a new phase
``scan_en``                in     1
``test_mode``              in     1
``scan_in``                in     4                    four chains
``scan_out``               out    4
=========================  =====  ======  ===========  ================================================

``sat[b]`` is high in the slot of an output sample of band b whose value was
clamped, whether or not ``out_enable`` is set.

Registers
---------

Registers are 32 bits wide at word addresses. Registers marked ``pclk`` live
on the APB side and are reset by ``presetn``. All others live on the sample
side, are reached through a four-phase handshake to ``clk_q``, and are reset by
``rst_n``. An access to the sample side holds ``apb_pready`` low until the
handshake returns, for at most 12 ``pclk`` cycles.

========  =================  ======  ========  ======  ==================================================================
address   name               access  side      reset   fields
========  =================  ======  ========  ======  ==================================================================
0x0000    ``ID``             RO      ``pclk``  const   [31:8] 0x534401, [7:0] ``MEMORY_DEPTH``
0x0004    ``OUT_ENABLE``     RW      sample    0       [7:0] output enable of path p
0x0008    ``STATUS``         RO      ``pclk``  --      [0] capture busy, [1] Gram busy, [2] sample side in reset
0x000C    ``SAT``            W1C     sample    0       [3p+b] band b of path p saturated (b: 0 A, 1 B, 2 C), a bit sets
                                                       within 9 ``clk_f`` cycles of its output slot
0x0010    ``SLIP``           W1C     sample    0       [7:0] path p saw a sync at a new phase, [8] the top did
0x0014    ``IRQ_ENABLE``     RW      ``pclk``  0       [0] capture done, [1] Gram done, [2] any ``SAT``, [3] any ``SLIP``,
                                                       [4] capture aborted, [5] Gram aborted
0x0018    ``IRQ_STATUS``     W1C     ``pclk``  0       [0] capture done, [1] Gram done, [4] capture aborted,
                                                       [5] Gram aborted
0x0020    ``COEF_ADDR``      RW      ``pclk``  0       [4:0] coefficient address
0x0024    ``COEF_PATHS``     RW      ``pclk``  0       [7:0] paths that a coefficient write reaches
0x0028    ``COEF_DATA``      WO      sample    --      write: shadow-bank write of the data to ``COEF_ADDR``
0x002C    ``COEF_COMMIT``    WO      sample    --      write: [p] commits path p, and every named path commits on
                                                       one ``clk_q`` edge
0x0030    ``REF_SELECT``     RW      sample    0       [2:0] path of the reference tap
0x0034    ``FB_OFFSET_A``    RW      sample    0       [11:0] feedback capture delay, band-A slots
0x0038    ``FB_OFFSET_B``    RW      sample    0       [10:0] band-B slots
0x003C    ``FB_OFFSET_C``    RW      sample    0       [10:0] band-C slots
0x0040    ``CAPTURE_START``  WO      sample    --      write [0] = 1: start a capture
0x0044    ``GRAM_START``     WO      sample    --      write [0] = 1: start a Gram run
0x0048    ``GRAM_CYCLES``    RO      sample    0       [19:0] ``clk_h`` cycles of the last Gram run (81,950 at
                                                       ``MEMORY_DEPTH`` 1, 90,142 at 2), or of the current run so far
                                                       while one is busy, counted as two per ``clk_q`` cycle, so exact
                                                       only when no sync at a new phase falls in the run
0x4000    Gram window        RO      sample    --      (store << 10) + (entry << 3) + (half << 2)
0x8000    capture window     RO      sample    --      (memory << 11) + (word << 3) + (half << 2)
========  =================  ======  ========  ======  ==================================================================

Bits outside the listed fields read 0, and writes to them are ignored. In the
Gram window, store 0 to 5 is the real and the imaginary store of bands A, B
and C in that order, and half 0 is bits [31:0] of the 64-bit sum. In the
capture window, memory 0 to 15 is numbered as in :doc:`plan`. Reads of a
write-only register return zero without error, except that a sample-side one
ends with ``apb_pslverr`` while ``STATUS[2]`` reads 1. Gram stores 6 and 7 and
the addresses 0x6000 to 0x7FFF are unmapped. Writing 0 to bit 0 of
``CAPTURE_START`` or ``GRAM_START`` does nothing and ends with OKAY, also
while a run is busy. A register on the ``pclk`` side, an unmapped address and
a write to a read-only register answer with one wait state.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` has a bit set in [5:4] or
[1:0], or while ``SAT`` or ``SLIP`` is not zero and its enable is set. A
handler can therefore clear ``IRQ_STATUS & IRQ_ENABLE`` by writing that value
back to ``IRQ_STATUS``. ``irq`` follows a change of ``IRQ_STATUS`` or
``IRQ_ENABLE`` on the next ``pclk`` edge, and a change of ``SAT`` or ``SLIP``
within 5 ``pclk`` cycles.

Run events
----------

A start write is a write to ``CAPTURE_START`` or ``GRAM_START`` with bit 0 set
that ends with OKAY. Each start write sets exactly one of its engine's two
events in ``IRQ_STATUS``, unless ``presetn`` is asserted before the event is
set, in which case it sets none:

=============  ==============  =================================================================
event          bit             set when
=============  ==============  =================================================================
done           [0] capture,    the run reached its end: the engine's busy level fell at a
               [1] Gram        ``clk_q`` edge before the edge R at which ``rst_n`` reached it
aborted        [4] capture,    ``rst_n`` reached the engine at or before the edge at which its
               [5] Gram        busy level would have fallen, or before the run's first cycle
=============  ==============  =================================================================

A write to ``CAPTURE_START`` or ``GRAM_START`` that ends with ``apb_pslverr``
starts no run and sets no event, and neither does a write with bit 0 clear.
The event is set on ``pclk`` at most 4 ``pclk`` cycles after the engine's
outcome is decided on the sample side, and never before the start write's
``apb_pready`` rises. A start may be written as soon as the engine's busy
bit in ``STATUS`` reads 0, even before the previous run's event is set, and
each start write still sets its own event. The busy bit reads 1 from the end
of an accepted start write until its run ends, and reads 0 at most 3 ``pclk``
cycles after that.

The busy levels of both engines are ``clk_q`` registers, and ``rst_n``
resets them, with every other sample-clock register of the top and the
paths, at one ``clk_q`` edge R. R follows the falling edge of ``rst_n`` by
10 to 14 ``clk_f`` periods (8.1 to 11.4 ns): two ``clk_f`` synchronizer
stages, two ``clk_q`` registers, and the edge at which the registers take
the reset. Let E be the ``clk_q`` edge at which the engine's busy level falls
at the natural end of the run (for a capture, when its last sample is written;
for a Gram run, ``GRAM_CYCLES`` after the start request's arrival on the
sample side). A capture ends within 2 ``clk_q`` cycles of its last slot. The
run reached its end when E comes before R. Since E and R lie
on one ``clk_q`` grid, the outcome switches at one offset: the event is done
when ``rst_n`` falls less than 8.1 ns before E, or at any time after it, and
aborted when ``rst_n`` falls more than 9.0 ns before E. Within that 0.9 ns,
which allows for the wire from the port to its synchronizer and for a
metastable first stage, either event may be set, but exactly one. A ``rst_n``
that follows the natural end never turns done into aborted, and the outcome
does not depend on the phase of ``pclk``. ``rst_n`` that falls while the start
write is still in progress either makes it end with ``apb_pslverr`` (no run,
no event) or lets it end with OKAY, in which case the aborted event follows,
since no run can finish within the write.

``presetn`` must stay low for at least 3 ``pclk`` cycles each time it is
asserted, and at start-up for at least 8 ``clk_q`` cycles after the first
``sync``, so that both sides of the APB reset see it.

Start-up
--------

Bring the block up in this order: start ``clk_f`` and ``pclk``, pulse
``sync`` once, then release ``rst_n`` and ``presetn``. ``rst_n`` must stay low
for at least 8 ``clk_q`` cycles after the ``sync``, because its synchronizer is
clocked only once the first ``sync`` has opened the clock gates, and every
later assertion of ``rst_n`` must also last at least 8 ``clk_q`` cycles
(26 ns), and at least 3 ``pclk`` cycles when ``pclk`` is slower than
100 MHz. A shorter pulse is outside the specification. Write and commit a
coefficient set for each path, then write 0xFFFFFF to ``SAT`` before you set
``IRQ_ENABLE[2]``, because samples that arrive before the first commit can
clamp with the power-up coefficients and set its bits. Then set the bit of each
path in ``OUT_ENABLE``. Until then the path sends zero samples.

Collisions and resets
---------------------

Where two requests meet on one address or resource, the outcome is fixed as
follows.

====================================================================  ==================================================================
case                                                                  outcome
====================================================================  ==================================================================
read of the capture window while a capture runs                       ``apb_pslverr``, data zero
read of the capture or Gram window while a Gram run is busy           ``apb_pslverr``, data zero
``CAPTURE_START`` or ``GRAM_START`` with bit 0 set while either runs  ``apb_pslverr``, the request is ignored
write to ``REF_SELECT`` or ``FB_OFFSET_*`` while a capture runs       ``apb_pslverr``, no change
write to a read-only register, access to an unmapped address          ``apb_pslverr``, no change
any sample-side access while ``STATUS[2]`` reads 1                    ``apb_pslverr``, no effect, now or after the release
``rst_n`` asserted while a sample-side access is pending              an access not yet carried out ends with ``apb_pslverr`` and
                                                                      has no effect; one already carried out ends without error
``presetn`` asserted while a sample-side access is pending            both halves of the handshake clear; a write that has
                                                                      reached the sample side is carried out exactly once, and a start
                                                                      write that ``presetn`` cuts may start its run, which sets no event
first access after ``presetn`` is released                            served normally from the first cycle (the ``pclk`` side
                                                                      leaves reset on the synchronized release or on ``apb_psel``)
first access after ``rst_n`` is released                              ``apb_pslverr`` until ``STATUS[2]`` reads 0, at most
                                                                      8 ``pclk`` cycles after the sample side leaves reset
coefficient write just after a commit                                 held by the top until 8 ``clk_q`` cycles after the last
                                                                      commit of any path, or after the end of a reset
commit while samples are in flight                                    samples accepted up to the commit edge use the old set,
                                                                      from the next ``clk_q`` edge the new set (:doc:`plan`)
saturation in the same cycle as a ``SAT`` clear                       the bit stays set
run event in the same cycle as a W1C clear of its bit                 the bit stays set
sync at a new phase                                                   the divider follows it, and that level's ``SLIP`` bit sets.
                                                                      Output slots loaded from ``clk_f`` edge t0 + 4 to t0 + 47, t0
                                                                      being the edge at which the port samples the ``sync``, are
                                                                      undefined, and all others are exact
bubble on an input                                                    a zero sample, output slot with ``tvalid`` low
capture start while a band's feedback has bubbles                     the bubbles are stored as zero samples
====================================================================  ==================================================================

A reset of one domain alone does the following.

============  ===================================================================================================
reset         effect
============  ===================================================================================================
``rst_n``     Sample-clock logic of every path and of the top enters reset on one ``clk_q`` edge. ``tready`` and
              ``tvalid`` fall, samples in flight are discarded, a running capture or Gram run stops, its
              results are undefined and its aborted event is set, ``OUT_ENABLE``, ``SAT``, ``SLIP``,
              ``REF_SELECT`` and ``FB_OFFSET_*`` clear.
              The coefficient banks, the divider phase and the APB side are unchanged.
``presetn``   The APB side resets: ``IRQ_ENABLE``, ``IRQ_STATUS``, ``COEF_ADDR`` and ``COEF_PATHS`` clear and the
              handshake returns to idle. Streams, active coefficients, captures and Gram runs go on, and a
              run started before ``presetn`` sets no event.
============  ===================================================================================================
