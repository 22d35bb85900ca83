Strip shape and top placement
=============================

The partition first came out as a strip of 100 rows (353 x 27 um) after the
pipelining, and a top of eight such strips cannot be 1.6 times as tall as wide.
The strip height was therefore derived from the outline (``DIE_ROWS`` in
``flow/dpd_path/config.mk``): at 133 rows the top's core is 274.32 um wide
against 285.12 um needed, and 134 rows is the smallest count that fits. The
strip is sized from the scan netlist, because sizing from the synthesized one
left it at 59.5% once scan flops replaced the plain ones.

Both levels were then rebuilt from commit 2164166: ``make place-path`` and
``make abstract-path`` (in ``make ci`` on a clean checkout) and
``make place-top``, which places the top's own
logic with the eight strips as the partition's LEF and slow and fast Liberty
views (estimates from the placed partition with ideal clocks).

==========================  ===================================================
figure                      value
==========================  ===================================================
strip                       268.380 x 36.180 um, 58.3% at the floorplan
``dpd_path`` WNS            +78.5 ps (``clk_f`` +78.5, ``clk_h`` +79.2,
                            ``clk_q`` +122.8), TNS 0, no SLVT cells
top die                     293.868 x 470.340 um, ratio 1.601
channels, east gutter       7.02 um, 16.85 um
macros                      22 memories and 8 strips placed legally
floorplan check             8 of 8 (partition), 10 of 10 (top)
flat utilization            44.5%, against the specification's 52%
top's own cells             26,523 placed, 3,287 buffers, 2,138 flops
top WNS                     ``clk_f`` -374.7 ps (TNS -4,289 ps), ``clk_h``
                            +173.8, ``clk_q`` +357.7, ``pclk`` +4,256
==========================  ===================================================

Every failing top path is a scan feed-through between the south scan pins and
a strip:

.. code-block:: text

   slack    stages arrival  required clock  start -> end
   -374.7   7      838.5    463.8    clk_f  u_path1/scan_out[2] -> scan_out[6]
   -279.0   4      1026.3   747.3    clk_f  scan_in[2] -> u_path0/scan_in[2]

The flow leaves ``scan_en`` free so that it repairs shift paths too, and the
top's SDC gives the scan ports a 325 ps budget on ``clk_f``, so these paths
cross about 430 um of the top at the functional clock. Shift runs at 100 MHz,
and the top's place stage has no timing repair yet. The next run either gives
the scan ports a budget that matches their use or repairs them, and that choice
is open. Every band, coefficient, reference and status path into and out of
the strips has positive setup slack at placement. The worst path that is not a scan
feed-through is inside the Gram engine's MAC, at +173.8 ps on ``clk_h``.

The flat utilization misses 52% because the height is fixed by the eight strips
and the 120 um south region, which the two capture tiers and the Gram stores
need, and the 1.6 ratio then fixes the width. Only one floorplan was tried, so
this stays open.
